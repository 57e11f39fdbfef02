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

Not signed off as a whole. The lane is signed off (SIGNOFF PASS). The
pairing partition's full run of this pass gives SIGNOFF OPEN: 26 checks
pass and structure stays open on the 156 unread `chain_data` bits listed
below. The top's first full `signoff run` (on the top before the fixes
below) passed 21 checks, among them lvs, equiv, routing, crossings, bench,
coverage, mutants and gate simulation, and failed grid, ir, drc, structure,
levels and record (`runs/top_transition.rst`). Its supply, structure and
open-net faults are fixed; the route of the open net left two M2 shapes
out of the GDS (lvs, cause not yet found), and the M6 width fault is fixed
in the power grid script but not yet routed.

The top handed off is the routed top of commit 1b52a12 after the ECO stage
of commit d4f5905 (sub-tree pads, slew, setup and hold repair, supplies of the
held cells, open nets routed again), which `signoff/scp_top.toml` reads.
`signoff run --only parasitics,slack,clocks,electrical,lvs,grid` on it
gives setup -110.7 ps at SS on 12 of 5,762 endpoints and hold -0.9 ps at FF
on one scan link, and 1,050 partition pins over the 320 ps slew limit. Flat
timing misses setup by 423.2 ps on a chain bus.
Both partitions were rebuilt from a clean checkout of commit 3163d70 and
routed to GDS with no router violation.

The top misses because its global route needs thirty congestion rounds and
then sends part of the center channel's traffic round the lane block: 732
placed nets cross the lanes' east column where the channel holds about 540
tracks (`doc/design_review.rst`, row S3). A transition limit of 150 ps on
the whole top, at global route and in the ECO stage, was tried and dropped,
since its repeaters are legalized off the detoured routes into the channels
(`runs/top_transition.rst`). The floorplan's channel capacity is the next
work. What fails stands in `signoff/pending` with its figure.

The RTL is frozen at commit 7735242. Later RTL changes need a reason from a
report, a review or a failing test.

| item | state |
|---|---|
| specification, plan, design review | written (`doc/`); row S3 of the design review has no fix yet |
| RTL of every level | frozen at 7735242 |
| testbench | 12 runs, all pass; coverage 100% of lines and branches at every level |
| mutants | lane 29 of 30 and 17 of 20, pairing partition 27 of 30 and 18 of 20 (frozen RTL, full run), top 29 of 30 and 19 of 20 caught |
| lane | rebuilt from a clean checkout and routed to GDS; its full `signoff run` gives SIGNOFF PASS: 27 checks pass, slack 36 of 36 items (setup +10.6 ps, hold +10.4 ps), DRC, LVS, routing, IR drop, power, equivalence, crossings, gate simulation, bench, coverage and mutants (`runs/top_clock_route.rst`) |
| pairing partition | rebuilt from the frozen RTL and routed to GDS; its full `signoff run --record` of this pass gives SIGNOFF OPEN: 26 checks pass (slack 36 of 36 items, setup +39.3 ps, hold +12.4 ps, electrical, DRC, LVS, routing, IR drop, equivalence, gate simulation, mutants), and structure stays open on the 156 unread `chain_data` bits listed below |
| top | routed top of 1b52a12 with the ECO stage of d4f5905, routed clean; `signoff run --only parasitics,slack,clocks,electrical,lvs,grid`: setup -110.7 ps at SS on 12 of 5,762 endpoints (chain bus and register block), hold -0.9 ps at FF on one scan link, 1,050 pins over 320 ps at SS (the partitions' pins, newly checked), one register clock pin at 63.2 ps against 60 ps at TT, parasitics and grid pass; lvs finds no open but 2 M2 shapes of the database missing from the GDS, which came with the route of the open net (cause not yet found) |
| flat timing, IR drop across the levels | flat timing with the top of d4f5905 (see Targets): tap spread, insertion delay and register skew pass, setup misses by 423.2 ps on a chain bus and hold by 15.2 ps at FF on `pair_ready`; static IR drop across the levels 11.91% on VDD and 12.12% on VSS against 3% (`make check-ir`), nearly all of it in the top's grid |
| scan shift, four-state reset simulation | both pass on the final netlists of every level (`make scan-shift`, `make reset-xprop XPROP_VIEWS="rtl netlist final"`), all twelve chains shifted; not yet run on the top of this pass |
| hand-off views | written for both partitions (`make lane-views pairing-views`, slow, fast and typical Liberty); the top's are not yet written for the top of this pass |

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
* The partitions' Liberty views carry no transition limit on their pins, and
  the pairing view's setup check on a chain pin is one value whatever the
  transition. Until this pass the top's repair and sign-off saw none of the
  nets that reach those pins with 1 to 2 ns of transition after going round
  the lane block. The sign-off constraints now set the library's 320 ps on
  the design, so these pins stand as slew misses (about 1,050 at SS); flat
  timing, which reads the partitions' netlists and parasitics, times them
  in full.
* The power grid script of commit 8ce4fe5 (four rows of cuts in each M5 to
  M8 via stack) has not yet been run through the top's routing, so the top
  handed off keeps the 317 M6 width errors of its earlier grid, and a
  rebuild of the top from a clean checkout gives a different route from the
  one signed off here.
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
parasitics. The top's are from `runs/top_transition.rst`: the routed top of
commit 1b52a12 after the ECO stage of commit d4f5905, from `signoff run
--only parasitics,slack,clocks,electrical,lvs,grid` and the top's own report
with one corner in each session. Utilization, channels, SLVT share and hold
buffers are from `make check-layout` on the top of commit 997c77f. Flat
timing, tap spread, insertion delay and register skew are from `make
flat-timing` with the top of d4f5905 and the routed partitions. Placement
figures are from `runs/first_placement.rst` (commit 0ab0cd1). Bench figures
are from `signoff run --only bench,coverage,mutants` with the bench of
commit 9c00575.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 938 ps | lane +17.1 ps, pairing +37.9 ps; top -110.7 ps (sign-off, 12 of 5,762 endpoints, a chain bus into the pairing partition and the register block) | open at the top |
| hold at SS and FF | 0 ps, 8 ps margin in a partition | lane +27.8 / +9.6 ps, pairing +38.0 / +12.4 ps; top +18.4 ps at SS (top's report) / -0.9 ps at FF (sign-off, one scan link) | open at the top |
| throughput | 32 cycles per pair | 32.0 (`workload` run, also over eight chain shapes) | met |
| credit latency with a 7-cycle seeder | 5 cycles | at most 5 (`credit7` run asserts it) | met in simulation |
| size | about 111,000 cells | 120,773 at synthesis with 4 comparators | planned size corrected to 121,000 (`doc/plan.rst`, Size) |
| lane utilization | 54% | 54.1% at the start, 56.9% routed (`make check-layout`) | met |
| pairing utilization | 52% | 52.2% at the start with the width held for the top, 55.4% routed | met |
| top channels | at most 12 um | west 11.66, center 10.96, south 10.80, between lanes 4.05, lanes to pairing 8.36 um | met |
| SLVT share | at most 35% of cells | lane 5.6%, pairing 7.8%, top 3.8%, 5.9% of all 136,871 cells (routed, top of commit 997c77f) | met |
| tap arrival spread | 20 ps | 10.7 ps at SS, 11.5 ps at FF (flat timing, top of d4f5905) | met |
| insertion delay | 595 ps, 714 ps through the divider | 344.8 ps, 351.9 ps through the gate at SS (flat timing, top of d4f5905) | met |
| register skew across the levels | 100 ps | `clk` 73.0 ps at SS, `axi_clk` 64.9 ps at FF (flat timing, top of d4f5905) | met |
| hold buffers | under 10% of cell area | lane 5.94%, pairing 7.09%, top 3.53% of each level's cell area (routed, top of commit 997c77f) | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | lane 0.42% / 0.41%, pairing 0.28% / 0.30% (their `ir` checks); top 11.49% on VDD and 11.71% on VSS, earlier grid (`signoff run --only ir`, top of d4f5905); 11.91% and 12.12% across the levels (`make check-ir`) | open |
| flat timing with extracted parasitics | every target above | top of d4f5905: setup -423.2 ps at SS (lane 2 chain bus to the pairing partition), -60.1 ps at FF; hold -15.2 ps at FF (`pair_ready` to the pair counter); across partition boundaries at SS setup -60.7 ps distributor to lane, -103.7 ps lane to the register block and -423.2 ps lane to pairing | open |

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

A CI run on a clean checkout of commit d4f5905, with three threads for each
check on a machine busy with flow runs, passed all twelve steps in about 43
minutes. Later commits change documents and records only.
The early check of the top runs on its synthesized netlist without the
partitions' timing views, so paths into and out of the partitions are not
judged there.
