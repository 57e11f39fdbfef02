Top ECO on the routed database
==============================

The first ECO stage below was later replaced by routing the top's clock
before its other nets (``runs/top_clock_route.rst``), and its script was
removed.

The routed top of ``runs/frozen_rebuild.rst`` missed hold by up to 134.8 ps
at FF, and its own registers on ``clk`` arrived from 289 to 503 ps at SS
against 392 to 458 ps for the partitions' registers. This run found the
cause in the routed clock wires and corrected it with two ECO stages on the
routed database (``make top-eco``). The ECO stages as committed do not yet
run to the end: the last repair run stopped in detailed routing (see below).

Cause
-----

The routed clock nets of the top's sub-trees were read from the final DEF
and the SPEF, with Elmore delays computed from the SPEF's resistor network.
Global routing had kept every clock net above the leaf level on M6 and M7,
and the buses fill M6 in the center channel, so these nets went round through
the lane block's south half:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire
     - Extent
     - Resistance to the sinks
     - Elmore delay
   * - ``clknet_2_2__leaf_clock_registers_center``
     - 502 um
     - 86 um
     - 3.0 to 3.6 kohm
     - 98 to 117 ps
   * - ``clknet_0_clock_registers_center``
     - 303 um
     - 70 um
     - 2.6 kohm
     - 36 ps
   * - ``clock_branch`` (H-tree, center to the branch ends)
     - 585 um
     - 160 um
     - 2.9 to 4.2 kohm
     - 68 to 83 ps

The leaf buffers behind the first net received a 400 ps slew and clocked
their registers at up to 503 ps, while the registers of the south sub-tree,
whose wires stayed short, were at 289 ps.

The clock tree step had balanced the sub-trees on wires estimated at M6 and
M7 resistance along their shortest path, so it could not see the detours.
The report of the routing stage, which read 77.5 ps of register skew against
213.8 ps in the final report, had extracted the wires in its own session
without reading them back for each corner. It now writes the extraction and
reads it back, as the final report does.

First stage: the sub-trees routed again
---------------------------------------

``flow/scripts/top_eco_clock.tcl`` removes the wires of the 58 upper nets of
the sub-trees of the top's registers and of the clock gate, and routes them
again with M4 and M5 allowed for clock nets. The H-tree (trunk, branches and
taps) keeps its wires on M6 and M7. In a first attempt the global router was
started in incremental mode from the database, and it kept the old guides:
the rerouted nets came back with the same detours (3,065 ohm against 3,063).
Run in full, it routes only the nets without wires (58 nets, 3,273 um, in
11 seconds) and leaves the rest as routed. Detailed routing swept the whole
block and took 1 h 34 min at 8 threads, from 1,379 violations after the
first iteration to none.

With both corners loaded (the ECO session, see below for the gated clock):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Routed top
     - After the first stage
   * - Taps
     - 237.2 to 252.3 ps
     - 226.8 to 236.9 ps
   * - Registers of the center sub-tree
     - 345.2 to 502.9 ps
     - 310.7 to 398.5 ps
   * - Registers of the west sub-tree
     - 345.7 to 360.3 ps
     - 365.5 to 384.9 ps
   * - Setup WNS
     - +36.6 ps
     - +18.5 ps
   * - Hold WNS at SS and FF
     - -171.9 and -137.5 ps
     - -30.6 and -63.5 ps

Second stage: padding and repair
--------------------------------

``flow/scripts/top_eco_repair.tcl`` pads the sub-trees, reads the
constraints again, repairs slew and hold, and routes the changed nets. Three
runs were made, none of which ends with a database from the committed
script:

* On the database of the first stage, with pads at the roots and at the
  leaf buffers (128 leaf pads, 398 hold buffers, 645 cells new or resized,
  580 nets routed again), detailed routing stopped in its third iteration
  with ``DRT-1231 Pin u_hit_buffer.entry[2][83]$_DFFE_PP_/SI does not have
  access point``, on a net that the repair had not touched.
* The same run again, with the dont-use list set and a retry that removes
  the wires of such a net, reached 1,382 violations after its second
  iteration and then stopped in the retry itself (``invalid command name
  "NULL"``, the pin's cell not found by its name from the log). Not yet
  mended.
* An interim run of an earlier form of the script (pads at the roots only,
  no dont-use list) on the routed top without the first stage routed to no
  violations in 1 h 20 min at 6 threads and went through the final report
  and GDS. Its sign-off run (``--only parasitics,slack,clocks,electrical``)
  gave:

.. code-block:: text

   fail setup/func/SS: -0.32743 ns (at least 0), u_hit_buffer.input_valid$_SDFF_PN0_/QN to u_hit_buffer.entry[0][415]$_DFFE_PP_/D; 77 of 5762 endpoints miss, by 6.281 ns in all
   fail hold/func/FF: -0.000231 ns (at least 0), pair_ready to u_pairing/pair_ready; 1 of 5762 endpoints miss
   fail hold/shift/FF: -0.001285 ns (at least 0), pair_ready to u_pairing/pair_ready; 1 of 5762 endpoints miss
   fail slew/func/SS: 102 pins over; worst _11068_/A1 0.6347 ns (at most 0.32), wire4716/Y 0.616 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst load_slew4690/Y 27.17 fF (at most 23.04), wire4716/Y 26.06 fF (at most 23.04)
   fail slew/func/TT: 74.569 ps (at most 60), u_registers.read_address[1]$_DFFE_PP_/CLK; 1 of 2329 pins over

The hold misses of the routed top (-134.8 ps, 186 endpoints) are gone, and
so are the port skew of the reset pin register and the output hold misses.
Setup now misses by 327 ps. Without the dont-use list, repair took
``HB1xp67`` delay cells as wire buffers (``wire4714``, ``wire4716``, 560 ps
of slew), and the hit buffer's write enable paths run through them. The
interim database is therefore not handed over: it came from a script that
is not committed in that form, and it misses setup. ``make check-layout`` on
it passed every target (top hold buffers 5.93% of the top's cell area).

Not run
-------

A repair run that completes, the top's full sign-off run, flat timing on an
ECO database, and the scan shift and reset simulations on it.
