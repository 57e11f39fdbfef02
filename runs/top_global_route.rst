Top global route without overflow
=================================

The top of ``runs/top_clock_route.rst`` (placement, tree and routed clock of
commit 3691868) left 13,330 units of global-route overflow in the center
channel, and its detailed route stalled at 61 violations. This run found the
cause at global route and routed the top clean.

Cause
-----

Short global routes (about 4 to 12 minutes each, 1 to 4 threads) on the same
placement:

.. list-table::
   :header-rows: 1

   * - Start
     - Rounds
     - Overflow
     - Wire length
   * - tree, clock on M6 and M7 only, nothing routed before
     - 10
     - 13,848
     -
   * - tree, clock on M4 to M7, nothing routed before
     - 10
     - 13,165
     -
   * - clock routed first (the flow of commit 3691868)
     - 10
     - 13,330
     - 259,833 um
   * - clock routed first
     - 30
     - 0
     - 366,065 um

Routing the clock first does not cause the overflow. Ten congestion rounds
are too few: the router stops with the center channel's M4 and M6 over
capacity, while the channel's M2 and the M6 above the lanes have room. With
thirty rounds the surplus goes round the lane block and through the south
channel, for 41% more wire.

Three other ideas were tried and dropped:

* The hit buffer held in the west channel by a placement region, as the plan
  places it. Its registers had spread along the center channel as far as the
  pairing partition. With the region the center channel kept only 129 um2 of
  cells (about 900 um2 before), but the overflow rose to 18,354 at ten rounds
  and 11,483 at thirty, since the bus to the lanes then starts at the west
  end. The first attempt also failed detailed placement (DPL-0036, 155 cells),
  because the placer keeps every cell outside a region's group out of it.
  Not committed.
* The router's ``-use_cugr`` mode: 4 seconds, 8,853 units of wire overflow
  and -252 ps of estimated setup slack at SS.
* ``-critical_nets_percentage 10`` with thirty rounds: the same routes and
  wire length as without it.

Run
---

``flow/scripts/top_global_route.tcl`` with thirty rounds
(``GLOBAL_ROUTE_ARGS`` of the top), commit 1b52a12, at 12 threads. The slew
repair then added 275 buffers on 165 nets. Two of them, on nets routed over
a lane, were more than the detailed placer's default reach from a row
(DPL-0036 on ``wire4896`` and ``wire4866``), so the legalization there now
allows 1,000 sites and 400 rows. After it:

.. code-block:: text

   Total          3915615         64307            1.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 358098 um
   repaired slow: setup WNS -105.0 ps, TNS -610.1 ps; hold WNS -13.9 ps, TNS -106.5 ps
   repaired fast: setup WNS 107.7 ps, TNS 0.0 ps; hold WNS -11.4 ps, TNS -160.3 ps

Detailed routing (the flow's step, 12 threads) ended clean in 13 minutes:

.. code-block:: text

   violations by iteration: 9761 1017 608 54 14 10 10 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Ten rounds
     - Thirty rounds
   * - Global-route overflow
     - 13,330
     - 0
   * - Wire length after global route
     - 259,833 um
     - 358,098 um
   * - Setup WNS at SS, global-route estimate after slew repair
     - +48.3 ps
     - -105.0 ps
   * - Detailed route
     - 61 violations after 14 iterations, stopped
     - 0 violations after 8 iterations, 13 minutes

Routed top
----------

The flow's finish wrote the GDS. The top's own report, one corner in each
session (``reports/top_6_final_*.rpt``):

.. code-block:: text

   slow: setup WNS -149.5 ps, TNS -497.5 ps; hold WNS 23.6 ps, TNS 0.0 ps
   slow: taps u_lane0 135.8, u_lane1 146.4, u_lane2 135.9, u_lane3 146.4, u_pairing 147.2 ps; spread 11.3 ps
   slow: insertion delay 328.0 ps, 352.7 ps through the clock gate; register skew across the levels 69.8 ps
   fast: setup WNS 76.1 ps, TNS 0.0 ps; hold WNS -3.1 ps, TNS -18.2 ps
   fast: taps u_lane0 88.9, u_lane1 98.6, u_lane2 88.9, u_lane3 98.6, u_pairing 101.4 ps; spread 12.5 ps

``signoff run --only parasitics,slack,clocks,electrical`` on this database
(a copy of ``signoff/scp_top.toml`` pointed at ``6_final``):

.. code-block:: text

   fail setup/func/SS: -0.14946 ns (at least 0), u_registers.control_enable$_SDFFE_PN1P_/QN to u_credit.hit_credit$_SDFF_PN0_/D; 6 of 5762 endpoints miss, by 0.5016 ns in all
   fail hold/func/FF: -0.002638 ns (at least 0), u_hit_buffer.entry[1][38]$_DFFE_PP_/QN to u_hit_buffer.entry[1][182]$_DFFE_PP_/SI; 2 of 5762 endpoints miss, by 0.003137 ns in all
   fail slew/func/SS: 56 pins over; worst _13597_/A 0.5306 ns (at most 0.32)
   fail slew/func/TT: 63.607 ps (at most 60), u_registers.read_address[1]$_DFFE_PP_/CLK; 1 of 2329 pins over
   PASS  parasitics   3 of 3 items passed

Against the routed top of ``runs/frozen_rebuild.rst``, hold at FF went from
-134.8 ps on 186 endpoints to -2.6 ps on 2, and the port skew item passes
(the reset pin register was 77.9 ps early before).

Flat timing with this top (``TOP_DIR`` set to the sign-off run's folder,
``make flat-timing``):

.. code-block:: text

   session     setup WNS    setup TNS   hold WNS     hold TNS
   func_SS        -433.1      -8413.1       23.6          0.0
   func_FF         -67.1       -227.8       -7.9       -178.4
   lane_to_pairing      func_SS   setup   -433.1  u_lane2/u_output.chain_data[60]$_DFFE_PP_/QN -> u_pairing/u_intake.buffer_data[700]$_DFFE_PP_/D
   distributor_to_lane  func_SS   setup    -67.5  u_distributor.lane_hit_data[119]$_DFF_P_/QN -> u_lane1/u_intake.beat[119]$_DFF_P_/D
   CHECK tap_spread PASS 10.7 ps (func_SS), 11.5 ps (func_FF) (at most 20)
   CHECK insertion_delay PASS clk 337.0 ps (func_SS, at most 595), axi_clk 352.7 ps (func_SS, at most 714)
   CHECK register_skew PASS clk 65.2 ps (func_SS), axi_clk 65.5 ps (func_FF) (at most 100)

Register skew across the levels passes for the first time (213.8 ps with the
top of ``runs/frozen_rebuild.rst``). The chain buses miss setup in flat
timing by far more than the top's own sign-off run shows with the
partitions' Liberty views (worst -149.5 ps, on another path). In the flat
path, the top's net from the lane's output buffer to the pairing
partition's input takes 999 ps:

.. code-block:: text

    95.1  486.4 ^ u_lane2/output306/Y (BUFx2_ASAP7_75t_L)
   999.1 1485.4 ^ u_pairing/hold3854/Y (BUFx2_ASAP7_75t_R)

The net goes round the lane block with no repeater. A short ``sta``
session of the top alone with the partitions' slow views (the sign-off
run's netlist and SS parasitics, the func constraints) reads the same path
at -111.6 ps:

.. code-block:: text

    118.2  732.3  374.1  519.5 ^ u_lane2/chain_data[121] (scp_lane)
          2091.9  694.3 1213.8 ^ u_pairing/chain_data[377] (scp_pairing)
                        -111.6   slack (VIOLATED)

The transition at the pairing partition's pin is 2,092 ps. The pairing
view's setup check on that pin is one value whatever the transition
(``setup_rising``, scalar, -41.5 ps), and the views set no transition limit
on the pins,
so neither the top's repair nor the sign-off's slew check catches these
nets, and only flat timing, which times the pairing partition's own input
cells, shows the full delay. A transition limit on the top's nets between
partitions is the next fix. The flat hold misses are at the hit and
scan input ports.

ECO stage
---------

``make top-eco`` on this database (``flow/scripts/top_eco_repair.tcl``):
no sub-tree needed pads (latest leaves 300.3 to 340.1 ps against 304.1 ps
at SS), 8 pads went in front of leaf buffers, and 494 cells were new or
resized, so 476 nets were routed again, clean. Its sign-off subset and flat
timing:

.. code-block:: text

   fail setup/func/SS: -0.14804 ns (at least 0), u_registers.control_enable$_SDFFE_PN1P_/QN to u_credit.hit_credit$_SDFF_PN0_/D; 23 of 5762 endpoints miss, by 0.6244 ns in all
   fail hold/func/FF: -0.005931 ns (at least 0), u_counters.pairs_out[2]$_SDFFE_PN0P_/QN to u_counters.pairs_out[17]$_SDFFE_PN0P_/SI; 2 of 5762 endpoints miss
   fail slew/func/SS: 5 pins over; worst wire4865/A 0.4129 ns (at most 0.32)
   CHECK flat_timing FAIL setup WNS -424.3 ps (func_SS), hold WNS -21.2 ps (func_FF)
   CHECK tap_spread PASS 10.5 ps (func_SS), 11.5 ps (func_FF) (at most 20)
   CHECK insertion_delay PASS clk 350.5 ps (func_SS, at most 595), axi_clk 352.4 ps (func_SS, at most 714)
   CHECK register_skew PASS clk 78.6 ps (func_SS), axi_clk 65.3 ps (func_FF) (at most 100)

The slew misses fell from 56 to 5. Hold at FF is a little worse in both
runs (-5.9 ps in sign-off, -21.2 ps in flat timing from ``pair_ready``),
and the setup misses stand, since the stage repairs no setup.

Open
----

The detours cost setup. Before the slew repair the estimate's worst paths
were the register block's ``control_enable`` to the credit register
(-134.9 ps) and a lane's ``chains_dropped`` to ``s_axi_rdata`` (-45.0 ps),
each through wires of 100 to 270 ps, and sign-off finds the same paths
on the routed top. No setup repair runs on the routed top yet, and the
chain buses need repeaters on their detours. The top's views, its full
sign-off run and IR drop across the levels were not run.
