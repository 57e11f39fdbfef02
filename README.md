# Ananke-SCP

Ananke-SCP is the paired-end seed chaining and mate pairing engine of a
short-read secondary-analysis accelerator. It takes the seed hits of a read
pair on a credit-based hit port, sorts each mate's hits by diagonal, walks them
into chains in one of four chaining lanes, pairs the chains of the two mates on
orientation and insert size, and sends pair records and rescue windows on a
valid/ready pair output. Settings and status counters sit behind an AXI4-Lite
port. The block is implemented in ASAP7 at 1,066 MHz as a top level with four
hardened lanes and one hardened pairing partition, with 26 SRAM macros.

![Top level after global placement](doc/images/scp_top_placed.png)

## Status

Not signed off. Every level is synthesized at full size and placed on its
floorplan at 938 ps, and all three meet setup at the slow corner after
placement. Clock trees, routing, GDS, flat timing and the full sign-off run
have not been done yet.

| item | state |
|---|---|
| specification, plan, design review | written (`doc/`) |
| RTL of every level | complete, not frozen |
| testbench | 12 runs, all pass at every level |
| mutants | pass at every level, with survivors listed below |
| coverage, gate-level simulation, equivalence | not run |
| floorplan and placement | every level placed; `scripts/check_floorplan.tcl` passes on the lane |
| scan | flip-flops swapped to scan flip-flops; chains not stitched |
| clock trees (H-tree), routing, GDS, hand-off views | not done |
| flat timing, IR drop, DRC, LVS | not run |

Mutant survivors, which still need better tests: PAIRS_IN bit 18 stuck at 0
(a counter that no short run reaches), four in the lane's merge loop and
walker (read choice, pass setup count, the read-end extent), and five in the
pairing partition's lane write arbitration and schedule. The read extents of a
chain record reach no output of the block, because no record at the pair
output carries them.

The locked planned sizes of the sign-off configuration (40,000 cells for
each partition and 22,000 for the top) are twice the specification's
estimates (20,000 for a lane, 20,000 for the pairing partition and 11,000 for
the top's own logic). Sizes here are compared with the specification's
estimates, corrected in `doc/plan.rst`, Size.

## Targets

Figures after placement are from the run recorded in
`runs/first_placement.rst` at commit 0ab0cd1, with the placer's parasitic
estimate. Bench figures are from `signoff run --only lock,design,bench,mutants`
at the same commit.

| target | limit | measured | state |
|---|---|---|---|
| core clock | 938 ps | setup WNS at SS: lane +2.8 ps, pairing +43.7 ps, top +82.5 ps | met at placement only |
| throughput | 32 cycles per pair | 32.0 (`workload` run) | met |
| credit latency with a 7-cycle seeder | 5 cycles | at most 5 (`credit7` run asserts it) | met in simulation |
| size | about 111,000 cells | 120,773 at synthesis with 4 comparators | planned size corrected to 121,000 (`doc/plan.rst`, Size) |
| lane utilization | 54% | 53.8% | met |
| pairing utilization | 52% | 51.9% | met |
| top channels | at most 12 um | west 11.66, center 10.96, south 10.80 um | met at placement |
| SLVT share | at most 35% of cells | lane 5.7%, pairing 8.0%, top 3.8% | met at placement |
| hold at SS and FF | 0 ps, 8 ps uncertainty | not repaired yet | open |
| tap arrival spread | 20 ps | no tree yet | open |
| insertion delay | 595 ps, 714 ps through the divider | no tree yet | open |
| register skew | 100 ps | no tree yet | open |
| hold buffers | under 10% of cell area | not repaired yet | open |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run | open |
| flat timing with extracted parasitics | every target above | not run | open |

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

`build/` holds every result and can be a link to a cache folder.

| command | result |
|---|---|
| `make lane-place`, `make pairing-place`, `make top-place` | one level through global and detailed placement |
| `make synth` | synthesis of every level |
| `make check-floorplan LEVEL=scp_lane` | the floorplan and scan check on a placed level |

## Tests

The test command is `scripts/ci.sh` (`.ci/run` calls it). It runs the
reference model's tests, `signoff run --only lock,design,bench,mutants` at every
level, the lane's flow through placement, synthesis of the other levels,
`signoff run --early` at every level and the floorplan and scan check.

A CI run on a clean checkout took about 40 minutes on 15 cores: the three
function checks (about 15 minutes of bench and 17 to 22 minutes of mutants
each) run beside the lane's placement (13 minutes). The early check of the top
runs on its synthesized netlist without the partitions' timing views, so paths
into and out of the partitions are not judged there.
