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
(SIGNOFF PASS). The top is routed to GDS and meets setup (+27.7 ps at SS),
hold (+7.7 ps at FF) and its IR-drop share. Its full sign-off run gives
SIGNOFF OPEN: the 320 ps transition limit at 228 pins, and drc and lvs on
shapes of the top's power grid, stay open (below). Flat timing across the
three levels meets setup and hold.

The top handed off is the build of commit 6685c99: the route of 76e9207
and the ECO stage's two rounds and Vt step (`runs/top_eco_incremental.rst`).
It holds the register port's reset fix of 72b6b7e and `pair_data[7]` timed.
It replaces the top of 34d85ef, whose ECO round left setup at -169.0 ps,
and reads better than the earlier top of 1279803 (setup -33.7 ps, 280
transition misses), which lacks the reset fix.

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
| mutants | lane 30 of 30 and 18 of 20, pairing partition 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 caught (CI of 6685c99) |
| lane | routed to GDS from a clean checkout of 1040cc1; full `signoff run --record` gives SIGNOFF PASS: 26 checks pass, setup +22.4 ps at SS, hold +16.5 ps at FF (`runs/register_reset.rst`), the same figures as the build of 4af672b |
| pairing partition | routed to GDS from the same checkout (width 74.682 um for a start at 52%); full `signoff run --record` gives SIGNOFF PASS: 26 checks pass, setup +33.6 ps at SS, hold +9.3 ps at FF, worst transition 280.9 ps, drop 0.36% and 0.39%, the same figures as the build of 3b9956e |
| top | route of 76e9207 (clean) and the ECO stage of 6685c99 (clean); full `signoff run --record` gives SIGNOFF OPEN: 25 checks pass (slack with setup +27.7 ps at SS and hold +7.7 ps at FF, parasitics, placement, grid, structure, routing, ir, equivalence, crossings, clocks, gate simulation, bench, coverage, mutants, levels and others); electrical, drc and lvs are open on the rows of `signoff/pending` |
| flat timing, IR drop across the levels | flat timing meets setup (+27.7 ps at SS) and hold (+2.8 ps at FF), every path across a partition boundary included (distributor to lane +122.3 ps, lane to pairing +101.6 ps at SS); tap spread 11.3 ps, insertion delay 362.3 ps, register skew 88.3 ps pass; static drop across the levels 1.92% on VDD and 2.35% on VSS against 3% (`make check-ir`) |
| scan shift, four-state reset simulation | both pass on the final netlists of every level, the handed-off top's included (`make scan-shift`, all twelve chains shifted; `make reset-xprop XPROP_VIEWS="rtl netlist final"`) |
| hand-off views | written for both partitions (`make lane-views pairing-views`) and for the handed-off top (`make top-views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |

Known weaknesses:

* The center channel between the lane rows (10.96 um) does not hold the
  chain buses and the distributor's lane buses. The top's global route sends
  the surplus over the lanes on M6 and M7 and round them by the die's north
  and south edges, and the partitions' Liberty views carry no transition
  limit, so before the ECO stage 1,134 pins missed sign-off's 320 ps at SS,
  up to 1.66 ns at `u_pairing/chain_data[256]`. The ECO stage's second
  round puts 740 repeaters on those nets. They land in the center channel,
  and their routes go round the lane block again, so 228 pins stay over the
  limit at SS (worst `u_pairing/chain_data[108]`, 0.835 ns). The round cost
  setup (+12.1 ps to -34.7 ps), which the Vt step took back on the two paths
  that missed (`runs/top_eco_incremental.rst`). Row S3 of the design review
  is fixed only in part.
* The top's denser supply grid (M8 pairs every 5.51 um, M9 every 10 um)
  was judged by the drop analysis at the route, but its drc and lvs only in
  the top's full runs, which found M5 shapes that bend or have an even
  multiple of the minimum width (31,828 markers of five rules on 143 of 713
  windows) along the center and west channels, where 4 x 1 M5-to-M6 via
  arrays sit on the top's M5 straps, and one short between VDD and VSS at
  (1.188, 110.700) um. The earlier grid's top (15bd1bb) passed both. The
  cause was not traced further.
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
* The handed-off top's ECO stage ran step by step, in the order of the
  `top-eco` recipe of 6685c99, on the routed top of the clean checkout of
  76e9207 (`runs/register_reset.rst`), and not as one `make top-eco` from a
  clean checkout. Its first two rounds ran with scripts that differ from
  6685c99 only in the check against a slower top, which was corrected
  between them (`runs/top_eco_incremental.rst`).
* The check that a repair step hands back no slower top was added to the
  partitions' routed hold pass after the partitions were built, so it has
  not run there. Their records show setup rising in the lane's pass and no
  pass in the pairing partition.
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
build of 6685c99 (`runs/top_eco_incremental.rst`). Utilization, channels, SLVT
share and hold buffers are from `make check-layout`, flat timing, tap spread,
insertion delay and register skew from `make flat-timing`, and the drop
across the levels from `make check-ir`, all on the same databases. Bench
figures are from `signoff run --only bench,coverage,mutants` in the CI run of
6685c99.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 938 ps | lane +22.4 ps, pairing +33.6 ps, top +27.7 ps; flat +27.7 ps | met |
| hold at SS and FF | 0 ps, 8 ps margin in a partition | lane +16.5 ps at FF, pairing +9.3 ps at FF; top +32.4 ps at SS, +7.7 ps at FF in both modes; flat +32.4 / +2.8 ps | met |
| throughput | 32 cycles per pair | 32.0 (`workload` run, also over eight chain shapes) | met |
| credit latency with a 7-cycle seeder | 5 cycles | at most 5 (`credit7` run asserts it) | met in simulation |
| size | about 111,000 cells | 127,986 at synthesis with 4 comparators and the pair extension (lane 21,108 four times, pairing 34,090, top 9,464) | planned size corrected (`doc/plan.rst`, Size) |
| lane utilization | 54% | 54.1% at the start, 57.3% routed | met |
| pairing utilization | 52% | 52.0% at the start, 56.0% routed | met |
| top channels | at most 12 um | west 11.66, center 10.96, south 10.80, between lanes 4.05, lanes to pairing 8.36 um | met |
| SLVT share | at most 35% of cells | lane 5.6%, pairing 7.8%, top 3.4%, 6.0% of all 149,793 cells | met |
| tap arrival spread | 20 ps | 11.3 ps at SS, 12.2 ps at FF (flat timing) | met |
| insertion delay | 595 ps, 714 ps through the divider | 362.3 ps, 339.7 ps through the gate at SS (flat timing) | met |
| register skew across the levels | 100 ps | `clk` 88.3 ps at SS, `axi_clk` 48.9 ps at FF (flat timing) | met |
| hold buffers | under 10% of cell area | lane 6.97%, pairing 7.54%, top 5.39%, 6.97% in all, counting the routed hold pass's buffers too (one in the lane) | met |
| transition | 320 ps (library, and sign-off's constraints on every pin) | lane and pairing none over (pairing worst 280.9 ps); top 228 pins over at SS, worst 0.835 ns at `u_pairing/chain_data[108]` | open at the top |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | lane 0.33%, pairing 0.36% / 0.39%; top 1.56% / 1.96% (its `ir` check); 1.92% on VDD and 2.35% on VSS across the levels | met |
| flat timing with extracted parasitics | every target above | setup +27.7 ps at SS, +175.2 ps at FF; hold +32.4 ps at SS, +2.8 ps at FF; across partition boundaries at SS setup +122.3 ps distributor to lane, +101.6 ps lane to pairing, +223.1 ps pairing to lane, +94.4 ps lane to the top's registers; transition as above | met but for transition |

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
| `make top-cts`, `make top-route`, `make top-final`, `make top-eco`, `make top-views` | the top through its H-tree, the clock routed first and then the rest, GDS, the ECO stage on the routed database (a first round for slew, clock leaves, sub-tree pads, setup and hold with the changed nets routed in incremental mode; a second round for the transitions into partition pins; a Vt step; each route's violations routed again) and views |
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

A CI run on a clean checkout of commit 6685c99 (`CI_CORES=2`, beside the
top's flow and sign-off runs) passed all twelve steps in 38 minutes. Later
commits change only documents, records, layout pictures and
`signoff/pending`.
The early check of the top runs on its synthesized netlist without the
partitions' timing views, so paths into and out of the partitions are not
judged there.
