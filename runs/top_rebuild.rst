Top rebuilt with the new grid
=============================

The top was built again from its floorplan with the scripts of commit
a558711: the grid of ``runs/top_power_grid.rst`` and the ECO stage's reroute
of wires that end on a short stub. The partitions are those of the earlier
pass. The chain ran at 10 threads: ``make steps`` for floorplan, placement
and tree, ``top_htree_route.tcl``, ``top_global_route.tcl``, the flow's
detailed route and finish, and the ECO stage.

Route
-----

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 345067 um
   global_route slow: setup WNS -231.3 ps, TNS -18749.0 ps; hold WNS -8.8 ps, TNS -53.7 ps
   [INFO RSZ-0038] Inserted 144 buffers in 120 nets.
   max displacement           74.2 u
   [INFO GRT-0018] Total wirelength: 336929 um
   repaired slow: setup WNS -93.7 ps, TNS -477.1 ps; hold WNS -8.8 ps, TNS -53.1 ps

Global route needed no more overflow rounds than before and ended with 6%
less wire than the route of commit 1b52a12 (358,098 um). Detailed routing
(37.6 minutes) ended clean:

.. code-block:: text

   violations by iteration: 11533 1430 971 159 51 18 16 16 0

ECO stage
---------

.. code-block:: text

   routed slow: setup WNS -25.4 ps, TNS -25.4 ps; hold WNS 12.8 ps, TNS 0.0 ps
   routed fast: setup WNS 115.6 ps, TNS 0.0 ps; hold WNS -6.4 ps, TNS -58.5 ps
   [INFO FLW-0987] 384 cells new or resized, 404 nets routed again
   [INFO FLW-0976] routing again net _01471_, which ends on a short stub
   ... (five nets, then two, then none)
   repaired slow: setup WNS -1.7 ps, TNS -3.3 ps; hold WNS -3.2 ps, TNS -6.4 ps
   repaired fast: setup WNS 156.3 ps, TNS 0.0 ps; hold WNS -14.3 ps, TNS -109.6 ps

The stub test found five nets after the stage's route, routed them again,
found two of them again and then none; sign-off ``lvs`` passes.

The top's own report gives a tap spread of 11.7 ps at SS and 13.0 ps at FF
and register skew across the levels of 101.6 ps at SS. Two hit-buffer
flip-flops (``u_hit_buffer.entry[1][495]`` and ``[558]``) were placed at
(217.9, 96.5) um, in the gap between lane 3 and the pairing partition, 100 um
from the other sinks of their leaf buffer ``clkbuf_leaf_44``. Their clock
arrives at 398.5 ps against a mean of 321 ps, with 220 ps of transition.
They set the register skew, the clock slew miss and the hold miss at FF on
the scan link into ``[558]``.

Sign-off
--------

``signoff run --only parasitics,slack,clocks,electrical,lvs``, against the
top of d4f5905:

.. list-table::
   :header-rows: 1

   * - Figure
     - top of d4f5905
     - top of a558711
   * - setup at SS
     - -110.7 ps, 12 endpoints
     - -1.7 ps, 3 endpoints
   * - hold
     - -0.9 ps at FF, 1 endpoint
     - -14.3 ps at FF, 17 endpoints; -2.6 ps at TT, 2
   * - pins over 320 ps at SS
     - 1,050, worst 2.09 ns
     - 1,045, worst 1.41 ns
   * - clock pins over 60 ps
     - 1 (63.2 ps)
     - 3 (219.9 ps)
   * - lvs
     - 2 M2 shapes missing from the GDS
     - passes

Flat timing (``make flat-timing``) reads setup -134.8 ps at SS (lane 2's
chain bus into the pairing partition, against -423.2 ps), -65.5 ps from the
distributor to lane 1 and -55.2 ps from the pairing partition's
``chain_ready`` to lane 0, and hold -14.3 ps at FF. Tap spread (10.8 ps) and
insertion delay (398.5 ps) pass, and register skew fails at 122.6 ps, on the
two flip-flops above.

Lane pins grouped by bus
------------------------

A trial on a branch placed the lane's hit and settings pins in the west half
of its channel edge and its chain pins in the east half
(``set_io_pin_constraint`` in ``lane_pins.tcl``). The lane routed with setup
+16.1 ps and hold +13.8 ps, and its full ``signoff run`` gave SIGNOFF PASS
(27 checks). Placed top nets whose pins span a line across the lane block:

.. list-table::
   :header-rows: 1

   * - Line
     - pins anywhere on the edge
     - pins grouped
   * - x = 110 um (between the lane columns)
     - 768
     - 698
   * - x = 165 um (east lane column)
     - 827
     - 549
   * - x = 200 um (east part of the east column)
     - 622
     - 679

The east lanes' chain pins came out at x = 166 to 182 um, so all four chain
buses then crossed the east part of the column. The top built on these lanes
(6 threads) read at its ECO stage:

.. code-block:: text

   routed slow: setup WNS -206.5 ps, TNS -1194.7 ps; hold WNS -4.8 ps, TNS -7.9 ps
   repaired slow: setup WNS -77.3 ps, TNS -228.3 ps; hold WNS 32.8 ps, TNS 0.0 ps
   repaired fast: setup WNS 84.8 ps, TNS 0.0 ps; hold WNS 5.5 ps, TNS 0.0 ps

against -1.7 ps for the top on the committed lanes, so the change was not
taken. Its stage still had the patch fault below, and it had no sign-off run.

Full sign-off run and the lost patch wires
------------------------------------------

``signoff run signoff/scp_top.toml --record`` on the top above (4 jobs,
1 h 55 min) gave SIGNOFF FAIL with 22 checks passing, among them lvs, grid,
structure, equiv, crossings, bench, coverage, mutants, gatesim and power.
Routing and drc failed:

.. code-block:: text

   fail rules/Min_Area/M2: 7735 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 1263 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/V1.M2.EN.2: 9129 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 1076 of 'Min. corner-to-corner spacing between two M3 : 20nm'

M6.W.2 is gone with the new grid. The open-net check of commit d4f5905
extracts parasitics after the stage's last route and before the database is
written, and extraction drops the router's patch wires, so the database and
its GDS lost them. Static drop read 7.08% on VDD and 7.00% on VSS (7.26% in
the probe).

ECO stage of cc44bd2
--------------------

The stage now writes the database before each check, so the one written
last is the one checked clean, and it gives the two far flip-flops a buffer
of their own (``split_far_leaves``, 40 um). Run on a copy of the same routed
top (4 threads), with three routes of the stub nets (five, two, none):

.. code-block:: text

   [INFO FLW-0977] clknet_leaf_44_clock_registers_center: 2 registers beyond 40.0 um, buffered at (217.6, 96.7)
   repaired slow: setup WNS 16.0 ps, TNS 0.0 ps; hold WNS -3.7 ps, TNS -7.7 ps
   repaired fast: setup WNS 141.7 ps, TNS 0.0 ps; hold WNS -23.0 ps, TNS -40.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage of a558711
     - ECO stage of cc44bd2
   * - setup at SS, sign-off
     - -1.7 ps, 3 endpoints
     - passes
   * - hold at FF, sign-off
     - -14.3 ps, 17 endpoints
     - -23.0 ps, 11 endpoints
   * - clock pins over 60 ps at TT
     - 3, worst 219.9 ps
     - 12, worst 77.0 ps
   * - pins over 320 ps at SS
     - 1,045
     - 1,028
   * - sign-off routing
     - 9,787 min-area and 2,198 corner-spacing faults
     - passes
   * - lvs, grid, parasitics
     - pass
     - pass
   * - static drop, VDD / VSS
     - 7.08% / 7.00%
     - 7.08% / 7.00%
   * - flat setup at SS
     - -134.8 ps
     - -138.8 ps
   * - register skew, flat
     - 122.6 ps
     - 145.9 ps

The far flip-flops' clock now arrives at 422.0 ps at SS, later than before,
since the long wire now drives the new buffer, so register skew and the hold
misses at FF grew. The right fix is the flip-flops' placement. This top is
handed off for its clean routing.

Full sign-off run of the handed-off top
---------------------------------------

``signoff run signoff/scp_top.toml --record`` on this top (4 jobs, 1 h 52 min,
drc 6,750 s) gave SIGNOFF FAIL with 23 checks passing. Drc is clean: its
only failing item was the pending row of the earlier top, which the check
asks to remove, so the row was taken out:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6750 s
           fail pending/rule/*: nothing fails under the pending row scp_top:drc:rule/*: remove the row
           note: 64482 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL scp_top (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, levels

Routing, lvs, grid, equiv, structure, crossings, bench, coverage, mutants
and gatesim pass; ir, slack, clocks, electrical and levels stay open on
their pending rows.
