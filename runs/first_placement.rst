First placement of every level
==============================

The first full-size synthesis and placement of all three levels, at 938 ps,
with scan flip-flops swapped in after the floorplan, 5% derates and 28 ps of
setup uncertainty. Slack comes from ``flow/scripts/report_placed.tcl`` on the
detailed-placed database at each corner, with the placer's parasitic estimate.
Hold is not repaired at placement, and no clock tree is built yet.

Earlier trial runs of the same day read -8.6 ps on the lane, -19.4 ps on the
pairing partition at eight comparators, and -3,290 ps on the top.

* Lane: the worst path ran from ``chain_ready`` to ``u_output.mate_done`` in
  an earlier version of the lane's output stage. The current RTL places at
  +2.8 ps.
* Pairing: ``u_schedule.stage_half[2]`` to
  ``u_compare.g_comparator[2].u_insert.lesser_start[30]`` at -19.4 ps and
  -860 ps TNS. The compare stages were split so that each holds one adder or
  comparator, and the comparator count went to four. The same path class now
  has +130 ps.
* Top: the partitions' timing views, written before their clock trees, took
  the unbuffered clock net as 2 to 3.4 ns of clock-tree delay on every arc.
  ``flow/scripts/write_abstract.tcl`` now sets that delay to zero in the
  placed-stage views and writes one corner a session. The top then placed at
  +54.0 ps against the eight-comparator views and +82.5 ps against the
  four-comparator views.

Worst paths
-----------

Lane, +2.8 ps at SS. The worst paths start at ``chain_ready``, which enables
the output register in the cycle it arrives (doc/plan.rst, Partition ports).
The worst register-to-register path has 83.1 ps.

.. code-block:: text

   2.8  chain_ready -> u_output.chain_data[40]$_DFFE_PP_/D
  83.1  u_intake.element[107]$_DFFE_PP_/QN -> g_mate[1].u_mate.u_sort4.slot[84]$_DFF_P_/D

Pairing partition at four comparators, +43.7 ps at SS.

Top, +82.5 ps at SS, from ``pair_ready`` into the pairing partition's pin.
The worst register-to-register path runs from the reset pipeline to the
counters, at +236.8 ps.

.. code-block:: text

   82.5  pair_ready -> u_pairing/pair_ready
  236.8  u_reset.u_core_pipeline.stage[1]$_DFF_P_/QN -> u_counters.pairs_in[12]$_SDFFE_PN0P_/D

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps), unrepaired
     - SLVT share
   * - ``scp_lane``
     - 20,498
     - 53.8%
     - +2.8
     - -8.7
     - 5.7%
   * - ``scp_pairing``
     - 25,957
     - 51.9%
     - +43.7
     - +0.3
     - 8.0%
   * - ``scp_top`` (own logic)
     - 9,722
     - channels 11.66 um (west), 10.96 um (center), 10.80 um (south)
     - +82.5
     - -0.1
     - 3.8%

Dies: lane 99.2 by 99.2 um, pairing 63.9 by 209.4 um, top 290.7 by 221.4 um,
1.31 times as wide as tall because the pairing partition came out wider than
the plan's first estimate. Stage run times on 6 threads: lane 587 s, pairing
757 s, top 394 s.
