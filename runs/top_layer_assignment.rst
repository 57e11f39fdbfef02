Layer assignment of the top's long nets
=======================================

The top of ``runs/top_rebuild.rst`` met setup on its own but missed flat
timing by 138.8 ps on a chain bus, and 1,028 partition pins were over the
library's 320 ps transition. This record finds the cause in the global
route's layer assignment and routes the top again from its clock route.

Cause
-----

The worst chain nets of the handed-off top run mostly on M4 and M7, with no
repeater, because the global router takes the surplus of the center channel
round the lane block:

.. code-block:: text

   [INFO GRT-0240] Net chain_data\[347\] detailed route wire length: 595.25um
           Layer M4   : 135.18um
           Layer M6   :  58.57um
           Layer M7   : 364.48um
      u_pairing/chain_data[347] from u_lane2/chain_data[91]

M2 to M4 have 20 to 46 ohm a micron at their width, so such a net reaches
the pairing partition with over 1 ns of transition. The router assigns
layers by congestion alone unless it is told which nets are critical.

Probes
------

Global route of the top of a558711 from its routed clock (``5_0_clock.odb``,
thirty rounds, 3 threads each), before any repair; transitions with the
library's 320 ps set on the design:

.. list-table::
   :header-rows: 1

   * - Figure
     - stock layer assignment
     - ``-resistance_aware -critical_nets_percentage 30``
   * - setup WNS at SS
     - -231.3 ps
     - -44.2 ps
   * - setup TNS at SS
     - -18,749.0 ps
     - -113.7 ps
   * - wire length
     - 345,067 um
     - 339,013 um
   * - pins over 320 ps
     - 1,571
     - 1,390
   * - overflow
     - 0
     - 0

The option takes the critical nets to the upper layers by their
resistance. It took 14 minutes, as the stock route does.

Global route with the option
----------------------------

``GLOBAL_ROUTE_ARGS`` of the top now carries the option. Two variants were
taken through ``top_global_route.tcl`` from the same routed clock
(4 threads each):

.. list-table::
   :header-rows: 1

   * - Figure
     - option alone
     - option and the library's 320 ps set on the design for the repair
   * - slew repair
     - 214 violations, 96 buffers in 108 nets
     - 558 violations, 1,460 buffers in 558 nets
   * - max displacement in legalization
     - 83.9 um
     - 101.5 um
   * - wire length after repair
     - 328,806 um
     - 299,690 um
   * - setup WNS at SS after repair
     - +35.3 ps
     - +34.1 ps
   * - pins over 320 ps after repair
     -
     - 18 (wire buffers' inputs)
   * - overflow
     - 0
     - 0

With the limit, 838 of the repair's wire buffers were legalized into the
center channel, 120 to 150 in each 20 um of it, next to the H-tree and the
hit buffer. Its detailed route (8 threads) did not converge and was stopped
after five iterations (50 minutes), with most faults shorts and end-of-line
keep-outs on M2 and M4:

.. code-block:: text

   violations by iteration: 20602 7950 5844 5233 4950

The variant with the option alone was taken on, and the library's limit is
set in the ECO stage's repair instead, where only the nets still over it get
buffers.

Detailed route of the option alone
----------------------------------

The flow's detailed route of that global route stopped making progress in
its fifth iteration, the first of the router's guide-tile iterations:

.. code-block:: text

   violations by iteration: 11150 1420 914 213 96
   [INFO DRT-0195] Start 5th guides tiles iteration.

One thread then stayed in a single worker's maze search
(``FlexGridGraph::search`` under ``FlexDRWorker::routeNet``) for 40 minutes
at 8 threads and again at 10 threads, and for 20 minutes with ``OR_SEED`` set
to 7, which gave the same counts in the first five iterations. Each run was
stopped. The net in that worker was not found in this session. The top's
own global route therefore stays without the option, and the option is
used only in the ECO stage's routes (``ECO_GLOBAL_ROUTE_ARGS``).

ECO stage of eadc235
--------------------

The ECO stage now does three things more, on the same route of commit
a558711 (4 threads for the stage, 8 for its report and GDS):

* Each register more than 30 um from its sub-tree leaf buffer moves to the
  nearest leaf buffer of the same clock (``rehang_far_sinks``). 26 registers
  moved, among them the two hit-buffer flip-flops 141 um from their leaf and
  ``u_registers.s_axi_bresp[1]`` (87 um). Their clock nets are routed and
  extracted before the sub-trees are padded and hold is repaired. A first
  version that repaired hold on the old parasitics of those nets ended at
  -11.2 ps at FF on 15 scan links.
* The repair holds the library's 320 ps on the design: 536 nets over it,
  627 buffers.
* Its global routes use the resistance-aware layer assignment
  (``ECO_GLOBAL_ROUTE_ARGS``).

.. code-block:: text

   [INFO FLW-0972] u_hit_buffer.entry\[1\]\[558\]$_DFFE_PP_/CLK: moved from clknet_leaf_44_clock_registers_center (141.4 um) to clknet_leaf_43_clock_registers_center (5.2 um)
   rehung slow: setup WNS -25.9 ps, TNS -25.9 ps; hold WNS 9.9 ps, TNS 0.0 ps
   [INFO RSZ-0038] Inserted 627 buffers in 535 nets.
   [INFO RSZ-0032] Inserted 316 hold buffers.
   [INFO FLW-0987] 974 cells new or resized, 799 nets routed again
   violations by iteration: 8790 906 673 129 59 35 23 11 11 0

The stub test routed six nets again, then two, then found none. The stage's
last line failed (``invalid command name "_state"``) because the script was
edited while it ran; every step before it had ended and written its
results, and the remaining flow steps were run by hand. The top's own
report, one corner a session:

.. code-block:: text

   slow: setup WNS 19.0 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps
   slow: insertion delay 332.0 ps, 325.2 ps through the clock gate; register skew across the levels 36.4 ps
   fast: setup WNS 137.5 ps, TNS 0.0 ps; hold WNS 3.5 ps, TNS 0.0 ps

Sign-off and flat timing
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage of cc44bd2
     - ECO stage of eadc235
   * - setup at SS, sign-off
     - +16.0 ps
     - +19.0 ps
   * - hold at FF, sign-off
     - -23.0 ps, 11 endpoints
     - +3.5 ps
   * - clock pins over 60 ps at TT
     - 12, worst 77.0 ps
     - none
   * - pins over 320 ps at SS
     - 1,028, worst 1.40 ns
     - 236, worst 0.68 ns
   * - flat setup at SS
     - -138.8 ps
     - +19.0 ps
   * - flat hold at FF
     - -23.0 ps
     - +2.3 ps
   * - lane to pairing, flat setup at SS
     - -138.8 ps
     - +167.4 ps
   * - distributor to lane, flat setup at SS
     - -66.0 ps
     - +43.4 ps
   * - register skew, flat
     - 145.9 ps
     - 64.4 ps at SS, 46.7 ps at FF
   * - tap spread, flat
     - 11.0 / 12.0 ps
     - 10.2 / 10.7 ps
   * - insertion delay, flat
     - 422.0 ps
     - 341.0 ps, 325.2 ps through the gate

Of the 236 pins over the limit at SS, about 180 are partition pins and 45
are inputs of the stage's wire buffers, on nets that still go round the lane
block. ``make check-layout`` passes (top hold buffers 4.51% of its cell
area, SLVT 5.8% of all cells).

Full sign-off run
-----------------

``signoff run signoff/scp_top.toml --record`` on the handed-off top
(10 jobs, 39 minutes, drc 2,347 s):

.. code-block:: text

   fail slew/func/SS: 236 pins over; worst wire4861/A 0.6768 ns (at most 0.32)
   fail drop/VDD: 7.0844 % (at most 2), 49.6 mV at u_lane0 (59.136, 170.611)
   fail drop/VSS: 7.0041 % (at most 2), 49 mV at u_pairing (253.56, 115.418)
   PASS  drc          3 of 3 items passed, 2347 s
   SIGNOFF OPEN scp_top (not signed off): 26 passed; open: ir, electrical, levels

``make check-ir`` adds the lane's drop: 7.50% on VDD and 7.41% on VSS against
3%, as before, since the ECO stage leaves the grid and the partitions'
currents as they were. ``make scan-shift`` (all twelve chains) and the
four-state reset simulation on the final netlist pass. The top's views were
written again (``top_views.tcl``, one corner a session).

Detailed route in two calls
---------------------------

The resistance-aware global route above (``5_1_grt.odb`` of that trial) was
taken through detailed routing again in a scratch copy of the flow, with
the router's end iteration set so that the stalling iteration is never
started and a second call to carry on (8 threads):

* ``DETAILED_ROUTE_END_ITERATION = 5`` still ran iteration 5, the guide-tile
  iteration, which stalled in one worker as before and was stopped.
* At 4, the flow's call ended with 96 violations (the same counts as
  before). The router keeps the end iteration between calls in a session,
  so the second call also ended after iteration 4, with 126 violations
  (182 182 182 142 126).
* The ECO stage's first round, a session of its own whose routes run to the
  router's default end iteration, cleared them: each of its detailed routes
  ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - route of a558711 (stock assignment)
     - route with the option
   * - setup WNS, routed, in the ECO session
     - -25.4 ps
     - +23.5 ps
   * - setup WNS after the ECO stage's first round
     - +19.0 ps (flow's report)
     - -203.9 ps (flow's report)
   * - slew repair in that round
     - 536 nets, 627 buffers
     - 537 nets, 628 buffers
   * - hold buffers in that round
     - 316
     - 293

The worst path after the round runs from a lane's ``chains_dropped[10]`` to
``s_axi_rdata[10]``, with four hold buffers and a wire buffer input at
225 ps of transition. The route with the option was not taken, and the
settings above are not in the flow.

The ECO stage's second and third rounds (``runs/top_eco_detours.rst``)
were then run on that database in the same scratch copy (3 and 10
threads). Figures are from each round's own session, with both corners
loaded, and no sign-off run was made:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the first round
     - after the second
     - after the third
   * - nets routed again for detours
     -
     - 757 (40 um)
     - 169 (30 um)
   * - setup WNS at SS
     - -203.9 ps (flow's report)
     - +49.4 ps
     - +49.8 ps
   * - hold WNS at SS / FF
     - +11.4 / -7.5 ps (flow's report)
     - +21.0 / +10.0 ps
     - +24.1 / +10.0 ps
   * - pins over 320 ps
     - 537 nets at the first repair
     - 87
     - 20, worst 413 ps

With its detours routed again, this route meets setup at SS by about 29 ps
more than the handed-off top, and leaves more pins over the slew limit
(20 against 7 in the same report). Its detailed route still needs the two
shorter calls, whose second one ends with violations, so it stays outside
the flow.
