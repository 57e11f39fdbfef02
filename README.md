# Ananke-SCP

Ananke-SCP is the paired-end seed chaining and mate pairing engine of a
short-read secondary-analysis accelerator. It takes the seed hits of a read
pair on a credit-based hit port, sorts each mate's hits by diagonal, walks them
into chains in one of four chaining lanes, pairs the chains of the two mates on
orientation and insert size, and sends pair records and rescue windows on a
valid/ready pair output. Settings and status counters sit behind an AXI4-Lite
port. The block is implemented in ASAP7 at 1,066 MHz as a top level with four
hardened lanes and one hardened pairing partition, with 26 SRAM macros.

![Routed lane](doc/images/scp_lane_routed.png)

## Status

Not signed off. Both partitions are routed to GDS with no router violation,
and the top is built through its scripted H-tree and clock trees. The top is
not routed yet, and no level has a complete sign-off run. What fails stands in
`signoff/pending` with its figure.

The RTL is frozen at commit 7735242. Later RTL changes need a reason from a
report, a review or a failing test.

| item | state |
|---|---|
| specification, plan, design review | written (`doc/`) |
| RTL of every level | frozen at 7735242 |
| testbench | 12 runs, all pass; coverage 100% of lines and branches at every level |
| mutants | pass at every level (lane 29 of 30 and 17 of 20, pairing 27 of 30 and 18 of 20, top 29 of 30 and 19 of 20) |
| scan | two chains in each partition and two at the top, stitched by location; the scan shift simulation passes through all twelve |
| lane | routed to GDS; its full sign-off run passes slack in every mode and corner, electrical, corners, parasitics, equivalence, crossings, structure, power, IR drop (1.0% limit), gate simulation, bench and coverage; routing fails with about 10,000 Min_Area and spacing markers and LVS misses two M2 jogs in the GDS, both after the routed hold repair (the first route passed both); DRC and mutants had not ended |
| pairing partition | routed to GDS from the RTL before the freeze; must be rebuilt; setup -0.65 ps and 41 slew misses at sign-off |
| top | H-tree and clock trees built; not routed |
| flat timing, IR drop across the levels | scripts written and tested on bad inputs; flat timing run only on the top before routing; IR drop not run |
| hand-off views | written for both partitions (`make lane-views pairing-views`); not yet for the top |

Known weaknesses:

* The read start and read end of a chain record reach no output of the block,
  because no record at the pair output carries them. The lane computes them and
  the pairing partition stores and ignores them, so two lane mutants there
  cannot be caught, and the structure check of the pairing partition lists
  those inputs as unread.
* Of the other surviving mutants, eleven change only the timing or the order
  of records where the specification fixes neither (merge read choice, lane
  write arbitration, pairing job order and hazard stalls), or are equivalent,
  and one is bit 18 of the PAIRS_IN counter, which no run within the bench's
  time limit reaches.
* The four-state reset simulation passes on the RTL but shows `pair_valid`
  unknown in the netlists built before the freeze, because the schedule's
  group base had no reset. The fix is in the frozen RTL, and the pairing
  partition has not been rebuilt with it.
* The top's final netlist will have H-tree pad buffers named like nets
  (`flow/scripts/top_clock.tcl`), which the simulators reject.

The locked planned sizes of the sign-off configuration (40,000 cells for each
partition and 22,000 for the top) are twice the specification's estimates
(20,000 for a lane, 20,000 for the pairing partition and 11,000 for the top's
own logic). Sizes here are compared with the specification's estimates,
corrected in `doc/plan.rst`, Size.

## Targets

Placement figures are from `runs/first_placement.rst` (commit 0ab0cd1).
Routed and clock-tree figures are from `runs/first_full_pass.rst` (commits
6c7f525 and 0d673ed), from the flow's final report with extracted parasitics.
Bench figures are from `signoff run --only bench,coverage,mutants` with the
bench of commit 9c00575; the pairing partition's mutants ran on the RTL
before the freeze.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 938 ps | lane +12.1 ps routed; pairing -0.6 ps routed (first route); top +42.0 ps at the clock tree stage | open |
| hold at SS and FF | 0 ps, 10 ps margin in a partition | lane +29.6 / +10.4 ps; pairing +5.2 ps at FF; top +10.1 / +10.0 ps | open |
| throughput | 32 cycles per pair | 32.0 (`workload` run, also over eight chain shapes) | met |
| credit latency with a 7-cycle seeder | 5 cycles | at most 5 (`credit7` run asserts it) | met in simulation |
| size | about 111,000 cells | 120,773 at synthesis with 4 comparators | planned size corrected to 121,000 (`doc/plan.rst`, Size) |
| lane utilization | 54% | 54.1% at the floorplan, 55.8% routed | met |
| pairing utilization | 52% | 52.0% at the floorplan, 53.6% routed | met |
| top channels | at most 12 um | west 11.66, center 10.96, south 10.80 um | met at placement |
| SLVT share | at most 35% of cells | lane 5.9%, pairing 8.1%, top 3.7% | met |
| tap arrival spread | 20 ps | 14.1 ps at SS, 5.5 ps at FF (top flow, clock tree stage) | met before routing |
| insertion delay | 595 ps, 714 ps through the divider | 336.0 ps, 331.3 ps at SS | met before routing |
| register skew across the levels | 100 ps | 28.7 ps at SS, 24.7 ps at FF (top flow); 123.2 ps for `axi_clk` in an earlier flat session | open |
| hold buffers | under 10% of cell area | lane 2.95%, pairing 2.05%, top 3.8% | met before the routed hold repair |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run | open |
| flat timing with extracted parasitics | every target above | not run on the routed top | open |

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
runs its stages in order, and every target makes what it needs first.

| command | result |
|---|---|
| `make synth` | synthesis of every level |
| `make lane-place`, `make pairing-place`, `make top-place` | one level through global and detailed placement |
| `make lane-final`, `make pairing-final` | a partition through clock tree, routing, fill and GDS |
| `make lane-views`, `make pairing-views` | a partition's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make top-cts`, `make top-route`, `make top-final`, `make top-views` | the top through its H-tree, routing, GDS and views |
| `make check-floorplan LEVEL=scp_lane` | the floorplan and scan check on a placed level |
| `make checks` | flat timing and the targets that the sign-off command does not measure (`doc/signoff.rst`) |
| `make scan-shift`, `make reset-xprop` | the scan shift simulation and the four-state reset simulation |
| `make signoff` | every level from a clean checkout to its views, `signoff run` at every level, and the scripts above |

## Tests

The test command is `scripts/ci.sh` (`.ci/run` calls it). It runs the
reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, the lane's flow through placement, synthesis of the other
levels, `signoff run --early` at every level and the floorplan and scan check.

A CI run on a clean checkout of commit 0d673ed passed in 68 minutes, with three
threads for each check on a machine busy with flow runs (about 20 minutes
before coverage was added, on an idle machine).
The early check of the top runs on its synthesized netlist without the
partitions' timing views, so paths into and out of the partitions are not
judged there.
