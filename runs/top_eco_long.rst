Long nets after the top's ECO rounds
====================================

The top of cd1601f (route of a558711 after that commit's ECO stage in three
rounds) left 7 pins over the library's 320 ps transition at SS in its full
sign-off run, on three nets. This record finds why the third round missed
them and adds a fourth round to the ECO stage.

Cause
-----

The worst net, ``cfg_insert_max[11]``, runs from an ``INVx4`` in the center
channel at x = 150 um to the four lane pins at x = 71.7 and 174.9 um. Its
wires went down over lane 3 to the south channel, west on M4 along the die's
edge, and up over lane 2:

.. code-block:: text

   cfg_insert_max[11]: 391.0 um of wire for a 114.4 um pin box
   M7 at x = 149.3 um, y = 53.1 to 11.7 um     down over lane 3
   M4 at y = 11.7 um, x = 148.8 to 71.9 um     west along the south channel
   M7 at x = 71.8 um, y = 11.7 to 59.3 um      up over lane 2
   slew at u_lane0/cfg_insert_max[11] 0.3966 ns

The third round selects a net by the box of its wires against the box of
its pins. This net was among its 65 (449 um of wire before that round), and
the global router sent it round once more: with the other wires kept, the
65 nets left overflow in the center channel, and the router's extra
congestion rounds cleared it by detours. ``cfg_orientation[0]`` even grew
from 202 to 345 um in that round. The wire buffer input ``net5018`` (181 um
for an 87 um pin box) stayed within the 30 um margin and was not routed
again. These figures were read from the second and third rounds' databases
in sessions of their own.

Sizing the driver does not help enough. In a probe on the handed-off
database, with its extracted wires kept, an ``INVx11`` in place of the
``INVx4`` still left 302 ps at the far lane pin, because the wire's own
resistance and capacitance set most of the transition.

Fix
---

A fourth round, ``top_eco_long.tcl``, picks every signal net whose wires
are longer than 1.5 times its pin box plus 30 um, and routes those nets
again with no extra congestion rounds (``-congestion_iterations 0
-allow_congestion``, in ``ECO_LONG_GLOBAL_ROUTE_ARGS``). Each net then keeps
the global router's first route, and the detailed router clears the
overflow on the tracks. A probe with twice the pin box plus 30 um chose 7
nets, and the wire buffer input stayed at 325 ps, so the round uses 1.5
times. The round starts from the third round's database, constraints and
parasitics (``6_3_detours.*``). The nets' selection shares its steps with
the second and third rounds' in ``top_eco.tcl``. After the run below those
steps were moved into two procedures, and on the third round's database the
old and the new code chose the same nets (13 detoured at 30 um, 29 long).

Run
---

The round ran at 6 threads on the third round's database of the handed-off
top:

.. code-block:: text

   [INFO FLW-0966] 29 nets are longer than 1.5 times their pin box plus 30 um
   [INFO GRT-0018] Total wirelength: 3020 um
   M6   658794   1461   0.22%   2 / 0 / 313
   violations by iteration: 1570 393 286 136 99 47 33 25 25 8 0
   [INFO FLW-0965] cfg_insert_max\[11\]: 158.6 um of wire
   [INFO FLW-0965] net5018: 104.4 um of wire

The 29 nets took 3,045 um of wire against 5,437 um before, and every signal
net together 232,786 um against 235,078 um. The round's session, with both
corners loaded, reports no pin over the limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the third round
     - after the fourth
   * - pins over 320 ps (round's session)
     - 7
     - 0
   * - setup WNS at SS (flow's final report)
     - +20.6 ps
     - +20.0 ps
   * - hold WNS at SS / FF (flow's final report)
     - +22.4 / +9.9 ps
     - +22.1 / +9.7 ps
   * - signal wire length
     - 235,078 um
     - 232,786 um

Sign-off
--------

``signoff run signoff/scp_top.toml --record`` on the handed-off top (10 jobs,
36 minutes, drc 2,174 s), with the electrical row taken off the pending list
(a first start with the row still there reported it as stale):

.. code-block:: text

   pass slew/func/SS 0 pins over; worst u_lane2/cfg_orientation[0] 0.2975 ns (at most 0.32)
   pass slew/func/TT 0 pins over; worst load_slew4739/A 0.2765 ns (at most 0.32)
   pass slew/func/FF 0 pins over; worst _13525_/A 0.2789 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 33 s
   PASS  drc          3 of 3 items passed, 2174 s
   SIGNOFF OPEN scp_top (not signed off): 27 passed; open: ir, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - top of cd1601f
     - top of 15bd1bb
   * - pins over 320 ps at SS / TT / FF
     - 7 / 2 / 0
     - 0 / 0 / 0
   * - worst transition at SS
     - 397 ps
     - 298 ps
   * - setup WNS at SS
     - +20.6 ps
     - +20.0 ps
   * - hold WNS at SS / FF
     - +22.4 / +9.8 ps
     - +22.1 / +9.8 ps
   * - signal wire length
     - 235,078 um
     - 232,787 um
   * - cell area
     - 1,851.7 um2
     - 1,851.7 um2
   * - flat setup, SS: distributor to lane, lane to pairing, pairing to lane
     - +61.1, +260.2, +234.0 ps
     - +91.8, +282.7, +233.7 ps
   * - flat hold at FF
     - +2.3 ps
     - +2.4 ps
   * - register skew, flat, SS
     - 64.9 ps
     - 65.0 ps

Flat timing (``make flat-timing``) passes: setup +20.0 ps at SS and
+147.3 ps at FF, hold +22.1 ps at SS and +2.4 ps at FF, tap spread 10.5 ps at
SS and 11.3 ps at FF, insertion delay 342.1 ps (324.7 ps through the gate).
``make check-layout`` passes (top hold buffers 4.64% of its cell area, SLVT
5.8% of 139,193 cells). The static drop is unchanged (7.08% on VDD and 7.00%
on VSS at the top, 7.50% and 7.41% across the levels). ``make scan-shift
SCAN_RUNS=top`` (all twelve chains) and the four-state reset simulation on
the final netlists pass, and the top's views were written again, one corner
a session. Ir and levels stay open on their pending rows.

The scan shift and the reset simulation, first started side by side, both
failed before simulating: each built the simulation cell models and removed
the other's temporary file. The models are now written under names of the
building process and renamed at the end (commit b7c94c8), and the two
simulations above ran one after the other.
