Own sign-off checks
===================

The ``signoff`` command judges each level (``scp_lane``, ``scp_pairing`` and
``scp_top``) on its own. The checks described here cover the targets that span
the levels: timing of the flat design with every level's extracted parasitics,
the clock tree from the top's ``clk`` pin to the partitions' registers, the
floorplan and cell mix of the routed databases, and the static IR drop of a
partition and the top added together.

Every check prints one line ``CHECK <key> PASS|FAIL <figure>`` and exits with
a non-zero status on a miss. A missing input, a report section that is not
there, a line that cannot be parsed, a tool that stops with an error and a
session that runs past its time limit all give FAIL. The keys are the ones
used in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Key
     - Limit
     - Measured on
   * - ``flat_timing``
     - setup and hold slack at least 0 in ``func`` and ``shift``, SS and FF
     - flat design, every level's netlist and parasitics
   * - ``tap_spread``
     - 20 ps between the five taps, SS and FF
     - flat design, ``func``
   * - ``insertion_delay``
     - 595 ps from ``clk`` to any register, 714 ps to a register on
       ``axi_clk``
     - flat design, ``func``
   * - ``register_skew``
     - 100 ps between the register clock pins of one clock, over all levels
     - flat design, ``func``
   * - ``utilization``
     - starting utilization of 54% (lane) and 52% (pairing), within one point
     - routed and floorplan databases of the partitions
   * - ``channel_width``
     - 12 um for every channel of the top
     - routed database of the top
   * - ``slvt_share``
     - 35% of the cells at each level and over the whole block
     - routed databases
   * - ``hold_buffer_area``
     - under 10% of the cell area at each level and over the whole block
     - routed databases
   * - ``ir_drop_levels``
     - 1.0% in the partition plus 2.0% in the top, 3.0% in all, for VDD and
       VSS
     - sign-off reports of the three levels

Running the checks
------------------

``make checks`` runs all of them and repeats the ``CHECK`` lines at the end.
The checks can also be run alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Output in ``build/checks``
   * - ``make flat-timing``
     - ``scripts/flat_timing.tcl`` in four ``sta`` sessions, two at a time,
       then ``scripts/flat_summary.tcl``
     - ``flat/summary.txt``, ``flat/<mode>_<corner>/``
   * - ``make check-layout``
     - ``scripts/check_layout.tcl`` in ``openroad``
     - ``layout.log``
   * - ``make check-ir``
     - ``scripts/check_ir_levels.py``
     - ``ir.log``
   * - ``make test-checks``
     - ``scripts/test_checks.sh``, every check on bad inputs
     - ``tests/``

The inputs are sign-off's outputs under ``build/signoff/<level>/``
(``SIGNOFF_DIR``) and the flow's results under ``build/flow/<level>/results/``
(``BUILD_DIR``). ``FLAT_JOBS`` sets the number of parallel timing sessions
(2), and ``FLAT_TIMEOUT`` the time limit of each in seconds (3600). Each
script also takes its inputs from the environment: ``TOP_DIR``, ``LANE_DIR``
and ``PAIRING_DIR`` for the flat timing, and ``TOP_ODB``, ``LANE_ODB`` and
``PAIRING_ODB`` for the layout checks.

Flat timing
-----------

Each session loads one corner and one mode. It reads the ASAP7 NLDM libraries
of the corner in the RVT, LVT and SLVT flavors and the Liberty of both SRAMs,
then ``layout/final.v`` of every level, and links ``scp_top``. The top's
``parasitics/<corner>.spef`` is read as it is, and each partition's under its
instances with ``read_spef -path`` (``u_lane0`` to ``u_lane3`` with the lane's,
``u_pairing`` with the pairing partition's). A driver that has loads but no
parasitics stops the session, since it means that a SPEF does not belong to
its netlist.

The constraints are the top's (``constraints/scp_top_func.sdc`` or
``scp_top_shift.sdc``), read as sign-off reads them: clocks propagated,
on-chip variation, recovery, removal and clock gating checks on. The SRAMs
have only a typical view, so they get the partitions' own derate of 10% in
place of 5%. Port delays count from the mean clock arrival over the registers
of all levels, SRAMs included, where the top's own sign-off takes the top's
registers only, so the figures of the port paths differ slightly between the
two.

Besides the worst slack and total negative slack of each session, the worst
setup and hold path of every crossing between levels is reported.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
   * - ``distributor_to_lane``
     - top registers
     - registers in ``u_lane0`` to ``u_lane3``
   * - ``lane_to_top``
     - lane registers
     - top registers
   * - ``lane_to_pairing``
     - lane registers
     - registers in ``u_pairing``
   * - ``pairing_to_lane``
     - pairing registers
     - lane registers
   * - ``pairing_to_output``
     - pairing registers
     - ``pair_valid``, ``pair_data``

Clock arrivals are taken midway between the early and the late arrival, as
the port budgets take them. The timer has no arrival at a hierarchical pin, so
the arrival at a tap is that at the cells which the tap drives inside its
partition (the root of the partition's tree). It includes the partition's own
wire from its pin to that cell, which is equal in the four lanes. The
insertion delay is the latest arrival at a flip-flop's clock pin of each
clock, and the skew the latest minus the earliest. The SRAMs' clock pins are
left out of both. Registers on ``axi_clk`` are
counted with that clock, whose arrival includes the path through the clock
gate.

Layout checks
-------------

The databases are ``6_final.odb`` of each level. A cell is counted when its
master has a signal pin, which leaves out taps, fill and decap. Macros and
partitions are counted apart.

- Utilization: the starting utilization is the cell and macro area of the
  partition's ``2_1_floorplan.odb`` over the routed core, counted as
  ``scripts/check_floorplan.tcl`` counts it. It must lie within one point of
  the target. The utilization of the routed cells and macros is printed
  beside it.
- Channels: west (die edge to the lanes), south (die edge to the south
  lanes), center (between the lane rows), between the lane columns, lanes to
  pairing, east and north (pairing and lanes to the die edge).
- SLVT share: cells whose master ends in ``_ASAP7_75t_SL``. The whole block
  counts each lane four times.
- Hold buffers: hold repair (``repair_timing -hold``, in the flow's clock tree
  and global routing steps and in the top's ECO stage) names each buffer and
  delay cell that it inserts ``hold<n>``, and the partitions' routed hold
  pass names the buffers that it puts in front of short endpoints
  ``hold_mend_<round>_<n>``. The check counts the cells of both names. The
  count from the ``RSZ-0032`` and ``FLW-0972`` lines of the level's logs is
  printed beside it for comparison.

IR drop across levels
---------------------

The static drop of each rail is read from the ``ir`` check of each level's
``report.json`` (items ``drop/VDD`` and ``drop/VSS``). The larger of the two
partitions' drops is added to the top's, because a partition's supply pins
sit at the top's drop.

Tests
-----

``make test-checks`` runs each check on the cases in ``tests/cases/checks``:
sign-off reports for the IR drop (``ir/``), session figures for the flat
summary (``flat/``), and two scripts that make bad databases and views from
the flow's results (``layout_mutations.tcl`` and ``placed_views.tcl``). Every
case but ``pass`` must fail. The layout cases spoil one property each (SLVT
cells, cells named as hold buffers, a wider channel, a smaller floorplan), and
the flat timing cases give a wrong corner, a missing SPEF, another
partition's SPEF and a netlist without the partition's module.
