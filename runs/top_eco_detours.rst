Detoured nets after the top's ECO route
=======================================

The top of eadc235 (route of a558711 after that commit's ECO stage) left
236 pins over the library's 320 ps transition at SS in its full sign-off
run, on 144 nets. This record finds why its repair missed them and adds two
rounds to the ECO stage.

Cause
-----

Of the 144 nets, 142 have wires that reach more than 40 um beyond the box of
their pins. A net of the broadcast hit bus, whose three pins lie in the
center channel, went down over lane 2 to the south edge and back:

.. code-block:: text

   lane_hit_data[70]: pins x 77.3 to 130.8, y 110.0 to 121.0 (64.5 um)
   wires x 77.3 to 130.9, y 11.7 to 121.0: 343.6 um, 185.9 um of it on M7
   slew at u_lane0/hit_data[70] 0.645 ns

The wires of all signal nets came to 270,672 um against 191,979 um of pin
boxes, and 214 nets carried 42,088 um of that excess. The guides of the
routed top (before the ECO stage) kept the same net inside the channel. The
ECO stage's global route routes its 1,747 new and stripped nets among the
wires that it keeps, and it needed 28 of its 30 extra rounds to clear the
overflow at the lanes' pin edges:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:25 usage:26 overflow:1
           bbox = (147.0600, 120.2700) - (147.6300, 120.8400) on Layer -

A repair on the extracted wires alone does not help, since the repair sizes
its buffering by the pins' Steiner tree and so sees these nets as short. In
a probe on the handed-off database, ``repair_design`` found 170 nets over
the limit, inserted 21 buffers and resized 8 cells, and 211 pins stayed
over. Routed again on their own in that database, the 214 nets needed
29,994 um in the global route against 59,303 um routed.

Fix
---

The ECO stage now has three rounds, each a session of its own that starts
from the database, constraints and parasitics of the one before:

1. ``top_eco_repair.tcl``, as before: registers moved to their nearest leaf,
   sub-trees padded, slew, setup and hold repaired, the changed nets routed.
2. ``top_eco_slew.tcl``: every signal net whose wires reach more than 40 um
   beyond its pins loses its wires and is routed again, the top is
   extracted, and slew, setup and hold are repaired on those wires.
3. ``top_eco_detours.tcl``: the nets still detoured after the second
   round's routes are routed once more, with nothing else changed.

The steps shared by the rounds are in ``top_eco.tcl``. After the runs below,
the rounds' opening and closing steps were moved into procedures there
(commit eb8ab76), with the same commands in the same order. Only the
opening was run again, on the second round's database (the same 65 detoured
nets and the same slack); the stage was not run again in full with them.

Run
---

The rounds ran on the handed-off database of eadc235 (route of a558711, the
first round at 4 threads), the second and third at 6 threads each:

.. code-block:: text

   [INFO FLW-0969] 222 nets reach more than 40 um beyond their pins
   [INFO GRT-0018] Total wirelength: 32093 um
   violations by iteration: 4186 458 265 32 9 9 0
   [INFO RSZ-0038] Inserted 6 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   [INFO FLW-0987] 45 cells new or resized, 47 nets routed again
   violations by iteration: 909 98 80 19 19 0

A first version of the third round, with the second round's margin of
40 um, routed 21 nets again (6,991 um of wire before, 3,225 um after) and
left 9 pins over the limit. The worst, at 486 ps, were the lane 0 and lane 2
pins of ``cfg_orientation[1]``, whose net reached 32.5 um beyond its pins
(251 um of wire for 94 um of pin box, 94 um on M7). The third round in the
flow uses 30 um:

.. code-block:: text

   [INFO FLW-0969] 65 nets reach more than 30 um beyond their pins
   [INFO GRT-0018] Total wirelength: 9779 um
   violations by iteration: 2116 345 271 32 10 10 0

Slack after the first and the last round is from the flow's final report,
one corner a session; in between it is from the round's own session, with
both corners loaded (that session put the first round's setup at -7.7 ps).
Pins over 320 ps are from the rounds' sessions, the first from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - first round (eadc235)
     - after the reroute of the second
     - after the second
     - after the third
   * - pins over 320 ps
     - 236 (sign-off, SS)
     - 47
     - 31
     - 7
   * - worst transition
     - 677 ps
     - 658 ps
     - 659 ps
     - 397 ps
   * - setup WNS at SS
     - +19.0 ps
     - +13.3 ps
     - +20.8 ps
     - +20.6 ps
   * - hold WNS at SS / FF
     - +16.5 / +3.5 ps
     - +15.9 / +3.4 ps
     - +22.0 / +10.1 ps
     - +22.4 / +9.9 ps
   * - signal wire length
     - 270,672 um
     -
     - 239,979 um
     - 235,078 um

The pins still over the limit are lane inputs of the broadcast settings
``cfg_insert_max[11]`` (up to 397 ps) and ``cfg_orientation[0]`` (327 ps),
and one wire buffer's input (324 ps). The repair of the second round does
not reach them, since its estimate of each net follows the pins, and the
routes of these nets stay long within the 30 um margin.

Sign-off
--------

``signoff run signoff/scp_top.toml --record`` on the handed-off top (10 jobs,
42 minutes, drc 2,476 s):

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_lane0/cfg_insert_max[11] 0.3966 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst u_lane0/cfg_insert_max[11] 0.3349 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 42 s
   PASS  drc          3 of 3 items passed, 2476 s
   SIGNOFF OPEN scp_top (not signed off): 26 passed; open: ir, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - top of eadc235
     - top of cd1601f
   * - pins over 320 ps at SS / TT / FF
     - 236 / 141 / 102
     - 7 / 2 / 0
   * - setup WNS at SS
     - +19.0 ps
     - +20.6 ps
   * - hold WNS at SS / FF
     - +16.5 / +3.5 ps
     - +22.4 / +9.8 ps
   * - signal wire length
     - 270,672 um
     - 235,078 um
   * - cell area
     - 1,848.5 um2
     - 1,851.7 um2
   * - flat setup, SS: distributor to lane, lane to pairing, pairing to lane
     - +43.4, +167.4, +160.3 ps
     - +61.1, +260.2, +234.0 ps
   * - flat hold at FF
     - +2.3 ps
     - +2.3 ps
   * - register skew, flat, SS
     - 64.4 ps
     - 64.9 ps

Flat timing (``make flat-timing``) passes: setup +20.6 ps at SS and
+147.4 ps at FF, hold +22.4 ps at SS and +2.3 ps at FF, tap spread 10.4 ps at
SS and 11.2 ps at FF, insertion delay 342.0 ps (324.7 ps through the gate).
``make check-layout`` passes (top hold buffers 4.64% of its cell area, SLVT
5.8% of 139,193 cells). The static drop is unchanged (7.08% on VDD and 7.00%
on VSS at the top, 7.50% and 7.41% across the levels), since the grid and the
partitions' currents are. ``make scan-shift SCAN_RUNS=top`` (all twelve
chains) and the four-state reset simulation on the final netlists pass, and
the top's views were written again, one corner a session. Electrical, ir and
levels stay open on their pending rows.
