Rebuild from the frozen RTL
===========================

Both partitions were built again at commit 0c44da0 and later, the pairing
partition from synthesis of the frozen RTL (7735242) and the lane from its
global route, and the top was taken from its clock tree through detailed
routing with the partitions' routed views. Partition runs used 5 threads
(pairing) and 4 threads (lane), the top 6.

Lane
----

The lane of the first full pass failed the routing check with 7,898 Min_Area
markers on M2 and 1,926 corner-spacing markers, and LVS missed two M2 jogs in
the GDS. Both appeared only after the routed hold repair, which wrote its
database after a parasitic extraction. The repair script now writes the
database before extracting, and the lane was routed again from its global
route. The new route read 9.6 ps of hold at FF, over the routed margin of
8 ps, so no repair round ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass, after the routed repair
     - This run
   * - Setup WNS at SS
     - +12.1 ps
     - +17.1 ps
   * - Hold WNS at SS
     - +29.6 ps
     - +27.8 ps
   * - Hold WNS at FF
     - +10.4 ps
     - +9.6 ps
   * - Router violations
     - 0
     - 0
   * - Detailed route
     - not recorded
     - 53 minutes at 4 threads
   * - ``signoff`` routing, LVS
     - fail (about 10,000 markers, 2 wires missing from the GDS)
     - pass

The full sign-off run on this database passed every check except three:
``routing`` and ``lvs`` failed only because the pending list still held their
rows from the first pass ("nothing fails under the pending row"), and
``record`` because ``runs/signoff.csv`` had no row yet. Its figures:

.. code-block:: text

   synth_cells=21108 die_area_um2=9841.2 core_area_um2=9405.9 cell_area_um2=3184.2
   power_mw=46.886 period_ns=0.938 setup_slack_ns=0.016028 hold_slack_ns=0.009622
   timed_endpoints=14822 exceptions=2 excepted_endpoints=0

A second full run with ``--record``, after the two rows were taken off the
pending list, ended with ``SIGNOFF PASS scp_lane: 27 passed``. The pairing
partition's full run ended with ``SIGNOFF OPEN``: 26 checks passed, and
``structure`` stays open on the 156 unread ``chain_data`` bits of the pending
list (the read extents and hit count of each chain record).

Pairing partition
-----------------

The first rebuild derived the partition's width from the new netlist's area
at 52% and came out 0.108 um wider than the top's layout (64.044 against
63.936 um). Its pins had been held at their old places
(``flow/scp_pairing/pins.tcl``), so the east pins would have sat inside the
block's edge. The width is now held at 63.936 um (``PAIRING_WIDTH``), which
starts the partition at 52.09%, and the partition was placed and routed again.
Its LEF then equals the one that the top was laid out with.

The pairing run before the freeze lost 31 ps of setup from the global-route
estimate to the extracted route (+17.2 to -13.7 ps) and needed a repair round
after routing. The repairs before routing now aim 25 ps over setup. This time
the extracted route read more setup than the estimate, and no repair round ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the freeze (first route)
     - This run
   * - Setup WNS at SS, global route
     - +17.2 ps
     - +29.5 ps
   * - Setup WNS at SS, routed
     - -13.7 ps
     - +37.9 ps
   * - Hold WNS at SS, routed
     - +40.6 ps
     - +38.0 ps
   * - Hold WNS at FF, routed
     - +15.9 ps
     - +12.4 ps
   * - Router violations
     - 0
     - 0
   * - Detailed route
     - not recorded
     - 52 minutes at 5 threads

Top
---

The top's clock tree was built again with the H-tree pad nets renamed. With
one corner loaded in each session (``reports/top_4_cts_*.rpt``):

.. code-block:: text

   slow: taps u_lane0 139.1, u_lane1 146.5, u_lane2 139.1, u_lane3 146.4, u_pairing 143.2 ps; spread 7.4 ps
   slow: insertion delay 324.1 ps, 315.3 ps through the clock gate; register skew across the levels 34.8 ps
   fast: taps u_lane0 90.6, u_lane1 97.5, u_lane2 90.5, u_lane3 97.5, u_pairing 96.6 ps; spread 7.0 ps
   fast: insertion delay 206.5 ps, 204.5 ps through the clock gate; register skew across the levels 26.2 ps
   slow: setup WNS 53.6 ps, TNS 0.0 ps; hold WNS 15.4 ps, TNS 0.0 ps
   fast: setup WNS 167.0 ps, TNS 0.0 ps; hold WNS 10.1 ps, TNS 0.0 ps

The detailed route is the top's longest step: 3 h 56 min at 6 threads. The
first iterations took over ten minutes each, the violations fell from 4,550
after the first iteration to 8 after the twelfth, and the stubborn-tile
iterations then removed them one or two at a time. It ended with none.

The final report, with the extracted parasitics read for each corner
(``reports/top_6_final_*.rpt``), differs widely from the report at the
routing stage, which extracted in the same session:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Clock tree stage (estimate)
     - Routing stage report
     - Final report
   * - Tap arrivals
     - 139.1 to 146.5 ps
     - 75.3 to 79.9 ps
     - 237.2 to 252.3 ps
   * - Tap spread
     - 7.4 ps
     - 4.6 ps
     - 15.0 ps
   * - Top registers on ``clk``
     - 289.2 to 305.2 ps
     - 199.0 to 225.0 ps
     - 289.1 to 502.9 ps
   * - Register skew across the levels
     - 34.8 ps
     - 77.5 ps
     - 213.8 ps
   * - Setup WNS
     - +53.6 ps
     - +89.1 ps
     - +36.6 ps
   * - Hold WNS
     - +15.4 ps
     - -52.5 ps
     - -126.0 ps

The sign-off command agrees with the final report. A run with
``--only parasitics,slack,clocks,electrical`` on this database reported:

.. code-block:: text

   fail hold/func/FF: -0.13481 ns (at least 0), u_registers.insert_min[5]$_SDFFE_PN1P_/QN to u_distributor.cfg_insert_min[5]$_DFF_P_/D; 186 of 5762 endpoints miss, by 8.723 ns in all
   fail slew/func/SS: 197 pins over; worst _14225_/B 0.5522 ns (at most 0.32), _14055_/B 0.5522 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.077944 ns (at most 0.0469), u_reset.rst_pin_n$_DFF_P_/CLK at 0.2892, mean 0.3672; 1 of 151 port registers over
   fail slew/func/TT: 74.736 ps (at most 60), u_registers.read_address[1]$_DFFE_PP_/CLK; 1 of 2329 pins over

Setup passes in both modes at every corner. The hold misses are paths from
the register block (``axi_clk``) into the distributor, whose registers now
arrive late against the register block's. The top's sub-trees were balanced
on estimated wires, and with the routed wires the spread of the top's own
registers grew from 16 ps to 214 ps. Why the report at the routing stage
read so much less delay is not found yet: both reports extract with the same
rules, and the SPEF of the routing stage was not compared net by net. No hold
repair has run on the routed top, and the rest of the top's sign-off checks
(DRC, LVS, routing, power, IR drop, equivalence, gate simulation) were not
run in this pass.

Own checks
----------

On the three routed databases, ``make check-layout`` passed utilization
(lane 54.1% at the start, 56.9% routed; pairing 52.2% and 55.4%), channel
widths, the SLVT share (5.9% of 136,871 cells) and the hold-buffer area (lane
5.94%, pairing 7.09%, top 3.53%). ``make flat-timing``, with the top's
parasitics from the sign-off run above:

.. code-block:: text

   session     setup WNS    setup TNS   hold WNS     hold TNS
   func_SS          -3.6         -3.6     -126.0      -4782.2
   func_FF         123.1          0.0     -134.8      -8752.4
   CHECK tap_spread PASS 14.3 ps (func_SS), 15.4 ps (func_FF) (at most 20)
   CHECK insertion_delay PASS clk 502.9 ps (func_SS, at most 595), axi_clk 335.8 ps (func_SS, at most 714)
   CHECK register_skew FAIL clk 213.8 ps (func_SS), axi_clk 43.5 ps (func_FF) (at most 100)

Every path across a partition boundary meets at both corners. The setup miss
is the hit input register at ``hit_data[88]``, which the top's sign-off run
alone passed. The scan shift simulation passed through all twelve chains of
the final netlists, and the four-state reset simulation passed on the RTL, the
synthesized and the final netlists.

Not run
-------

The top's full sign-off run, IR drop across the levels (it needs the top's
``ir`` result), and a hold and slew repair of the routed top as an ECO stage.
