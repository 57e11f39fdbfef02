Transition limit at the partitions' pins
========================================

The flat miss of ``runs/top_global_route.rst`` (-424.3 ps from a lane's chain
bus into the pairing partition) came from top nets that reach the
partitions' pins with transitions of up to 2 ns. The partitions' Liberty
views carry no transition limit on their pins, so neither the top's repair
nor its sign-off saw these nets. This run set a limit on the design and
took the top through the flow again, and through its ECO stage.

Cause
-----

A probe on the global route of commit 1b52a12, with ``set_max_transition
320 [current_design]`` added, listed 1,022 partition pins over the limit
(worst ``u_pairing/chain_data[377]`` at 1,962 ps, lane ``hit_data`` pins at
1.3 to 1.7 ns). The full sign-off run below, with the same limit in the
sign-off constraints, reads 1,045 pins over at SS.

Fix
---

* ``constraints/scp_top_flow.sdc``: ``set_max_transition 150`` on the
  design. The partitions were closed with their inputs driven by a BUFx4, so
  the flow's limit is under half of the library's.
* ``constraints/scp_top_func.sdc`` and ``scp_top_shift.sdc``: the library's
  320 ps on the design, so that sign-off checks the partitions' pins too.
* Setup repair after the slew repair at global route, and before the hold
  repair in the ECO stage.
* Placement: ``repair_design`` upsized ``_15977_`` to AND5x2 (1.08 um) in the
  1.08 um rows east of the pairing partition, next to a tap cell, and
  detailed placement failed (DPL-0036). The top's legalization reach now
  covers the die (``DETAIL_PLACEMENT_ARGS``).

Full flow of the top
--------------------

Commit 943cb6a, from the floorplan. Placement repair found 114 slew
violations and inserted 216 buffers. Global route (thirty rounds, 21
minutes):

.. code-block:: text

   Total          3907733        723111           18.50%             1 /  0 /  3
   [INFO GRT-0018] Total wirelength: 465026 um
   global_route slow: setup WNS -434.5 ps, TNS -28528.8 ps; hold WNS -29.1 ps, TNS -353.0 ps
   [INFO RSZ-0034] Found 1170 slew violations.
   [INFO RSZ-0038] Inserted 3466 buffers in 1169 nets.
   final |  ...  |    9.040 | ...   (setup repair, on the routes before legalization)
   average displacement        4.1 u
   max displacement          107.8 u
   Total          3923926        674324           17.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 502937 um
   repaired slow: setup WNS -325.1 ps, TNS -18761.3 ps; hold WNS -29.1 ps, TNS -353.0 ps

The repair placed its buffers along the routes, many of them over a lane,
and legalization moved them up to 108 um into the channels, so the
repeated nets zigzag. The worst path after it is lane 2's
``chain_data[123]`` to the pairing partition: its buffers sit at (51.6,
119.1), (9.0, 174.7), (4.5, 219.2), (98.8, 118.3), (6.7, 219.5), (216.4,
210.9) and (178.4, 119.1) um. The route goes twice to the north-west corner
of the die for a pin 170 um east of the driver, with 226 and 291 ps on two
of its wires. Detailed routing (10 threads) did not converge:

.. code-block:: text

   violations by iteration: 53950 34906 29808 29306

It was stopped after four iterations and 70 minutes. Not used further.

The cause under both runs is the center channel's capacity. 732 of the
placed top's nets cross the line x = 165 um, and the channel holds about
540 horizontal tracks (``doc/design_review.rst``, row S3). The rest goes
over the lanes and round the lane block.

ECO stage on the routed top of 1b52a12
--------------------------------------

The ECO stage of commit 8ce4fe5 on the routed top of commit 1b52a12 (the
database of ``runs/top_global_route.rst`` before its ECO stage), 5 threads:

.. code-block:: text

   [INFO RSZ-0034] Found 1308 slew violations.
   [INFO RSZ-0038] Inserted 2510 buffers in 1304 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 451 hold buffers.
   [INFO FLW-0987] 3315 cells new or resized, 2027 nets routed again
   Total          3761113        682550           18.15%             2 /  0 / 24
   [INFO GRT-0018] Total wirelength: 430243 um

Detailed routing in the ECO stage ended clean after 6 iterations (20,752,
2,204, 1,434, then 10, 2 and 0 violations; 35 minutes). The top's own report
(one corner a session) gave setup -277.2 ps at SS and hold +19.7 ps at SS,
tap spread 10.2 ps and register skew across the levels 59.5 ps. Sign-off
(``signoff run signoff/scp_top.toml``, stopped after the timing checks) and
flat timing (``make flat-timing``) against the earlier ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage of 1b52a12
     - ECO stage with the 150 ps limit
   * - setup at SS, sign-off
     - -148.0 ps, 23 endpoints
     - -277.2 ps, 247 endpoints
   * - hold at FF, sign-off
     - -5.9 ps, 2 endpoints
     - -6.8 ps, 4 endpoints (``pair_ready``)
   * - pins over 320 ps at SS
     - 1,045 (worst 2,092 ps at ``u_pairing/chain_data[377]``)
     - 1,560 (worst 1,232 ps at ``u_lane2/hit_data[76]``)
   * - capacitance
     - passes
     - 2 wire buffers over 92.16 fF
   * - flat setup at SS
     - -424.3 ps (lane to pairing)
     - -290.5 ps (distributor to lane); lane to pairing -232.8 ps
   * - flat setup at FF
     - -60.9 ps
     - +79.2 ps
   * - flat hold at FF
     - -21.2 ps
     - -23.1 ps

The limit shortens the worst chain-bus path, but the ECO stage's
repeaters meet the same detours: their nets are routed again round the
lane block, and more pins end over the limit than before. The
design-wide limit was taken out of the flow's constraints again (commit
a217257), and the top is built as in commit 1b52a12 with the ECO stage's
other changes (setup repair, supplies of the held cells). The sign-off
constraints keep the library's limit, so the partitions' pins stay in the
slew check.

Full sign-off run of the earlier top
------------------------------------

The first full ``signoff run signoff/scp_top.toml`` ran on the top of
commit 1b52a12 after its earlier ECO stage, with the sign-off constraints
of commit 943cb6a, in 1 h 51 min at 4 jobs. SIGNOFF FAIL: 21 checks pass
(among them lvs, equiv, routing, bench, coverage, mutants, gatesim, rtl,
crossings, power, sdc, constrained, exceptions, macros, corners and
parasitics). What failed and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Fix
   * - grid, ir
     - 72 supply pins on no net: the H-tree's cells and pads, which are held
       against repair and which ``global_connect`` passes over; ``ir`` cannot
       count their current
     - the ECO stage frees them for ``global_connect`` (commit 8ce4fe5)
   * - drc
     - 317 of M6.W.2 (M6 at most 0.64 um high): the M6 pads of the via
       stacks from M5 to M8, 0.054 by 1.146 um under each 1.2 um M8 strap
     - four rows of cuts in each stack; the probe floorplan gives pads of
       0.046 by 0.288 um (commit 8ce4fe5), not yet routed or checked
   * - structure
     - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant, 22 register-port
       inputs unread
     - listed with their reasons (interface, Registers); ``--only
       structure`` passes
   * - levels
     - no full run of the pairing partition on its GDS
     - full run of the pairing partition
   * - record
     - no row for the top in ``runs/signoff.csv``
     - open: a full run with ``--record`` on the top that is handed off
   * - slack, clocks, electrical
     - as in ``signoff/pending``, and 1,045 partition pins over 320 ps
     - this run

ECO stage on the routed top of 1b52a12, without the limit
---------------------------------------------------------

The ECO stage of commit a217257 (setup repair and the supplies of held
cells, no design-wide limit) at 8 threads: 505 cells new or resized, 500
nets routed again, clean after 8 iterations (3,286 violations at the
first). The top's own report gave setup -110.7 ps and hold +18.4 ps at SS,
and hold -0.9 ps at FF. The full sign-off run on it was stopped after lvs,
which found one net open:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 12542 loaded nets have no or partial parasitics (unrouted or open?): _06734_
   FAIL  lvs          6 of 7 items passed
           fail opens: 1 of 12566 nets open: _06734_ (_10668_/A1 on M1 at 147.447 118.922 um does not reach _10660_/A2)

Flat timing refused the same parasitics (``1 drivers have incomplete
parasitics``). The detailed router reported no violation for this net. The
ECO stage now extracts the routed top, reads the nets whose parasitics reach
only some of their pins from ``report_parasitic_annotation``, and routes
them again, up to three times, and stops with an error if any stays open.
Run again at 8 threads (commit d4f5905), the stage reproduced the same 505
cells and the same route, found ``_06734_`` open and routed it again
(``FLW-0998``), clean after 2 iterations.

Sign-off on it (``--only parasitics,slack,clocks,electrical,lvs,grid``):
parasitics and grid pass, setup -110.7 ps at SS on 12 endpoints, hold
-0.9 ps at FF on one scan link, 1,050 pins over 320 ps, and lvs finds no
open but two shapes of the database missing from the GDS:

.. code-block:: text

   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 112.977 um, on M2 at 74.676 119.457 um

The same item passed on the stage of commit a217257, so these came with the
second detailed route. Their cause has not been looked into. Flat timing:
setup -423.2 ps at SS (the chain bus of lane 2) and -60.1 ps at FF, hold
-15.2 ps at FF (``pair_ready``), tap spread 10.7 and 11.5 ps, insertion
delay 344.8 ps, register skew 73.0 ps. Not run on this top: the full
sign-off run with ``--record``, drc, the top's views, check-layout, the scan
shift and reset simulations.

``signoff run --only ir`` on this top, with the grid of the earlier
commits (15 rows of cuts in each M5-to-M8 stack):

.. code-block:: text

   fail drop/VDD: 11.494 % (at most 2), 80.5 mV at u_lane0 (59.136, 170.611)
   fail drop/VSS: 11.707 % (at most 2), 81.9 mV at u_lane3 (162.192, 60.34)

``make check-ir`` adds the partitions' drops: 11.91% on VDD and 12.12% on
VSS against 3%. The drop has not been analysed yet. The grid of commit
8ce4fe5 has fewer cuts in each stack and will not lower it.
