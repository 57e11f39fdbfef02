Repeated builds at the handed-off thread counts
===============================================

A route repeats exactly only at the thread count that made it, so the
Makefile now runs each level at the count of its handed-off result (commit
6a58986). This record rebuilds the partitions from a clean checkout in an
empty build folder, and the top's ECO stage from the handed-off route, and
compares the results with the handed-off ones.

Partitions
----------

``make -j2 lane-final pairing-final`` on a clean checkout of 8c0e6c6 with
the Makefile of 9e87d27, in an empty build folder. The first attempt, with
the Makefile of 8c0e6c6, stopped at the lane's floorplan:

.. code-block:: text

   make[1]: *** No rule to make target '.../scp_lane/results/2_1_floorplan.sdc',
     needed by '.../scp_lane/results/2_floorplan.sdc'.  Stop.

The flow's own Makefile writes that file beside the floorplan's database and
has no rule for it, so under ``make -j`` it ran the two out of order. Each
flow call now runs with ``-j1`` (commit 9e87d27), and the two partitions ran
side by side, the lane at 4 threads and the pairing partition at 5, in
36 minutes.

Every stage's database has the SHA-1 of the handed-off one, as the flow's
own log prints it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Pairing partition
   * - ``3_3_place_gp``
     - a05ebf19fd2bd6e57bdd
     - efb5d9e829fa3f95bec4
   * - ``4_1_cts``
     - d158e6885549d93aff63
     - ac7103361bf3f1a62f71
   * - ``5_1_grt``
     - 1be37634d2b96b2490bb
     - 1208aabed81045288edd
   * - ``5_2_route``
     - e613e21f528f97376f23
     - dea04bb3ed1eb320e7f1
   * - ``6_1_fill``
     - a0a409899e1367f6749c
     - e2bdaff5f54128ca3671

The final database, netlist and DEF of both partitions are equal byte for
byte to the handed-off ones. Their GDS files differ in 1,256 and 1,074
bytes, and are equal when the dates of the library and of each structure
are left out (compared record by record with a short script of this run,
not kept). The partitions' views and sign-off runs were not repeated.

Top ECO stage
-------------

``make top-eco -o top-final`` on a clean checkout of 6a58986, in a build
folder whose top route is the handed-off one (route of a558711). The first
round ran at 4 threads, as the handed-off first round did (with the scripts
of eadc235, before its steps moved into ``top_eco.tcl``):

.. code-block:: text

   [INFO FLW-0980] repaired slow: setup WNS -7.7 ps, TNS -7.7 ps; hold WNS 16.5 ps, TNS 0.0 ps
   [INFO FLW-0980] repaired fast: setup WNS 137.5 ps, TNS 0.0 ps; hold WNS 3.5 ps, TNS 0.0 ps

Its database (``6_1_repaired.odb``, SHA-1 72df952109c9efdde99a) and
constraints are equal byte for byte to the handed-off first round's, and
its log gives the same figures and routing passes line for line.

The second and third rounds (6 threads each) then gave the handed-off
``6_2_slew.odb`` (8453f29c6dab9e061af4) and ``6_3_detours.odb``
(9879fbea364e7aed7d10) byte for byte, with the same constraints, and
parasitics that differ only in the SPEF's date line.
The fourth round's detailed route went through the same violation counts in
its first nine iterations (1,570 to 25) and was then stopped, so that work
could land; its database and the stage's final report were not compared.

Complete build
--------------

``make -j2 signoff`` on a clean checkout of 60a7536, in an empty build
folder, with no thread count on the command line. It started at 00:05 (UTC)
and reached the steps below. Files were compared with SHA-1 sums. The top's
DEF and netlist were written from each database by ``write_def`` and
``write_verilog`` and compared byte for byte, and its parasitics without
their date line.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Result
   * - both partitions to their views, side by side
     - 00:48
     - every database, netlist, DEF and view (LEF, Liberty at each corner)
       equal to the handed-off one byte for byte; GDS not compared
   * - lane ``signoff run`` (4 jobs, beside the top's flow)
     - 02:01
     - SIGNOFF PASS, 28 checks pass
   * - pairing partition ``signoff run`` (4 jobs)
     - 03:18
     - SIGNOFF OPEN, 27 checks pass, structure open on its pending row
   * - top to its route (10 threads)
     - 02:00
     - final DEF, netlist, SDC and parasitics equal to the route of a558711
       (the parasitics but for their date line); the databases differ in
       about 1,000 bytes from the global route on, none of them in the DEF
   * - ECO stage, first round (4 threads)
     - 03:48
     - same figures line for line (setup -7.7 ps at SS before the second
       round, hold +3.5 ps at FF); DEF, netlist, constraints and parasitics
       equal to the handed-off first round's
   * - ECO stage, second round (6 threads)
     - 04:33
     - same figures (setup +20.8 ps at SS, hold +10.1 ps at FF); DEF,
       netlist, constraints and parasitics equal to the handed-off second
       round's
   * - ECO stage, third round (6 threads)
     - 04:53
     - same figures (setup +20.6 ps at SS, hold +9.9 ps at FF); DEF,
       netlist, constraints and parasitics equal to the handed-off third
       round's

The run was then continued from the third round's database in the same
build folder: the fourth round, the top's final report, GDS, picture and
views ended without error. Against the handed-off results of 15bd1bb, the
final DEF, netlist and SDC written from the fourth round are equal byte for
byte, and the SPEF differs only in its date line. The final report reads
setup +20.0 ps at SS and 1,179 hold buffers, as handed off.

The top's ``signoff run`` on that result (6 jobs) had reported its checks
as passed, except ir, open on its pending rows as handed off, when the
machine stopped; drc, mutants and the record had not finished, and the project's own checks, scan shift and the four-state reset
simulation were not run. The build folder was lost with the machine, so
those items of the repeat were not run.

The top's databases differ from the handed-off ones from its global route
on, in about 1,000 bytes of the 28 MB database, while every DEF, netlist,
SDC and SPEF written from them is equal, and so is every figure in the logs.
The difference lies in data that the DEF does not carry; it was not traced
further.

With the Makefile of 60a7536, ``make top-views`` reached back into the
partitions' phony targets and ran their placement reports, ``route_hold.tcl``
and views a second time (00:49 to 00:51), while the lane's sign-off run had
just started beside it. That pass changed no content, because
``route_hold.tcl`` found no endpoint to repair and the views came out the
same, but it could have: on the wide-strap branch (``runs/wide_straps.rst``)
the second pass routed the pairing partition again. Commit d290850 gives
each of those script steps a stamp file, so that it runs only when its flow
step's database is newer; rebuilt so over a copy of the lane's results, the
first ``make lane-views`` ran each step once and the second ran none.
