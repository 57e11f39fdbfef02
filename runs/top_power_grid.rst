Top power grid
==============

The first static drop analysis of the top (``signoff run --only ir`` on the
routed top of d4f5905) read 11.49% on VDD and 11.71% on VSS against the
top's 2.0%. The grid of commit 8ce4fe5, which took the via stacks from
fifteen rows of cuts down to four to clear M6.W.2, had not been analysed.
This record finds the cause and sizes the mesh that the top is now built
with.

Cause
-----

The analysis takes each partition as one load on each supply pin, attached
at the middle of each of the partition's M5 straps. In the run above the
worst nodes are those points, for example:

.. code-block:: text

   u_lane0,VDD,M1,59.1360,170.6110,0.619545
   u_lane2,VDD,M1,59.1360,60.3520,0.646324
   u_pairing,VDD,M1,253.7520,115.4320,0.648174

A lane draws 47 mW, about 67 mA, and its 19 VDD straps of 0.12 um each carry
about 3.5 mA from the nearest M8 strap's via stacks to that point, at
3.9 ohm a micron of strap. In the current map of a probe, lane 2's stacks on
the M8 strap 2.4 um below its middle carry 38.5 mA of its 67 mA, and each
strap's segment between them carries 2.4 to 2.9 mA. The strap segments give
about half of the drop, the stacks and the mesh the rest. The top's own cells
dropped 22 mV (3.1%) in the west channel, 26 um from the nearest bump.

Probes
------

Each probe rebuilt the grid on the placed top (the same floorplan and
placement) and ran OpenROAD's ``analyze_power_grid`` on VDD with the sign-off
run's bump points, layer resistances and instance powers:

.. list-table::
   :header-rows: 1

   * - Grid
     - Lanes
     - Pairing
     - Worst
   * - M8 1.2 um and M9 1.6 um, one of each supply every 20 um, stacks of four rows (commit 8ce4fe5)
     - 66 to 92 mV
     - 67 mV
     - 13.08%
   * - M8 and M9 2.0 um, M8 one of each supply every 10 um, stacks of four rows
     - 46 to 53 mV
     - 55 mV
     - 7.84%
   * - the same with stacks of eight rows
     - 42 to 49 mV
     - 49 mV
     - 7.01%
   * - the same, eight rows over the partitions and four in the channels, one M8 pair centred on the center channel (now in ``flow/scripts/top_pdn.tcl``)
     - 46 to 51 mV
     - 40 mV
     - 7.26%

M8 and M9 allow at most 2.0 um (M8.W.5, M9.W.5). Eight rows of cuts give an
M6 pad of 0.6 um, under the 0.64 um of M6.W.2. The top's own cells drop
9.6 mV (1.4%) with the new mesh. The rest of the figure is the lumped load
of each partition on its straps, which no grid at the top removes: a via
stack exactly on the middle of each strap would still leave the stack and
the mesh, an estimated 3.5% from the same figures. The partitions' own drop (0.42%
lane, 0.28% pairing) comes on top.

Design rules
------------

A probe stream of the grid alone (cells and signal nets removed) was checked
with the kit's deck for V5 and up:

.. list-table::
   :header-rows: 1

   * - Grid
     - Violations
   * - fifteen rows (routed top of d4f5905)
     - M6.W.2 on every stack; V5.M6.AUX.2 and V7.M8.AUX.2 inside the via cells
   * - four rows (commit 8ce4fe5)
     - V5.M6.AUX.2 and V7.M8.AUX.2 inside the via cells
   * - new grid
     - V5.M6.AUX.2 and V7.M8.AUX.2 inside the via cells

The two auxiliary rules flag every via cell that pdngen writes, and sign-off's
``drc`` on the routed top of d4f5905 reported only M6.W.2 (317 items), so the
new grid adds no class. The routed top with the new grid is in
``runs/runs.csv``; its sign-off figures replace these estimates.
