Top routing with the clock routed first
=======================================

Every level was built again from a clean checkout of commit 3163d70 and
later, on a new machine: the lane at 4 threads, the pairing partition at 5
and the top at 12. The routed top of ``runs/frozen_rebuild.rst`` had its
sub-trees' clock nets going round the center channel, and the ECO stages of
``runs/top_eco.rst`` that were to correct this on the routed database needed
two more detailed routes of the whole top. This run moves the correction
into the top's own routing: the clock is routed before the buses.

Partitions
----------

The pairing partition came out exactly as before (setup +37.9 ps at SS,
hold +12.4 ps at FF, ``reports/5_2_corners.rpt``). The lane came out a
little differently from its earlier database, which had been routed again
from an older global route:

.. code-block:: text

   slow: setup WNS 8.8 ps, TNS 0.0 ps; hold WNS 36.0 ps, TNS 0.0 ps
   fast: setup WNS 130.5 ps, TNS 0.0 ps; hold WNS 10.4 ps, TNS 0.0 ps

Its full ``signoff run --record`` ended with ``SIGNOFF PASS scp_lane: 27
passed`` (setup +10.6 ps, hold +10.4 ps, ``runs/signoff.csv``). Detailed
routing took 22 minutes for each partition on this machine.

First attempt: the H-tree routed first
--------------------------------------

``flow/scripts/top_htree_route.tcl`` routed the six nets of the H-tree alone
(global and detailed routing, ``set_nets_to_route``), and the global route of
the rest then allowed M4 to M7 for clock nets. A full ``global_route`` routes
only the nets without wires, and keeps the H-tree as routed:

.. code-block:: text

   H-tree net clock_branch, wire by layer (um): M3 0.1 M4 0.4 M5 0.0 M2 0.0 M6 158.3
   H-tree net clock_trunk, wire by layer (um): M5 0.0 M4 0.1 M3 0.7 M2 0.7 M6 111.0 M7 114.2

The branch, 585 um long in the earlier route, is now straight. The global
route itself still sent the center sub-tree round the channel, and the
estimate put its registers at 316 to 443 ps at SS against 241 ps for the
partitions' registers. The repair at that stage then inserted 1,668 hold
buffers, most of them in the center channel. Detailed routing went from
19,987 violations after the first iteration to 1,137 after the ninth, about
7 minutes an iteration, all of them in the center channel. The run was
stopped there, because it was not converging.

Probes
------

Two short sessions on the routed H-tree showed where the estimates go wrong.
Extracted on its own, the H-tree puts the taps at 120.3 to 125.7 ps at SS,
while the global router's estimate of the same wires gives 80.4 ps, and the
estimate after placement 196 to 226 ps. With every clock net routed alone,
global and detailed, and extracted, the top's registers sit at 244 to 297 ps
at SS against 284.6 ps for the partitions' registers: the tree as built at
the clock tree stage is close to right once its wires are short. The global
router's estimate of nets that were routed in detail earlier is also far off
for the sub-trees (the center sub-tree's registers 222.8 to 226.2 ps, with
the wires all but missing).

Two faults of the tools were met on the way. Incremental global routing
crashes (signal 11 in ``GlobalRouter::addDirtyNet``) in a session that has
run the detailed router, so the clock is routed in a session of its own.
``read_spef`` drops the estimated parasitics of every net that its file does
not hold, so a clock-only extraction can't be merged into an estimate by
reading it.

Second attempt: the whole clock routed first
--------------------------------------------

The clock stage now routes the H-tree on M6 and M7, then the 145 sub-tree
nets with M4 and M5 allowed, and extracts the clock alone
(``reports/top_tree_clock_routed.rpt``):

.. code-block:: text

   slow: taps u_lane0 120.3, u_lane1 125.7, u_lane2 120.3, u_lane3 125.7, u_pairing 122.0 ps; partition registers mean 284.6 ps
   slow: htree_registers_center, 1241 registers, 264.2 to 296.7 ps, mean 281.6 ps
   slow: htree_registers_west, 951 registers, 267.6 to 275.8 ps, mean 271.9 ps
   fast: taps u_lane0 79.2, u_lane1 83.7, u_lane2 79.2, u_lane3 83.7, u_pairing 82.2 ps; partition registers mean 181.6 ps

The global route of the rest repairs slew only, since its estimate of the
routed clock is wrong, and leaves hold to the ECO stage on the extracted
route. Its congestion report shows overflow in the center channel, 13,330
in all on M4 and M6, against 13,756 in the first attempt's global route:

.. code-block:: text

   M4              367684         75107           20.43%            10 /  0 / 7026
   M6              768472        120851           15.73%            10 /  0 / 6195

Detailed routing of this attempt, at 12 threads, went down faster than the
first attempt's (2,805 violations after the first iteration against 4,401,
912 after the fifth against 2,047), and then slowed:

.. code-block:: text

   16523 2805 1822 1388 1092 912 735 588 467 352 252 236 85    iterations 0 to 12, about 4 minutes each
   65                                                          13th iteration (guides tiles), 55 minutes on one thread
   61                                                          14th iteration (guides tiles), 36 minutes on one thread

The remaining violations are M2 and M3 shorts, end-of-line and spacing
markers in the center channel. The run was stopped in its 15th iteration,
since it was no longer converging, so no routed database, GDS, final report
or sign-off figure of the top comes from this flow yet. The top's figures of
the README are still those of ``runs/frozen_rebuild.rst``.

Not done here: the top's finish, its ECO stage (pads and hold on the
extracted route), its views and sign-off, flat timing, register skew and IR
drop across the levels. The center channel's overflow after global routing
is the likely cause of the slow end of detailed routing; the channel is
10.96 um wide against the specification's limit of 12 um.
