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
