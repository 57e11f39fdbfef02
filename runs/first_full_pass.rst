First full pass
===============

The first pass of both partitions from placement to GDS, and of the top
through its H-tree, at commit 6c7f525 (partition flow) and 0d673ed (top flow).
The lane and the pairing partition were restarted from their placed databases
of the first placement run, with the scan chains stitched before detailed
placement, the clock tree built from the tap, routed and finished. Slack is
the flow's final report with the extracted parasitics read for each corner.

Lane
----

The first detailed route stopped on the clock pin, which lay off the M5
tracks at the edge of the die:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 47880 95760 ) ( 51870 99203 ).

The pin scripts now put ``clk`` on a track inside the die, and the route
finished with no violation. The extracted block then read 5.2 ps of hold at
FF, short of the 10 ps margin that flat timing needs, mostly at SRAM inputs.
A hold repair after detailed routing, aimed at 16 ps, and a reroute of the
changed nets brought it to the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - After the routed hold repair
   * - Setup WNS at SS
     - +0.1 ps
     - +12.1 ps
   * - Hold WNS at SS
     - not recorded
     - +29.6 ps
   * - Hold WNS at FF
     - +5.2 ps
     - +10.4 ps
   * - Router violations
     - 0
     - 0
   * - Insertion delay, SS
     - not recorded
     - 154.7 to 182.1 ps (mean 163.7)
   * - Insertion delay, FF
     - not recorded
     - 90.5 to 106.5 ps (mean 96.2)

The full sign-off run of the routed lane passes lock, placement, grid, size,
structure, design, crossings and macros. ``lvs`` fails on two M2 wires of the
database that the GDS lacks:

.. code-block:: text

   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 33.054 8.595 um, on M2 at 56.994 84.897 um

The first is a short jog of ``net2292`` between stacked vias. The GDS is
streamed from the DEF, and the stream drops it. The first route, before the
repair, had passed ``lvs``. The rest of the run had not ended when this record
was written.

Pairing partition
-----------------

The first route finished with no violation at -0.6 ps of setup at SS and
5.2 ps of hold at FF. A sign-off run on that database was stopped after its
timing checks:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 41 pins over; worst _45122_/B 0.3923 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.000649 ns (at least 0), u_schedule.stage_half[5]$_DFF_P_/QN to u_compare.window_base[10]$_DFF_P_/D

Equivalence, crossings, routing, LVS, parasitics and corners passed. The
structure check lists ``pair_data[7:0]`` as constant (no record uses those
bits) and 156 unread ``chain_data`` bits, among them the read extents of the
chain record. The same routed hold repair as in the lane was running on the
pairing partition when this record was written. The database also predates
the reset of the schedule's group base, so the partition must be rebuilt from
the frozen RTL.

Top
---

With the routed partitions' views, the H-tree and the top's sub-trees gave at
the clock tree stage (the top flow's own report, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Tap arrivals (four lanes, pairing)
     -
     - 166.9 to 167.9, 153.8 ps
     - 105.9 to 106.7, 101.2 ps
   * - Tap spread
     - 20 ps
     - 14.1 ps
     - 5.5 ps
   * - Insertion delay
     - 595 ps
     - 336.0 ps
     - 214.7 ps
   * - Insertion delay through the clock gate
     - 714 ps
     - 331.3 ps
     - 215.3 ps
   * - Register skew across the levels
     - 100 ps
     - 28.7 ps
     - 24.7 ps
   * - Setup WNS
     -
     - +42.0 ps
     - +164.2 ps
   * - Hold WNS
     -
     - +10.1 ps
     - +10.0 ps

Hold buffers were 918 cells and 3.8% of the top's cell area. The top's
global route was repeated with its own layer settings, and the top was not
routed to GDS when this record was written.

An earlier flat timing session, on the routed lane, the first-route pairing
partition and the top at the clock tree stage with estimated parasitics, read
-0.8 ps of setup (``scan_lockup_11`` to an AXI4-Lite register, SS) and -56 ps
of hold at the ``s_axi_wready`` output (FF), and 123.2 ps of skew among the
``axi_clk`` registers at FF. These figures predate the top's current tree and
are listed in ``signoff/pending``.
