# Ananke-SCP

Ananke-SCP is the paired-end seed chaining and mate pairing engine of a
short-read secondary-analysis accelerator. It takes the seed hits of a read
pair on a credit-based hit port, sorts each mate's hits by diagonal, walks them
into chains in one of four chaining lanes, pairs the chains of the two mates on
orientation and insert size, and sends pair records and rescue windows on a
valid/ready pair output. Settings and status counters sit behind an AXI4-Lite
port. The block is implemented in ASAP7 at 1,066 MHz as a top level with four
hardened lanes and one hardened pairing partition, with 26 SRAM macros.

![Routed top](doc/images/scp_top_routed.png)

## Status

Not signed off as a whole. The lane is signed off (SIGNOFF PASS), the
pairing partition is open on one structure item, and the top misses setup
by 148.0 ps alone and by 424.3 ps in flat timing. Both partitions were rebuilt from a clean
checkout of commit 3163d70 and routed to GDS with no router violation. The
top is routed to GDS with the flow of commit 1b52a12: its clock is routed
first, and its global route now takes thirty congestion rounds and leaves
no overflow, so detailed routing ends clean in 13 minutes
(`runs/top_global_route.rst`). The detours that this takes cost the setup
slack. The top's figures below come from that database after its ECO stage
(sub-tree pads, slew and hold repaired on the extracted route), which is
the database that `signoff/scp_top.toml` reads. What fails stands in `signoff/pending` with its figure.

The RTL is frozen at commit 7735242. Later RTL changes need a reason from a
report, a review or a failing test.

| item | state |
|---|---|
| specification, plan, design review | written (`doc/`) |
| RTL of every level | frozen at 7735242 |
| testbench | 12 runs, all pass; coverage 100% of lines and branches at every level |
| mutants | lane 29 of 30 and 17 of 20, pairing partition 27 of 30 and 18 of 20 (frozen RTL, full run), top 29 of 30 and 19 of 20 caught |
| lane | rebuilt from a clean checkout and routed to GDS; its full `signoff run` gives SIGNOFF PASS: 27 checks pass, slack 36 of 36 items (setup +10.6 ps, hold +10.4 ps), DRC, LVS, routing, IR drop, power, equivalence, crossings, gate simulation, bench, coverage and mutants (`runs/top_clock_route.rst`) |
| pairing partition | rebuilt from the frozen RTL and routed to GDS, and again from a clean checkout with the same figures; its full `signoff run` gives SIGNOFF OPEN: 26 checks pass (slack 36 of 36 items, setup +39.3 ps, hold +12.4 ps, electrical, DRC, LVS, routing, IR drop, equivalence, gate simulation, mutants), and structure stays open on the 156 unread `chain_data` bits listed below |
| top | routed to GDS with the flow of commit 1b52a12, no router violation, and its ECO stage run (routed clean again); `signoff run --only parasitics,slack,clocks,electrical` on it: setup -148.0 ps at SS on 23 of 5,762 endpoints (detoured wires from the register block), hold -5.9 ps at FF on 2 scan links, 5 pins over the slew limit (56 before the ECO stage), one register clock pin at 63.3 ps against 60 ps at TT; port skew passes |
| flat timing, IR drop across the levels | flat timing run with the routed top of 1b52a12 after its ECO stage (see Targets): tap spread, insertion delay and register skew pass, setup misses by 424.3 ps on the chain buses; IR drop across the levels not run, since the top's `ir` check has not run |
| scan shift, four-state reset simulation | both pass on the final netlists of every level (`make scan-shift`, `make reset-xprop XPROP_VIEWS="rtl netlist final"`), all twelve chains shifted |
| hand-off views | written for both partitions (`make lane-views pairing-views`, slow, fast and typical Liberty) and for the top |

Known weaknesses:

* The read start, read end and hit count of a chain record reach no output of
  the block, because no record at the pair output carries them. The lane
  computes them and the pairing partition ignores them, so two lane mutants
  there cannot be caught, and the structure check of the pairing partition
  lists those 156 inputs as unread.
* Of the other surviving mutants, eleven change only the timing or the order
  of records where the specification fixes neither (merge read choice, lane
  write arbitration, pairing job order and hazard stalls), or are equivalent,
  and one is bit 18 of the PAIRS_IN counter, which no run within the bench's
  time limit reaches.
* The top's global route reaches no overflow only by sending part of the
  center channel's traffic round the lane block (358,098 um of wire against
  259,833 um with ten rounds and 13,330 units of overflow). Wires of 100 to
  270 ps on the register block's nets then make the setup misses. Holding
  the hit buffer in the west channel by a placement region did not help
  (11,483 units of overflow at thirty rounds).
* Flat timing of the routed top of 1b52a12 misses setup by 424.3 ps from a
  lane's chain bus into the pairing partition, while the top's own sign-off
  run, which times the partitions by their Liberty views, reports its worst
  path at -148.0 ps elsewhere. In the flat path the top's net from the
  lane's output buffer (BUFx2) to the pairing partition's input takes
  999 ps: it goes round the lane block with no repeater. Timed with the
  partitions' views, the same path reads -111.6 ps with a transition of
  2,092 ps at the pairing partition's pin; the pairing view's setup check
  on that pin is one value whatever the transition, and the views set no
  transition limit on the pins, so neither
  the top's repair nor the sign-off's slew check catches these nets. A
  transition limit on the top's nets between partitions is the next fix.
* The global router's estimate of nets that already have wires is far too
  fast (the H-tree's taps at 80 ps against 120 ps extracted at SS), so hold
  is not repaired at the top's global route but only in its ECO stage.

The locked planned sizes of the sign-off configuration (40,000 cells for each
partition and 22,000 for the top) are twice the specification's estimates
(20,000 for a lane, 20,000 for the pairing partition and 11,000 for the top's
own logic). Sizes here are compared with the specification's estimates,
corrected in `doc/plan.rst`, Size.

## Targets

Routed figures of the partitions are from `runs/frozen_rebuild.rst` (flow
scripts of commit 997c77f), from the flow's final report with extracted
parasitics. The top's are from `runs/top_global_route.rst` (commit 1b52a12),
from `signoff run --only parasitics,slack,clocks,electrical` and from the
top's own report with one corner in each session (tap spread, insertion
delay, register skew).
Utilization, channels, SLVT share and hold buffers are from `make
check-layout` on those databases (the top of 997c77f). Flat timing, tap
spread, insertion delay and register skew are from `make flat-timing` with
the routed top of 1b52a12 after its ECO stage and the routed partitions. Placement figures are from `runs/first_placement.rst` (commit 0ab0cd1). Bench
figures are from `signoff run --only bench,coverage,mutants` with the bench of
commit 9c00575.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 938 ps | lane +17.1 ps, pairing +37.9 ps; top -148.0 ps (sign-off, 23 of 5,762 endpoints, register block to the credit register and lane status to `s_axi_rdata`) | open at the top |
| hold at SS and FF | 0 ps, 8 ps margin in a partition | lane +27.8 / +9.6 ps, pairing +38.0 / +12.4 ps; top +18.3 ps at SS (top's report) / -5.9 ps at FF (sign-off, 2 scan links) | open at the top |
| throughput | 32 cycles per pair | 32.0 (`workload` run, also over eight chain shapes) | met |
| credit latency with a 7-cycle seeder | 5 cycles | at most 5 (`credit7` run asserts it) | met in simulation |
| size | about 111,000 cells | 120,773 at synthesis with 4 comparators | planned size corrected to 121,000 (`doc/plan.rst`, Size) |
| lane utilization | 54% | 54.1% at the start, 56.9% routed (`make check-layout`) | met |
| pairing utilization | 52% | 52.2% at the start with the width held for the top, 55.4% routed | met |
| top channels | at most 12 um | west 11.66, center 10.96, south 10.80, between lanes 4.05, lanes to pairing 8.36 um | met |
| SLVT share | at most 35% of cells | lane 5.6%, pairing 7.8%, top 3.8%, 5.9% of all 136,871 cells (routed, top of commit 997c77f) | met |
| tap arrival spread | 20 ps | 10.5 ps at SS, 11.5 ps at FF (flat timing, top of 1b52a12 after its ECO stage) | met |
| insertion delay | 595 ps, 714 ps through the divider | 350.5 ps, 352.4 ps through the gate at SS (flat timing, top of 1b52a12 after its ECO stage) | met |
| register skew across the levels | 100 ps | `clk` 78.6 ps at SS, `axi_clk` 65.3 ps at FF (flat timing, top of 1b52a12 after its ECO stage) | met |
| hold buffers | under 10% of cell area | lane 5.94%, pairing 7.09%, top 3.53% of each level's cell area (routed, top of commit 997c77f) | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | lane and pairing pass their `ir` check at 1.0%; top not run | open |
| flat timing with extracted parasitics | every target above | top of 1b52a12 after its ECO stage: setup -424.3 ps at SS (lane 2 chain bus to the pairing partition), -60.9 ps at FF; hold -21.2 ps at FF (`pair_ready` to the pair counter); across partition boundaries at SS setup -62.9 ps distributor to lane and -424.3 ps lane to pairing | open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the record-level reference model, its tests and the case generator |
| `tests/` | generated test cases (`tests/cases/`) and unit benches of each partition (`tests/unit/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configuration of each level |
| `doc/` | the plan, the interface, the design review and integration notes |
| `runs/` | the table of flow runs and a record of each run that decided something |
| `scripts/` | CI and the project's own checks |

## Tools

The project needs the machine's EDA installation: OpenROAD-flow-scripts with
its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3.11. Sign-off is the installed `signoff` command
(version 1.6d). Only its verdict SIGNOFF PASS counts as signed off.

## Building

`build/` holds every result and can be a link to a cache folder. Each level
runs its stages in order, and every target makes what it needs first. Each
source file is dated by the build that first saw its present content
(`scripts/restamp.py`), so a fresh checkout over a kept `build/` redoes only
the stages behind changed content.

| command | result |
|---|---|
| `make synth` | synthesis of every level |
| `make lane-place`, `make pairing-place`, `make top-place` | one level through global and detailed placement |
| `make lane-final`, `make pairing-final` | a partition through clock tree, routing, fill and GDS |
| `make lane-views`, `make pairing-views` | a partition's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make top-cts`, `make top-route`, `make top-final`, `make top-eco`, `make top-views` | the top through its H-tree, the clock routed first and then the rest, GDS, the ECO stage on the routed database (sub-tree pads, slew and hold) and views |
| `make check-floorplan LEVEL=scp_lane` | the floorplan and scan check on a placed level |
| `make checks` | flat timing and the targets that the sign-off command does not measure (`doc/signoff.rst`) |
| `make scan-shift`, `make reset-xprop` | the scan shift simulation and the four-state reset simulation |
| `make signoff` | every level from a clean checkout to its views, `signoff run` at every level, and the scripts above |

## Tests

The test command is `scripts/ci.sh` (`.ci/run` calls it). It runs the
reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, the lane's flow through placement, synthesis of the other
levels, `signoff run --early` at every level and the floorplan and scan check.

A CI run on a clean checkout of commit 3691868, with three threads for each
check on a machine busy with flow runs, passed all twelve steps in about 41
minutes. Later commits change documents, records, and the top's global-route
settings and script, which CI does not reach.
The early check of the top runs on its synthesized netlist without the
partitions' timing views, so paths into and out of the partitions are not
judged there.
