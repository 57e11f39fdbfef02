Register port reset: RTL change and the top rebuilt
===================================================

Four faults of the top of 1279803 were mended in one change of the laid-out
top, through a new layout run of the top from a clean checkout.

- ``s_axi_bvalid`` and ``s_axi_rvalid``, and the three readies of the
  register port, stayed high for one ``axi_clk`` cycle after the first edge
  that sampled ``s_axi_aresetn`` low, because they were cleared only by the
  registered reset. The AXI rule is that a slave drives RVALID and BVALID low
  during reset. Commit 72b6b7e gates the five outputs with the pin register's
  output, which falls at that first edge. The logic behind them still resets
  from the second edge.
- The top's func, shift and flow constraints held ``pair_data[7]`` at 0 by
  case analysis, although bit 7 of a rescue window carries the chain's hit
  count since the pair extension. Commit a01b6ac keeps only bits 6:0, which
  no record type uses.
- The layout check's hold-buffer share counted only ``hold<n>`` cells and
  missed the routed hold pass's ``hold_mend_<round>_<n>`` buffers (76e9207).
  On the present partitions the pass inserted one buffer, in the lane
  (``FLW-0972] 1 endpoints mended``), so the shares of the lane and the
  pairing partition are unchanged at two decimals.
- Two pending rows had keys that covered more than their figures
  (``drc:rule/*``, ``clocks:slew/*``). The rows now name the failing items.

Function
--------

The bench gained a directed test of the register port's outputs in the
cycle after the first edge of ``s_axi_aresetn``, with a write response and
then a read response waiting for their ready, and its register port monitor
now checks those outputs from that cycle on. On the RTL before 72b6b7e the
test fails::

    ERROR 76: s_axi_bvalid is 1 in the clk cycle after the first axi_clk edge that samples s_axi_aresetn low, write response waiting
    ERROR 136: s_axi_rvalid is 1 in the clk cycle after the first axi_clk edge that samples s_axi_aresetn low, read response waiting

and on 72b6b7e it passes. It first stood as a run of its own, which made 13
bench runs. The sign-off command's design check takes at most 12
(``fail bench/runs: 13 runs (at most 12)``, in the CI run of 78aea95), so
the test now runs at the start of the ``reset_axi`` run (3429999).

Layout
------

The partitions were rebuilt from a clean checkout of 1040cc1. Their RTL,
constraints and flow are those of their earlier sign-off runs, and both came out
with the same figures: lane SIGNOFF PASS, setup +22.4 ps at SS, hold
+16.5 ps at FF; pairing partition SIGNOFF PASS, setup +33.6 ps, hold +9.3 ps.

The top was synthesized and laid out in the same checkout at 76e9207
(9,469 cells at synthesis), and its ECO stage ran with the scripts of
34d85ef. Its global route repaired setup to -213.4 ps at SS. The detailed
route converged in 40 minutes at 10 threads::

    11017 1523 962 313 121 55 56 33 33 0

and the routed top read setup -50.5 ps at SS and hold -4.8 ps at FF, with a
tap spread of 11.3 ps.

The ECO stage's first round stopped twice and was mended both times.

1. The detailed route of the clock nets of the 19 registers moved to nearer
   leaves stopped with ``[ERROR DRT-1231] Pin
   u_hit_buffer.entry\[2\]\[141\]$_DFFE_PP_/SE does not have access point``.
   That route ran without the recovery of the round's later routes. It now
   goes through the same procedure (78aea95), which cleared the wires of the
   pin's net and routed again.
2. The round then inserted 687 slew buffers on 543 nets and 320 hold
   buffers (1,031 cells new or resized, 792 nets routed again). Its detailed
   route stayed at 68 violations from the fourth to the 64th iteration: 34
   shorts, 13 end-of-line keep-outs, 10 cut spacings and others, on M5 and
   M6 in the center channel. Most were between signal nets and the clock
   leaves of the moved registers (``clknet_leaf_29_clock_registers_center``
   against ``chain_data[332]``). A new step, ``top_eco_violations.tcl``
   (6820333), clears the wires of the 40 nets named in the router's report
   and routes them again. One pass left no violation.

The round's figures on the extracted top, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top
     - After the ECO round
   * - setup at SS
     - -50.5 ps (TNS -205.0 ps)
     - -169.0 ps (TNS -3,119.3 ps)
   * - hold at SS, FF
     - +25.4 ps, -4.8 ps
     - +18.7 ps, -0.6 ps
   * - tap spread SS, FF
     - 11.3 ps, 12.2 ps
     - 11.5 ps, 12.2 ps
   * - insertion delay at SS
     - 358.0 ps
     - 357.3 ps
   * - register skew across the levels, SS
     - 62.8 ps
     - 62.4 ps

The round's slew buffers are routed among the wires that it keeps, and many
of those routes run over the lanes on M6 and M7 (the layout picture), so its
setup worsens after the route. The worst path is the core reset from the
south channel's reset pipeline to ``u_counters.pair_ended``, through
``place3525``, a ``BUFx2`` that drives 62.7 fF with a 357 ps transition.
The earlier top (1279803) read -33.7 ps at sign-off with the same stage.
The ECO stage's later rounds, which route the detoured nets again, were not
run: on the earlier top the second round stayed at 3,057 route violations in
the center channel.

Sign-off
--------

The top's full run (``signoff run signoff/scp_top.toml -j 11 --record``, on
the build above) gives SIGNOFF FAIL with 23 checks passing, among them
routing, ir (1.56% on VDD, 1.96% on VSS against 2%), equivalence, crossings,
gate simulation, bench, coverage, mutants and levels. Its failures, each now
a row of ``signoff/pending``::

    FAIL  slack        27 of 30 items passed
          fail hold/func/FF: -0.000638 ns, u_registers.s_axi_rdata[17]$_SDFFCE_PN0P_/QN to u_registers.s_axi_rdata[22]$_SDFFCE_PN0P_/SI
          fail setup/func/SS: -0.16896 ns, u_reset.u_core_pipeline.stage[1]$_DFF_P_/QN to u_counters.pair_ended$_SDFF_PN0_/D; 66 of 5918 endpoints miss
          fail hold/shift/FF: -0.000638 ns, the same scan link
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 339 pins over; worst wire5155/A 0.6579 ns (at most 0.32)
    OPEN  drc          3 of 8 items passed
          rule/M5.AUX.3 24658, rule/M5.W.3 5848, rule/M4.W.3 1082, rule/M5.S.2 140, rule/M4.S.2 66, on 143 of 713 windows
    OPEN  lvs          6 of 7 items passed
          fail shorts: 1 shorts: VDD to VSS to _00633_ to _01118_ (the database has no metal on M5 at 1.248 110.700 um)
    FAIL  clocks       13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row scp_top:clocks:slew/*: remove the row

The clock transition that the top of 1279803 missed at one pin passes here,
so its row is gone. The drc markers are of the same five rules at the same
places as on the top of 1279803 (31,794 against 32,127), and the short is
the same, 60 nm further east. The hold miss in func
is new: the register port's scan link from ``s_axi_rdata[17]`` to
``s_axi_rdata[22]`` crosses from a leaf of the south sub-tree to one of the
center sub-tree.

The project's own checks on the same databases (``make checks``,
``make scan-shift``, ``make reset-xprop XPROP_VIEWS="rtl netlist final"``):

.. list-table::
   :header-rows: 1

   * - Check
     - Top of 1279803
     - Top of 34d85ef
   * - flat timing, setup at SS
     - -29.8 ps
     - -169.0 ps (TNS -3.171 ns)
   * - flat timing, hold at FF
     - -2.1 ps
     - -0.6 ps
   * - setup across boundaries at SS
     - +36.7 ps distributor to lane, +46.0 ps lane to pairing
     - -54.6 ps distributor to lane (the core reset), -17.2 ps lane to
       pairing (``u_lane2`` ``chain_data[57]``)
   * - tap spread SS, FF
     - 12.0 ps, 12.8 ps
     - 12.4 ps, 13.1 ps
   * - insertion delay, through the gate
     - 367.8 ps, 351.3 ps
     - 363.8 ps, 339.6 ps
   * - register skew ``clk``, ``axi_clk``
     - 89.1 ps, 63.4 ps
     - 89.9 ps, 49.4 ps
   * - hold buffers, top and all
     - 4.37%, 6.89% (``hold<n>`` only)
     - 4.73%, 6.92% (both names)
   * - IR drop across the levels, VDD and VSS
     - 1.91%, 2.07% (by hand)
     - 1.92%, 2.35% (``make check-ir``)
   * - scan shift, four-state reset
     - pass
     - pass

``make top-views`` wrote the top's views from the same database. A CI run on
a clean checkout of 32e6e8b (``CI_CORES=2``, beside the top's sign-off run)
passed all twelve steps in 42 minutes.

Not done: the ECO stage's later rounds, and any repair of the top's
transition and setup misses after its first round.
