# Ananke-SCP

Ananke-SCP is the paired-end seed chaining and mate pairing engine of a
short-read secondary-analysis accelerator. It takes the seed hits of a read
pair on a credit-based hit port, sorts each mate's hits by diagonal, walks them
into chains in one of four chaining lanes, pairs the chains of the two mates on
orientation and insert size, and sends pair records, pair extensions and rescue
windows on a valid/ready pair output. Settings and status counters sit behind
an AXI4-Lite port. The block is implemented in ASAP7 at 1,066 MHz as a top
level with four hardened lanes and one hardened pairing partition, with 26
SRAM macros.

![Routed top](doc/images/scp_top_routed.png)

## Status

Not signed off as a whole. The lane and the pairing partition are signed off
(SIGNOFF PASS). The top is routed to GDS and meets its IR-drop share
(1.56% on VDD, 1.96% on VSS against 2%), but its full sign-off run misses
setup by 169.0 ps at SS, hold by 0.6 ps at FF, the library's 320 ps
transition on 339 pins, and drc and lvs on shapes of the top's power grid
(below).

The top handed off is the build of commit 34d85ef from a clean checkout
(`runs/register_reset.rst`): its route and the first round of the ECO stage,
with the route violations that the round left routed again. Its RTL holds
the register port's reset fix of 72b6b7e. The earlier top of 1279803
(`runs/pair_extension.rst`) read setup -33.7 ps at sign-off but drives
`s_axi_bvalid` and `s_axi_rvalid` one `axi_clk` cycle into `s_axi_aresetn`,
and is no longer handed off.

The RTL was frozen at commit 7735242 and changed twice after that, each time
for a reason from a report or a failing test. Commit 4af672b adds the pair
extension record (`doc/interface.rst`, Pair output), because the pairing
partition's structure check listed 156 `chain_data` bits as unread. Commit
72b6b7e takes the register port's readies and valids low from the first
`axi_clk` edge that samples `s_axi_aresetn` low, as the AXI rule for a slave
in reset asks, where they had stayed high for one more cycle. The RTL is
frozen again at 72b6b7e.

| item | state |
|---|---|
| specification, plan, design review | written (`doc/`); row S3 of the design review is fixed only in part |
| RTL of every level | frozen at 72b6b7e |
| testbench | 12 runs, all pass; lines and branches: lane 100% and 99.5%, pairing partition 100% and 100%, top 100% and 99.8% |
| mutants | lane 30 of 30 and 18 of 20, pairing partition 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 caught (CI of 32e6e8b) |
| lane | routed to GDS from a clean checkout of 1040cc1; full `signoff run --record` gives SIGNOFF PASS: 26 checks pass, setup +22.4 ps at SS, hold +16.5 ps at FF (`runs/register_reset.rst`), the same figures as the build of 4af672b |
| pairing partition | routed to GDS from the same checkout (width 74.682 um for a start at 52%); full `signoff run --record` gives SIGNOFF PASS: 26 checks pass, setup +33.6 ps at SS, hold +9.3 ps at FF, worst transition 280.9 ps, drop 0.36% and 0.39%, the same figures as the build of 3b9956e |
| top | route of 76e9207 (clean) and the ECO stage of 34d85ef (clean); full `signoff run --record` gives SIGNOFF FAIL: 23 checks pass (placement, grid, structure, routing, ir with 1.56% on VDD and 1.96% on VSS, equivalence, crossings, gate simulation, bench, coverage, mutants, levels and others); slack, electrical, drc and lvs fail on the rows of `signoff/pending`, and clocks failed only on a pending row that no longer applied, now removed |
| flat timing, IR drop across the levels | flat timing misses setup by 169.0 ps at SS (the top's core reset; across partition boundaries -54.6 ps distributor to lane and -17.2 ps lane to pairing) and hold by 0.6 ps at FF (the register port's scan link); tap spread 12.4 ps, insertion delay 363.8 ps, register skew 89.9 ps pass; static drop across the levels 1.92% on VDD and 2.35% on VSS against 3% (`make check-ir`) |
| scan shift, four-state reset simulation | both pass on the final netlists of every level, the handed-off top's included (`make scan-shift`, all twelve chains shifted; `make reset-xprop XPROP_VIEWS="rtl netlist final"`) |
| hand-off views | written for both partitions (`make lane-views pairing-views`) and for the handed-off top (`make top-views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |

Known weaknesses:

* The center channel between the lane rows (10.96 um) does not hold the
  chain buses, the distributor's lane buses and the ECO stage's repair
  buffers. The top's global route sends nets over the lanes on M6 and M7 and
  round them by the die's north and south edges (the layout picture), and the
  partitions' Liberty views carry no transition limit, so the top's global
  route leaves long chain-bus nets unbuffered (852 ps at `u_lane2/chain_data[122]`
  after routing on the top of 1279803). The ECO stage's first round sets
  320 ps on the design and put 687 buffers on 543 nets, most of them in that
  channel, and routes them among the wires that it keeps, many over the
  lanes. On the top of 1279803 its second round, which routes the detoured
  nets again, stayed at 3,057 violations there, so it was not run on the
  handed-off top. That top misses the transition limit on 339 pins at SS
  (worst `wire5155/A`, 657.9 ps) and setup on 66 endpoints (worst -169.0 ps,
  the core reset from the south channel's reset pipeline to
  `u_counters.pair_ended`, through a `BUFx2` that drives 62.7 fF). Row S3 of
  the design review is fixed only in part.
* The top's denser supply grid (M8 pairs every 5.51 um, M9 every 10 um)
  was judged by the drop analysis at the route, but its drc and lvs only in
  the top's full runs, which found M5 shapes that bend or have an even multiple of the minimum width
  (31,794 markers of five rules on 143 of 713 windows) along the center and west
  channels, where 4 x 1 M5-to-M6 via arrays sit on the top's M5 straps, and
  one short between VDD and VSS at (1.248, 110.700) um (at (1.188, 110.700)
  um on the top of 1279803). The earlier grid's top (15bd1bb) passed both.
  The cause was not traced further.
* Hold misses by 0.6 ps at FF on one scan link of the register port
  (`s_axi_rdata[17]` to `s_axi_rdata[22]`, whose registers hang on leaves of
  two different sub-trees), in both modes.
* Of the surviving mutants, six change only the order of writes or jobs
  where the specification leaves the order open (lane merge setup count and
  read choice, in the lane's draw and in the top's, pairing intake write
  order and job order), and one is bit 18 of the `PAIRS_IN` counter, which
  no run within the bench's time limit reaches.
* The pair extension's behaviour with 128 hits per mate and with wrapped
  read extents is checked against the reference model only in the limit and
  case runs of the bench, not by a run of its own.
* The pairing partition's pins are no longer held to the earlier width. Its
  width (74.682 um) follows from its starting utilization, and the top's die
  widened to 301.5 um.
* The drop analysis attaches each partition's current at the middle of its
  M5 straps, so most of the top's figure is the straps' resistance between
  that point and the nearest via stack (`runs/top_power_grid.rst`).
* The global router's estimate of nets that already have wires is far too
  fast (the H-tree's taps at 80 ps against 141 ps extracted at SS), so hold
  is not repaired at the top's global route but only in its ECO stage.
* A route repeats exactly only at the same thread count. A complete `make
  signoff` from a clean checkout of 60a7536 gave both partitions byte for
  byte with their sign-off verdicts, and the top's route and three ECO
  rounds with the same DEF, netlist and parasitics (`runs/repeat_builds.rst`).
  The present partitions were built twice from clean checkouts (4af672b and
  3b9956e, then 1040cc1) with the same sign-off figures, and the present top
  once.

The locked planned sizes of the sign-off configuration (40,000 cells for each
partition and 22,000 for the top) are twice the specification's estimates
(20,000 for a lane, 20,000 for the pairing partition and 11,000 for the top's
own logic). Sizes here are compared with the specification's estimates,
corrected in `doc/plan.rst`, Size. The locked macro power of the sign-off
configuration (3 mW for each `fakeram7_128x64`, 6 mW for each
`fakeram_256x128`) is added by the sign-off command to each macro's own
Liberty power (3.0 mW at the workload), so each macro counts at 6.0 mW and
9.1 mW, against the specification's estimates of 3 mW and 6 mW. A lane's
power figure is then 46.9 mW, of which 36.0 mW is its six macros.

## Targets

Figures name their run. The partitions' are from their full sign-off runs on
a clean checkout of 1040cc1, the top's from its full sign-off run on the
build of 34d85ef (`runs/register_reset.rst`). Utilization, channels, SLVT
share and hold buffers are from `make check-layout`, flat timing, tap spread,
insertion delay and register skew from `make flat-timing`, and the drop
across the levels from `make check-ir`, all on the same databases. Bench
figures are from `signoff run --only bench,coverage,mutants` in the CI run of
32e6e8b.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 938 ps | lane +22.4 ps, pairing +33.6 ps, top -169.0 ps (66 endpoints, worst the core reset to `u_counters.pair_ended`); flat -169.0 ps | open at the top |
| hold at SS and FF | 0 ps, 8 ps margin in a partition | lane +16.5 ps at FF, pairing +9.3 ps at FF; top +18.7 ps at SS, -0.6 ps at FF in both modes (the scan link `s_axi_rdata[17]` to `s_axi_rdata[22]`); flat +18.7 / -0.6 ps | open at the top |
| throughput | 32 cycles per pair | 32.0 (`workload` run, also over eight chain shapes) | met |
| credit latency with a 7-cycle seeder | 5 cycles | at most 5 (`credit7` run asserts it) | met in simulation |
| size | about 111,000 cells | 127,986 at synthesis with 4 comparators and the pair extension (lane 21,108 four times, pairing 34,090, top 9,464) | planned size corrected (`doc/plan.rst`, Size) |
| lane utilization | 54% | 54.1% at the start, 57.3% routed | met |
| pairing utilization | 52% | 52.0% at the start, 56.0% routed | met |
| top channels | at most 12 um | west 11.66, center 10.96, south 10.80, between lanes 4.05, lanes to pairing 8.36 um | met |
| SLVT share | at most 35% of cells | lane 5.6%, pairing 7.8%, top 3.4%, 6.0% of all 149,431 cells | met |
| tap arrival spread | 20 ps | 12.4 ps at SS, 13.1 ps at FF (flat timing) | met |
| insertion delay | 595 ps, 714 ps through the divider | 363.8 ps, 339.6 ps through the gate at SS (flat timing) | met |
| register skew across the levels | 100 ps | `clk` 89.9 ps at SS, `axi_clk` 49.4 ps at FF (flat timing) | met |
| hold buffers | under 10% of cell area | lane 6.97%, pairing 7.54%, top 4.73%, 6.92% in all, counting the routed hold pass's buffers too (one in the lane) | met |
| transition | 320 ps (library) | lane and pairing none over (pairing worst 280.9 ps); top 339 pins over at SS, worst 657.9 ps | open at the top |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | lane 0.33%, pairing 0.36% / 0.39%; top 1.56% / 1.96% (its `ir` check); 1.92% on VDD and 2.35% on VSS across the levels | met |
| flat timing with extracted parasitics | every target above | setup -169.0 ps at SS, +186.7 ps at FF; hold +18.7 ps at SS, -0.6 ps at FF; across partition boundaries at SS setup -54.6 ps distributor to lane (the core reset), -17.2 ps lane to pairing, +195.9 ps pairing to lane, +159.0 ps lane to the top's registers; transition as above | open |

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
| `make top-cts`, `make top-route`, `make top-final`, `make top-eco`, `make top-views` | the top through its H-tree, the clock routed first and then the rest, GDS, the ECO stage on the routed database (slew, registers moved to nearer clock leaves, sub-tree pads, setup and hold, the changed nets routed in incremental mode, and the nets of any route violation that it leaves routed again) and views |
| `make check-floorplan LEVEL=scp_lane` | the floorplan and scan check on a placed level |
| `make checks` | flat timing and the targets that the sign-off command does not measure (`doc/signoff.rst`) |
| `make scan-shift`, `make reset-xprop` | the scan shift simulation and the four-state reset simulation |
| `make signoff` | every level from a clean checkout to its views, `signoff run` at every level (the partitions' beside the top's flow), and the scripts above |

The ECO stage's later rounds (`flow/scripts/top_eco_slew.tcl`,
`top_eco_detours.tcl`, `top_eco_long.tcl`) route again the nets that the
first round's full global route had sent round the lane block. The first
round now routes its changed nets in incremental mode, and the later rounds
are no longer part of the build or CI. They stay in the tree and run with
the scripts of commit 3d457f7, where `TOP_ECO_ROUNDS=4` runs them after the
first round.

A route repeats exactly only at the same thread count. The Makefile runs each
level at the count of its handed-off result (lane 4, pairing partition 5, top
10, the ECO stage 10), unless `NUM_CORES` is given on the command line.

## Tests

The test command is `scripts/ci.sh` (`.ci/run` calls it). It runs the
reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, the lane's flow through placement, synthesis of the other
levels, `signoff run --early` at every level and the floorplan and scan check.

A CI run on a clean checkout of commit 32e6e8b (`CI_CORES=2`, beside the
top's sign-off run) passed all twelve steps in 42 minutes. Later commits
change only documents, records, layout pictures and `signoff/pending`.
The early check of the top runs on its synthesized netlist without the
partitions' timing views, so paths into and out of the partitions are not
judged there.
