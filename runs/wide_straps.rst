Wide partition straps
=====================

The handed-off top drops 7.08% on VDD and 7.00% on VSS in its sign-off run,
against the top's share of 2.0% (``runs/top_power_grid.rst``). The analysis
draws each partition's current from the middle of each of its M5 supply
straps. This record finds how much of the drop any top grid can remove,
sizes a third grid from that, and builds it through the top's route.

Probes
------

Each probe rebuilt the grid of the handed-off top's database (route of
a558711, ECO stage of 15bd1bb) with ``pdngen`` and ran OpenROAD's
``analyze_power_grid`` on each supply. Instance powers are those of the
top's sign-off run (``power/instances.tsv``), each lane at 46.9 mW and the
pairing partition at 33.9 mW as their own runs give them, the sources are
the bump points of ``signoff/scp_top.toml``, and the layer resistances are
the kit's values that the sign-off run uses. On the handed-off grid the
probe reads 48.3 mV (6.90%) on VDD and 48.9 mV (6.99%) on VSS, against the
sign-off run's 7.08% and 7.00%.

A wider partition strap was taken as a top-level M5 strap of that width laid
over each partition strap, with the top's via stacks landing on it. The
probe scripts were not kept.

.. list-table:: Worst drop (mV) at a partition's supply pin
   :header-rows: 1

   * - Grid
     - Partition straps
     - VDD
     - VSS
   * - handed off: M8 2.0 um, one of each supply every 10 um
     - 0.12 um
     - 48.3
     - 48.9
   * - M8 2.0 um in pairs 1.0 um apart, one pair on each partition's middle
     - 0.12 um
     - 42.4
     - 39.0
   * - M8 1.0 um in pairs 0.4 um apart every 5.5 um (breaks M8.S.8)
     - 0.12 um
     - 32.4
     - 30.8
   * - pairs on the partitions' middles, as above
     - 0.312 um
     - 21.4
     - 20.6
   * - pairs on the partitions' middles, as above
     - 0.408 um
     - 19.0
     - 18.2

The top's own cells drop 8 to 10 mV in every probe. With 0.12 um straps the
current of each strap passes the strap itself (3.9 ohm per micron) and one
column of eight cuts in each via layer from M5 to M8 (about 3.5 ohm per
stack), so no arrangement of the top's mesh reaches 4%. A wider strap lowers
both, since the stack then takes five columns of cuts. M5 allows at most
0.48 um (M5.W.2), and ``pdngen`` takes widths in steps of 0.096 um, so the
straps take 0.408 um. M8 straps of 2.0 um need 1.0 um between them
(M8.S.8). The best probe, 2.71% on VDD, is still over the top's 2.0% at the
sign-off configuration's macro power, which counts each memory at about
twice the specification's estimate (README).

Third grid
----------

The third grid was built in an empty build folder on a branch from
60a7536, with two changes and nothing else:

* ``flow/scripts/partition_pdn.tcl``: M5 straps of 0.408 um (0.12 before),
  with the rails' via stacks to M5 held to two columns of cuts
  (``add_pdn_connect -max_columns 2``), as on the narrow strap.
* ``flow/scripts/top_pdn.tcl``: M8 straps of 2.0 um in pairs of both
  supplies, 1.0 um apart, one pair centred on the middle of each lane row and
  of the pairing partition, the pairs repeating every tenth of the distance
  between the lane rows' middles (11.02 um).

Both partitions were routed again at their thread counts. The lane's full
``signoff run`` gives SIGNOFF PASS with 28 checks, as before:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0.12 um straps (handed off)
     - 0.408 um straps
   * - setup at SS
     - +10.6 ps
     - +22.4 ps
   * - hold at FF
     - +10.4 ps
     - +16.5 ps
   * - own static drop
     - 0.42%
     - 0.33%
   * - signal wire
     - 119,406 um
     - 120,495 um
   * - global-route capacity used
     - 24.29%
     - 25.13%

The pairing partition's ``route_hold.tcl`` left hold endpoints after its two
rounds and, with the Makefile of that branch, ran again when the top's
targets reached back into the partition, which repaired and routed it
again (the stamp files of d290850 stop that second pass).

The pairing partition's full run then gives SIGNOFF FAIL: setup at SS
misses by 26.2 ps on six chain-bus inputs (6 of 10,664 endpoints, the worst
from ``chain_data[337]`` to its intake buffer), against +39.3 ps handed
off, with hold +16.8 ps and its own drop 0.28% (0.30% before). The cause of
the setup miss was not traced; it has to be closed before this grid can be
handed off.

The top was then built to its route (10 threads). Its route is clean, but
before the ECO stage it misses setup by 263.3 ps at SS, on a chain-bus net
from lane 2 to the pairing partition that the global route's repair left
unbuffered (124.9 fF, 2.5 ns of transition at the pairing partition's pin),
and hold by 19.7 ps at FF. The handed-off route, as the complete build of
``runs/repeat_builds.rst`` reports it, missed by 25.4 ps and 6.4 ps before
its ECO stage.

The top's route has no supply connection on the H-tree's 41 cells, which
the handed-off top has after its ECO stage (``global_connect`` skips cells
marked do-not-touch until they are released). With those connections made in
a copy of the route, ``signoff run --only ir`` gives:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 684 s
           fail drop/VSS: 2.4351 % (at most 2), 17 mV at u_lane3 (162.192, 60.34)

   drop/VDD: 1.8254 % (at most 2), 12.8 mV at u_lane1 (162.672, 170.611)

.. list-table::
   :header-rows: 1

   * - Static drop
     - Handed-off top
     - Third grid, at the top's route
   * - VDD, top
     - 7.08%
     - 1.83%
   * - VSS, top
     - 7.00%
     - 2.44%
   * - VDD, lane and top
     - 7.50%
     - 2.16%
   * - VSS, lane and top
     - 7.41%
     - 2.77%

The figures across the levels add the lane's own worst drop (0.42% before,
0.33% with the wide straps, from its sign-off run) to the top's, as ``make
check-ir`` does; that script was not run on this branch. The VSS figure is
worst at the south lanes' middle, which lies on a row of VDD bumps, 12 um
from the nearest VSS row. The drop is measured before the ECO stage,
whose repairs change the cells and so the power.

Decision
--------

The third grid meets the VDD share of the top and the 3% across the levels,
and misses the top's VSS share by 0.44%. It has not been through the ECO
stage, whose rounds close the setup and slew misses of the top's route, and
its pairing partition misses setup, so the hand-off keeps the 2.0 um mesh
and its 7.08% and 7.00%. The two script
changes above are the next grid of the top and both partitions, to be taken
through the ECO stage and sign-off.

Denser top mesh
---------------

The third grid's top misses the VSS share because the south lanes' middle
lies on a row of VDD bumps, 20 um from the VSS bump rows on either side, so
their current reaches a VSS bump through M8 and M9 over that distance. The
probe above was repeated on a copy of the third grid's
route with the grid rebuilt by ``pdngen``, at the same instance powers and
bump points. Its VSS figures equal the sign-off run's within 0.01%. On VDD it
reads the pairing partition 4.5 mV worse than the sign-off run does (not
traced), so only the change between probes is used there.

.. list-table:: Probe, worst drop on either supply
   :header-rows: 1

   * - Top mesh
     - VDD
     - VSS
   * - third grid: M8 pairs of 2.0 um every 11.02 um, M9 every 20 um
     - 2.47%
     - 2.43%
   * - M9 every 10 um
     - 2.12%
     - 2.07%
   * - M9 every 8 um (``pdngen`` left out some straps, not used)
     - 2.32%
     - 2.23%
   * - M8 pairs of 1.75 um every 5.51 um, M9 every 10 um
     - 1.46%
     - 1.90%
   * - M8 pairs of 1.5 um every 5.51 um, M9 every 10 um
     - 1.51%
     - 1.91%

The fourth row is the top's grid from 06750c4 on. Its M8 pairs keep 1.0 um
between the straps (M8.S.8), and the pairs of each supply repeat twice as
often as before, so the via stacks down to the partitions' M5 straps and the
channels double in number. Those stacks take M6 and M7 area from the top's
buses, which the top's global route has to show.
