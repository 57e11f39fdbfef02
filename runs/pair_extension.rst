Pair extension: RTL change after the freeze, and the levels rebuilt
===================================================================

The pairing partition's full sign-off run listed 156 ``chain_data`` bits as
unread inputs (structure): bits 53:22 (read start and read end) and 6:0 (hits
minus one) of each lane's chain record, which no record at the pair output
carried. Commit 4af672b adds the pair extension record (type 3), sent right
after every pair record with both chains' read start, read end and hit count,
and gives the rescue window its length and the chain's read extents in place
of its end (``doc/interface.rst``, Pair output). The mate memories hold 119
bits of each chain instead of 80, and each of the eight output entries holds
an 80-bit extension, sent from the same entry after its pair record, with one
credit per entry.

Function
--------

The reference model's 54 tests, the bench's 12 runs and both unit benches
pass on 4af672b. A CI run on a clean checkout of 4af672b (``CI_CORES=2``,
beside two flow runs) passed all twelve steps in 47 minutes. Its function
runs give:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants caught (all, control)
     - Survivors
   * - ``scp_lane``
     - 100%, 99.5%
     - 30 of 30, 18 of 20
     - merge setup count and merge read choice (control)
   * - ``scp_pairing``
     - 100%, 100%
     - 28 of 30, 19 of 20
     - intake write order (``mate0_first``, ``mate1_first``), job order
       (``job_first``)
   * - ``scp_top``
     - 100%, 99.8%
     - 29 of 30, 20 of 20
     - bit 18 of the ``PAIRS_IN`` counter

The two lane mutants on the read extents that no bench could catch before
(``README.md``, Known weaknesses, of 9918f9b) are now caught. The survivors
change the order of writes or jobs, which the specification leaves open, or a
counter bit that no run reaches; they are listed in the README.

Partitions
----------

``make lane-views pairing-views`` on a clean checkout of 4af672b, with the
third grid's partition straps (0.408 um, ``runs/wide_straps.rst``). The lane's
RTL and flow are those of the third grid's branch run, and its figures are
the same.

The pairing partition's netlist has 34,090 cells (26,429 before). At the
width held for the top (63.936 um) it started at 61.04% utilization
(``[INFO FLW-0942]``), against 52%, so the width again follows from the
starting utilization: 74.682 um (``[INFO FLW-0941] die 0 0 74.682
209.363``), and its pins are placed in their windows.

.. code-block:: text

   scp_lane     SIGNOFF PASS scp_lane: 26 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, goals, faults, record
                setup +22.4 ps (SS), hold +16.5 ps (FF), cell area 3,220 um2, 57.6%,
                drop 0.33%

   scp_pairing  FAIL  structure    7 of 8 items passed
                        fail pending/unread_input: nothing fails under the pending row
                        scp_pairing:structure:unread_input: remove the row
                FAIL  electrical   11 of 13 items passed
                        fail slew/func/SS: 1 pins over; worst output582/A 0.3285 ns (at most 0.32)
                PASS  slack        36 of 36 items passed

The pairing partition's run was stopped after these items, since the
partition was then built again (below); the lock item is not applicable in a
checkout outside the project's folder. The structure item fails only on its
pending row, which is removed. The transition is on ``net581``: an
``INVx1`` at (36.2, 154.4) um drives a local ``AO21`` and, 90 um away, the
output buffer of ``pair_data[125]`` at the east edge (73.2, 101.5) um. The
placement and global-route repairs judge transition on estimated wires, which
read this net under 320 ps. Commit 1ac6e4e sets ``SLEW_MARGIN = 10`` for the
partition, so that those repairs aim at 288 ps; global placement and pin
placement come before the first repair and do not change.

Top
---

The top of 4af672b, built with the pairing partition above and the grid of
06750c4 (M8 pairs of 1.75 um every 5.51 um, M9 every 10 um):

.. code-block:: text

   [INFO FLW-0931] die 0 0 301.536 221.40000000000003, core 1.08 1.08 300.456 220.32000000000002
   placed  slow: setup WNS 121.9 ps; fast: hold WNS -0.1 ps
   cts     slow: taps u_lane0 138.9, u_lane1 146.2, u_lane2 138.9, u_lane3 146.2, u_pairing 143.8 ps; spread 7.4 ps
           slow: insertion delay 347.9 ps, 316.2 ps through the clock gate; register skew across the levels 53.1 ps
   grt     Total  3985687  67535  1.69%  0 / 0 / 0
           repaired slow: setup WNS -84.0 ps, TNS -181.2 ps; hold WNS -42.8 ps, TNS -1052.6 ps

Hold at the global route is left to the ECO stage, as before. Detailed
routing (10 threads) did not converge, and was stopped after 31 iterations
and 66 minutes:

.. code-block:: text

   violations by iteration: 13865 1142 753 209 116 102 92 84 73 73 72 72 49 49 43 43
                            41 137 82 64 60 60 43 43 43 91 58 56 54 54 54

Every violation in the reports of iterations 15 and 20 lies on M5 or M6 at an
end of one of the center channel's VDD straps (y 110.06 to 110.25 and 120.76
to 120.86 um), between VDD and a lane port net (metal spacing, shorts and
end-of-line keep-outs). The top's M5 straps stop 0.096 um short of each
partition edge, and lane pins on M5 lie beside them (``u_lane1`` pin
``hits_dropped[13]`` at x 152.640 to 152.664 um, the strap at 152.712 to
152.832 um), so such a pin leaves through that gap. The denser M8 mesh puts a
VDD strap across each of those strap ends at the north edge, and pdngen drew
an M5-to-M8 stack there (``VIA56`` at y 120.634 to 120.844 um, with its M6
pad), which fills the gap. The third grid's M8 pairs, every 11.0 um, put
their only pair in the center channel at its middle, far from the strap ends,
and its top route was clean.

Commit fe2d752 adds ``flow/scripts/top_pdn_trim.tcl`` after pdngen: each M5
strap end within 0.2 um of a partition's top or bottom edge is cut back by
0.3 um, and every via and pad of its supply on the removed part goes with
it. On the top's floorplan database of this run it cut 37 straps and removed
185 vias and pads, and OpenROAD's ``check_power_grid`` then found every
shape of VDD and of VSS connected.

Rebuild with both fixes
-----------------------

A clean checkout of 3b9956e (the pairing partition's ``SLEW_MARGIN`` and the
top's strap trim, with records only after them) was built on a new machine
with ``make -j3 lane-views pairing-views top-synth`` and then ``make
top-final``. The lane's RTL and flow are those of 4af672b, so its sign-off run
of 4af672b above stands for it.

The pairing partition started at 52% (``Design area 7878 um^2 52%
utilization``) at the width of 74.682 um, and its full sign-off run passed:

.. code-block:: text

   SIGNOFF PASS scp_pairing: 26 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, goals, faults, record
   setup/func/SS   +33.6 ps  chain_valid[0] to u_intake.write_pointer[0]$_SDFF_PN0_/D
   hold/func/FF     +9.3 ps  u_schedule.mate0_read_address[7]$_DFF_P_/QN to u_mem_m0.u_macro/addr_in[7]
   slew/func/SS     0 pins over; worst output605/A 0.2809 ns (at most 0.32)
   drop/VDD 0.359%, drop/VSS 0.389% (at most 1)
   placed cells 40,404, cell area 5,597 um2, 56.4% of the core; power 38.9 mW

The top's detailed route with the trimmed straps converged in 23 minutes at
10 threads, and the top's ``levels`` item no longer has an open partition
behind it:

.. code-block:: text

   violations by iteration: 9207 704 414 30 2 2 ... 0
   route   slow: setup WNS -563.3 ps, TNS -1354.7 ps; hold WNS +12.8 ps
           fast: setup WNS -280.7 ps; hold WNS -10.3 ps, TNS -17.2 ps
           slow: taps 141.5 to 153.2 ps, spread 11.7 ps; insertion delay 360.1 ps,
                 353.3 ps through the clock gate; register skew across the levels 62.6 ps

The setup misses are chain-bus nets from a lane to the pairing partition that
no repair buffered. ``u_lane2/chain_data[122]`` at (53.0, 110.0) um drives
``u_pairing/chain_data[378]`` at (222.5, 123.4) um directly, with 154 fF of
wire, 852 ps of transition at the lane's pin and 1,127 ps of wire delay. The
partitions' Liberty views carry no transition limit, and the top's global
route repairs with the library's own limits, so such a net is left as it is
until the ECO stage sets 320 ps on the design.

Top ECO stage
-------------

The stage's first round on this route moved 33 registers to nearer leaves of
their clock, which left the leaf ``clknet_2_0__leaf_clock_gated_south``
without sinks, and its detailed route stopped:

.. code-block:: text

   [ERROR DRT-0222] Pin clkbuf_2_0__f_clock_gated_south/Y is not visited by any guide

Commit 05c1dc9 removes such a buffer with its net and routes its input net
again (``[INFO FLW-0973] clkbuf_2_0__f_clock_gated_south: removed with
clknet_2_0__leaf_clock_gated_south, which has no sinks left``). The round then
stopped in its legalization, since the slew repair, with 320 ps set on the
design, put 701 buffers on 558 nets, and one wire buffer lay farther from a
row than the legalizer's default reach:

.. code-block:: text

   [INFO DPL-0035]  wire5111
   [ERROR DPL-0036] Detailed placement failed.

Commit 405b559 gives the ECO stage's legalization the same reach as the top's global
route (``-max_displacement {1000 400}``). The first round then routed clean:

.. code-block:: text

   first_round  slow: setup WNS -79.0 ps, TNS -169.0 ps; hold WNS +29.8 ps
                fast: setup WNS +171.1 ps; hold WNS +8.5 ps
   violations by iteration: 9299 ... 677 92 3 0

The second round routes again the 180 nets that reached more than 40 um
beyond their pins. Its detailed route stopped once on a pin without an access
point (DRT-1231, ``u_hit_buffer.entry[1][336]$_DFFE_PP_/SE``), routed that net
again, and then stayed at 3,057 violations from its fifth to its 64th
iteration, all in the center channel (y 113 to 121 um): 1,704 shorts, 648
end-of-line keep-outs, 417 cut spacings, 146 metal spacings, 101 end-of-line
spacings and 41 cut shorts between signal nets. The 701 buffers of the first
round lie in that channel beside the chain buses. The round was stopped, so
the top handed off is the first round's database (clean), with the flow's
final report, GDS and views written from it.

.. code-block:: text

   6_final  slow: setup WNS -33.7 ps, TNS -98.3 ps; hold WNS +29.8 ps
            fast: setup WNS +171.1 ps; hold WNS +8.5 ps
            slow: taps 143.8 to 154.9 ps, spread 11.2 ps; insertion delay 361.9 ps,
                  351.3 ps through the clock gate; register skew across the levels 67.2 ps

These figures come from the stage report, one corner a session, on the
final report's parasitics. The round's own report, with both corners in one
session, read -79.0 ps on the same database; the difference was not traced.
The sign-off run below judges the database.

Sign-off of the handed-off top
------------------------------

``signoff run -j12 --record`` on the build of 1279803 (the route above and the
ECO stage's first round), beside the lane's own run on the same build:

.. code-block:: text

   SIGNOFF FAIL scp_top (not signed off): 21 passed; failed: ir, drc, lvs, slack,
                clocks, electrical, levels
   fail setup/func/SS: -0.033704 ns, u_lane2/hits_dropped[17] to
        u_registers.s_axi_rdata[17]$_SDFFCE_PN0P_/D; 4 of 5918 endpoints miss
   fail hold/shift/FF: -0.009778 ns, s_axi_araddr[3] to u_registers.read_address[1]$_DFFE_PP_/D
   fail slew/func/SS: 280 pins over; worst u_lane2/cfg_gap[11] 1.097 ns (at most 0.32)
   fail slew/func/TT (clocks): 76.867 ps (at most 60), u_registers.read_address[1]$_DFFE_PP_/CLK
   fail pending/drop/*: nothing fails under the pending row scp_top:ir:drop/*: remove the row
   fail rule/M5.AUX.3: 24859 of 'M5 may not bend' at (6.72, 123.10) ...
   fail shorts: VDD to VSS to _01314_ to _01918_ (the database has no metal on M5
        at 1.188 110.700 um)
   fail scp_lane: no run of its own has judged this GDS

The static drop of the top is now within its share: 1.55% on VDD and 1.68% on
VSS (10.9 mV and 11.8 mV) against 2%, against 7.08% and 7.00% handed off
before, so its pending row is removed. The levels item failed because the
lane's own run on the same build had not finished when the top's run read it;
the lane's run of 4af672b passed on the same sources. For the same reason the
top's recorded power (46.3 mW) leaves the lanes out and is not quoted.

The drc markers lie along the center channel (y 110 to 121 um) and the west
channel (x 0 to 10 um). At the first marker, the top's M5 strap at x 6.8 um
carries 4 x 1 M5-to-M6 via arrays (``VIA56_4_1_78_78`` at (6.972, 121.489) and
(6.780, 124.247) um). These via arrays come with the denser M8 mesh of
06750c4, whose top was measured for drop only. The cause was not traced
further.

Flat timing (``make flat-timing``, with the lane's and the pairing
partition's parasitics from their sign-off runs on the same build):

.. code-block:: text

   session     setup WNS    setup TNS   hold WNS     hold TNS
   func_SS         -29.8        -94.4       25.6          0.0
   func_FF         183.9          0.0       -2.1        -23.1
   shift_SS       4920.8          0.0       25.6          0.0
   shift_FF       4936.1          0.0       -2.1        -23.1
   CHECK tap_spread PASS 12.0 ps (func_SS), 12.8 ps (func_FF) (at most 20)
   CHECK insertion_delay PASS clk 367.8 ps (func_SS, at most 595), axi_clk 351.3 ps (func_SS, at most 714)
   CHECK register_skew PASS clk 89.1 ps (func_SS), axi_clk 63.4 ps (func_FF) (at most 100)

Across the partition boundaries at SS, setup is +36.7 ps from the distributor
to a lane, +46.0 ps from a lane to the pairing partition and +95.2 ps back,
and -29.8 ps from a lane's status outputs to the AXI read data. ``make
check-layout`` passes every item (utilization 54.1% and 52.0% at the start,
channels at most 11.66 um, SLVT 6.0% of 149,383 cells, hold buffers 6.89% of
cell area). ``make scan-shift`` first failed on the top, since the plan
still gave the pairing chains 2,621 flip-flops; with the plan corrected
(109afd4), all twelve chains shifted. ``make reset-xprop XPROP_VIEWS="rtl
netlist final"`` passed on every view. ``make check-ir`` was not run, since
it reads the lane's sign-off report of the same build.
