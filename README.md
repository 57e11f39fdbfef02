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
pairing partition's full run gives SIGNOFF OPEN: 26 checks pass and
structure stays open on the 156 unread `chain_data` bits listed below.

The top handed off is the route of commit a558711 (rebuilt from its
floorplan with the 2.0 um supply mesh, `runs/top_rebuild.rst`) after the
ECO stage of commit 15bd1bb (`runs/top_eco_long.rst`), whose first three
rounds are those of commit cd1601f (`runs/top_eco_detours.rst`);
`signoff/scp_top.toml` reads it. The stage runs in four rounds. The first
moves registers that lie far from their clock leaf to the nearest leaf of
their clock, pads the sub-trees, repairs slew against the library's
320 ps, setup and hold, and routes with resistance-aware layer assignment.
The second routes again every net that its route sent round the lane
block and repairs once more on the extracted wires, the third routes
again the nets that are still detoured, and the fourth routes the nets that
are still long with no extra congestion rounds. Its full `signoff run
--record` gives SIGNOFF OPEN: 27 checks pass, among them slack (setup
+20.0 ps at SS, hold +9.8 ps at FF), electrical (worst transition 297.5 ps
at SS against 320 ps), clocks, drc, lvs, routing, equiv, crossings, bench,
coverage, mutants and gate simulation, and two stay open on their pending
rows: ir (static drop 7.08% on VDD and 7.00% on VSS against 2%) and levels
(the pairing partition's open structure item). Flat timing across the
levels passes (setup +20.0 ps at SS, hold +2.4 ps at FF), as do tap
spread, insertion delay and register skew (65.0 ps).

Most of the IR drop comes from the partitions' supply straps
(`runs/top_power_grid.rst`), and the sign-off configuration counts each
memory at more than the specification's estimate (below). A third grid,
with 0.408 um partition straps and the top's M8 straps in pairs centred on
each partition's middle, drops 1.83% on VDD and 2.44% on VSS at the top's
route (2.16% and 2.77% across the levels, against 3%). It is not handed
off: its top has not been through the ECO stage, and its pairing partition
misses setup by 26.2 ps on six chain-bus inputs (`runs/wide_straps.rst`). The center channel's capacity
(`doc/design_review.rst`, row S3) still sends nets round the lane block in
the ECO stage's routes, which its later rounds route again. The same layer
assignment at the top's own global route met setup there by 35.3 ps, but
its detailed route stalled, and routed in two shorter calls it lost 204 ps
of setup in the ECO stage's first round, so it was not taken. What fails
stands in `signoff/pending` with its figure.

The RTL is frozen at commit 7735242. Later RTL changes need a reason from a
report, a review or a failing test.

| item | state |
|---|---|
| specification, plan, design review | written (`doc/`); row S3 of the design review is fixed only in part |
| RTL of every level | frozen at 7735242 |
| testbench | 12 runs, all pass; coverage 100% of lines and branches at every level |
| mutants | lane 29 of 30 and 17 of 20, pairing partition 27 of 30 and 18 of 20, top 29 of 30 and 19 of 20 caught; the top's full runs of a558711, eadc235, cd1601f and 15bd1bb pass their mutants item |
| lane | rebuilt from a clean checkout and routed to GDS; its full `signoff run` gives SIGNOFF PASS: 27 checks pass, slack 36 of 36 items (setup +10.6 ps, hold +10.4 ps), DRC, LVS, routing, IR drop, power, equivalence, crossings, gate simulation, bench, coverage and mutants (`runs/top_clock_route.rst`) |
| pairing partition | rebuilt from the frozen RTL and routed to GDS; its full `signoff run --record` gives SIGNOFF OPEN: 26 checks pass (slack 36 of 36 items, setup +39.3 ps, hold +12.4 ps, electrical, DRC, LVS, routing, IR drop, equivalence, gate simulation, mutants), and structure stays open on the 156 unread `chain_data` bits listed below |
| top | route of a558711 (rebuilt from its floorplan, routed clean) after the ECO stage of 15bd1bb; full `signoff run --record` gives SIGNOFF OPEN: 27 checks pass (setup +20.0 ps, hold +9.8 ps at FF, electrical, clocks, drc, lvs, routing, grid, equivalence, crossings, gate simulation, bench, coverage, mutants), ir and levels open |
| flat timing, IR drop across the levels | flat timing with the handed-off top passes: setup +20.0 ps at SS, hold +2.4 ps at FF, tap spread 10.5 ps, insertion delay 342.1 ps, register skew 65.0 ps; static drop across the levels 7.50% on VDD and 7.41% on VSS against 3% (`make check-ir`) |
| scan shift, four-state reset simulation | both pass on the final netlists of every level, the top's handed-off netlist included (`make scan-shift`, `make reset-xprop XPROP_VIEWS="rtl netlist final"`), all twelve chains shifted |
| hand-off views | written for both partitions (`make lane-views pairing-views`) and for the handed-off top (`make top-views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |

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
* The partitions' Liberty views carry no transition limit on their pins.
  The ECO stage sets the library's 320 ps on the design for its repair, as
  the sign-off constraints do. Its own route sends some of the nets that it
  changes round the lane block, and the repair does not see such a wire,
  since its estimate follows the pins. The second and third rounds route
  again every net whose wires reach more than 40 um (then 30 um) beyond its
  pins, which took the pins over the limit from 236 to 7 at SS, and the
  fourth routes every net longer than 1.5 times its pin box plus 30 um with
  no extra congestion rounds, which took them to none (worst 297.5 ps at
  SS). Slew on the top is thus met by routing again, not by a repair that
  sees the routed wires. The same limit at the top's global route put 838
  wire buffers into the center channel, and that detailed route did not
  converge (`runs/top_layer_assignment.rst`).
* The global router derates M6 above a hardened block to 4 of its 9 tracks
  in each routing cell, measured with the router's congestion map on the
  placed top, and routes the chain buses in the channels.
* The placer puts some of the top's registers far from their clock leaf
  (two hit-buffer flip-flops 141 um away). The ECO stage moves them to the
  nearest leaf of their clock; their placement itself is unchanged.
* The detailed route of the top's global route with resistance-aware layer
  assignment stalled in its iteration 5 in one worker's maze search, at 8
  and 10 threads and with another seed; the net in that worker was not
  found. Ended after iteration 4 in two calls, it left 126 violations,
  which the ECO stage cleared, but the stage's first round then missed
  setup by 203.9 ps.
* The drop analysis attaches each partition's current at the middle of its
  M5 straps, so most of the top's figure is the straps' resistance between
  that point and the nearest via stack (`runs/top_power_grid.rst`).
* The global router's estimate of nets that already have wires is far too
  fast (the H-tree's taps at 80 ps against 120 ps extracted at SS), so hold
  is not repaired at the top's global route but only in its ECO stage.
* A route repeats exactly only at the same thread count. The Makefile runs
  each level at the count of its handed-off result (lane 4, pairing
  partition 5, top 10, the ECO stage's first round 4 and its other rounds 6),
  unless `NUM_CORES` is given on the command line. Rebuilt so from a clean
  checkout, both partitions gave the handed-off databases byte for byte, and
  so did the ECO stage's first three rounds from the handed-off route; the
  fourth was stopped partway (`runs/repeat_builds.rst`). A complete `make
  signoff` from a clean checkout of 60a7536 then gave both partitions byte
  for byte, their sign-off verdicts (lane SIGNOFF PASS, pairing partition
  SIGNOFF OPEN on structure), and the top's route and the ECO stage's first
  three rounds with the same DEF, netlist, constraints and parasitics as
  the handed-off ones. The top's databases differ in about 1,000 bytes that
  the DEF does not carry. The fourth round, the top's sign-off run and the
  project's scripts had not finished when these figures were written.

The locked planned sizes of the sign-off configuration (40,000 cells for each
partition and 22,000 for the top) are twice the specification's estimates
(20,000 for a lane, 20,000 for the pairing partition and 11,000 for the top's
own logic). Sizes here are compared with the specification's estimates,
corrected in `doc/plan.rst`, Size. The locked macro power of the sign-off
configuration (3 mW for each `fakeram7_128x64`, 6 mW for each
`fakeram_256x128`) is added by the sign-off command to each macro's own
Liberty power (3.0 mW at the workload), so each macro counts at 6.0 mW and
9.1 mW, against the specification's estimates of 3 mW and 6 mW. A lane's
power figure is then 46.9 mW, of which 36.0 mW is its six macros. Scaled to
the specification's estimates (an estimate, not run), a lane would draw
28.9 mW and the top's static drop would fall by roughly a third, still over
2%.

## Targets

Routed figures of the partitions are from `runs/frozen_rebuild.rst` (flow
scripts of commit 997c77f), from the flow's final report with extracted
parasitics. The top's are from `runs/top_eco_long.rst`: the
handed-off top (route of a558711, ECO stage of 15bd1bb), from `signoff run
--record` and the top's own report. Utilization, channels, SLVT share and
hold buffers are from `make check-layout` with the handed-off top. Flat
timing, tap spread, insertion delay and register skew are from `make
flat-timing` with the handed-off top and the routed partitions. Placement
figures are from `runs/first_placement.rst` (commit 0ab0cd1). Bench figures
are from `signoff run --only bench,coverage,mutants` with the bench of commit
9c00575.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 938 ps | lane +17.1 ps, pairing +37.9 ps, top +20.0 ps (sign-off); flat +20.0 ps | met |
| hold at SS and FF | 0 ps, 8 ps margin in a partition | lane +27.8 / +9.6 ps, pairing +38.0 / +12.4 ps; top +22.1 / +9.8 ps (sign-off); flat +22.1 / +2.4 ps | met |
| throughput | 32 cycles per pair | 32.0 (`workload` run, also over eight chain shapes) | met |
| credit latency with a 7-cycle seeder | 5 cycles | at most 5 (`credit7` run asserts it) | met in simulation |
| size | about 111,000 cells | 120,773 at synthesis with 4 comparators | planned size corrected to 121,000 (`doc/plan.rst`, Size) |
| lane utilization | 54% | 54.1% at the start, 57.1% routed (`make check-layout`) | met |
| pairing utilization | 52% | 52.2% at the start with the width held for the top, 55.4% routed | met |
| top channels | at most 12 um | west 11.66, center 10.96, south 10.80, between lanes 4.05, lanes to pairing 8.36 um | met |
| SLVT share | at most 35% of cells | lane 5.4%, pairing 7.8%, top 3.5%, 5.8% of all 139,193 cells | met |
| tap arrival spread | 20 ps | 10.5 ps at SS, 11.3 ps at FF (flat timing) | met |
| insertion delay | 595 ps, 714 ps through the divider | 342.1 ps, 324.7 ps through the gate at SS (flat timing) | met |
| register skew across the levels | 100 ps | `clk` 65.0 ps at SS, `axi_clk` 36.4 ps at FF (flat timing) | met |
| hold buffers | under 10% of cell area | lane 6.63%, pairing 7.09%, top 4.64% of each level's cell area | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | lane 0.42% / 0.41%, pairing 0.28% / 0.30% (their `ir` checks); top 7.08% on VDD and 7.00% on VSS; 7.50% and 7.41% across the levels (`make check-ir`); third grid, not handed off: lane 0.33%, top 1.83% / 2.44% at its route (`runs/wide_straps.rst`) | open |
| flat timing with extracted parasitics | every target above | setup +20.0 ps at SS, +147.3 ps at FF; hold +22.1 ps at SS, +2.4 ps at FF; across partition boundaries at SS setup +91.8 ps distributor to lane, +282.7 ps lane to pairing, +233.7 ps pairing to lane; no pin over 320 ps in sign-off (worst 297.5 ps at SS), IR drop as above | met but for IR drop |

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
the stages behind changed content. A script step that follows a flow step
(placement reports, the partitions' hold pass after routing, their views)
leaves a stamp file in the level's results and runs again only when that
step's database is newer.

| command | result |
|---|---|
| `make synth` | synthesis of every level |
| `make lane-place`, `make pairing-place`, `make top-place` | one level through global and detailed placement |
| `make lane-final`, `make pairing-final` | a partition through clock tree, routing, fill and GDS |
| `make lane-views`, `make pairing-views` | a partition's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make top-cts`, `make top-route`, `make top-final`, `make top-eco`, `make top-views` | the top through its H-tree, the clock routed first and then the rest, GDS, the ECO stage on the routed database (sub-tree pads, slew and hold, detoured and long nets routed again) and views |
| `make check-floorplan LEVEL=scp_lane` | the floorplan and scan check on a placed level |
| `make checks` | flat timing and the targets that the sign-off command does not measure (`doc/signoff.rst`) |
| `make scan-shift`, `make reset-xprop` | the scan shift simulation and the four-state reset simulation |
| `make signoff` | every level from a clean checkout to its views, `signoff run` at every level (the partitions' beside the top's flow), and the scripts above |

## Tests

The test command is `scripts/ci.sh` (`.ci/run` calls it). It runs the
reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, the lane's flow through placement, synthesis of the other
levels, `signoff run --early` at every level and the floorplan and scan check.

A CI run on a clean checkout of commit d290850, with six threads for each
check beside two flow runs, passed all twelve steps in about 30 minutes.
Later commits change only documents and records.
The early check of the top runs on its synthesized netlist without the
partitions' timing views, so paths into and out of the partitions are not
judged there.
