Implementation plan
===================

Ananke-SCP is built as a top level, ``scp_top``, with four hardened chaining
lanes, ``scp_lane`` (``u_lane0`` to ``u_lane3``), and one hardened pairing
partition, ``scp_pairing`` (``u_pairing``). The ports, formats and behaviour
seen from outside are given in the interface document. This document gives the
partitions, their ports and the physical plan.

Data flow
---------

A beat enters the hit input register at the west edge and is written into the
12-entry input buffer. The distributor reads the head of the buffer, picks a
free lane at the first beat of a pair and streams the pair to that lane on a
broadcast bus with one valid for each lane. It returns a credit for every beat
that leaves the buffer. The lane stores the hits in its intake memories, sorts
each mate by diagonal and walks the sorted hits into chains. Its chain records
and end-of-mate transfers go to the pairing partition on a chain bus of its
own. The pairing partition keeps one slot for each lane, compares the chains
of the two mates of a slot once both end-of-mate transfers have arrived, and
sends the records on the pair output.

Partition ports
---------------

Every partition port is registered inside the partition on the receiving side,
except the ready signals of the chain buses and the pair output. A ready that
is registered on arrival would reach the sender a cycle late, and the sender
could not tell whether its transfer was taken. ``chain_ready`` and
``pair_ready`` therefore come from a flop on the sending side of the ready and
enable the receiver's output register and FIFO in the cycle in which they
arrive.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock tap
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``hit_valid``
     - in
     - 1
     - a beat of this lane's pair is on ``hit_data``
   * - ``hit_data``
     - in
     - 144
     - beat, as at the top's hit port
   * - ``cfg_gap``
     - in
     - 16
     - gap tolerance of the pair, valid with its first beat
   * - ``cfg_insert_min``, ``cfg_insert_max``
     - in
     - 16, 16
     - insert-size window of the pair, valid with its first beat
   * - ``cfg_orientation``
     - in
     - 4
     - orientation mask of the pair, valid with its first beat
   * - ``hit_ready``
     - out
     - 1
     - the lane takes a new pair from the next beat on
   * - ``chain_valid``
     - out
     - 1
     - a transfer is on ``chain_data``
   * - ``chain_last``
     - out
     - 1
     - the transfer is an end-of-mate transfer
   * - ``chain_data``
     - out
     - 128
     - chain record or end-of-mate transfer
   * - ``chain_ready``
     - in
     - 1
     - the pairing partition takes the transfer
   * - ``hits_dropped``, ``chains_dropped``
     - out
     - 32, 32
     - status counters

A lane registers ``hit_valid`` on arrival, so when the first beat of a pair
reaches its input register at edge *e*, ``hit_ready`` is low from edge *e* + 1
until the intake memories are free again. The distributor, which registers
``hit_ready`` in turn, ignores the ``hit_ready`` of a lane for the two edges
after it has sent the lane a first beat. Once a pair has started, the lane
takes one beat in every cycle in which ``hit_valid`` is high, until the beat
with the last-of-pair bit. The distributor never starts a pair on a lane whose
``hit_ready`` is low.

For each pair a lane sends the chain records of mate 0 in index order followed
by the end-of-mate transfer of mate 0, and likewise for mate 1. The two mates'
transfers may interleave. Every transfer of a pair comes before any transfer of
the lane's next pair.

.. list-table:: Chain record on ``chain_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - pair tag
   * - 119
     - mate
   * - 118
     - strand
   * - 117:86
     - reference start
   * - 85:54
     - reference end
   * - 53:38
     - read start
   * - 37:22
     - read end
   * - 21:7
     - score
   * - 6:0
     - hits minus one

.. list-table:: End-of-mate transfer on ``chain_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - pair tag
   * - 119
     - mate
   * - 118:112
     - chains sent, 0 to 64
   * - 111
     - the mate had more than 128 hits
   * - 110
     - the mate had more than 64 chains
   * - 109:94
     - insert-size minimum of the pair
   * - 93:78
     - insert-size maximum of the pair
   * - 77:74
     - orientation mask of the pair
   * - 73:0
     - zero

The window and the orientation travel with both end-of-mate transfers, so the
pairing slot takes the settings that the pair was copied with, even when the
lane has already taken the next pair with other settings.

Pairing partition
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock tap, reset from the top's reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``chain_valid``, ``chain_last``, ``chain_ready``
     - in, in, out
     - 4, 4, 4
     - chain buses, bit *k* for lane *k*
   * - ``chain_data``
     - in
     - 512
     - bits 128 × *k* + 127 to 128 × *k* for lane *k*
   * - ``pair_valid``, ``pair_data``, ``pair_ready``
     - out, out, in
     - 1, 128, 1
     - the top's pair output, driven from the partition's output registers

The slot of lane *k* takes the lane's chains at addresses 64 × *k* plus the
chain index of ``M0`` (mate 0) and ``M1`` (mate 1). A lane's transfers wait
in two input registers of the partition, and ``chain_ready`` of the lane is
low while both are full. From a pair's second end-of-mate transfer until its
end-of-pair record is written to the output buffer, the partition takes at
most one more transfer from that lane.

Size
----

The cells of every level were counted at the first synthesis of the flow
(Yosys and ABC on the ASAP7 libraries at the slow corner, before placement,
buffers included).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Instances
     - Cells in the block
   * - ``scp_lane``
     - 21,224
     - 2,686
     - 4
     - 84,896
   * - ``scp_pairing``, 8 comparators
     - 33,460
     - 4,323
     - 1
     - 33,460
   * - ``scp_pairing``, 4 comparators
     - 26,429
     - 3,465
     - 1
     - 26,429
   * - ``scp_top``, own logic
     - 9,448
     - 1,390
     - 1
     - 9,448

At 8 comparators the block has 127,804 cells. ``PAIR_COMPARATORS`` is set to
4, the value nearest the estimate of 111,000 cells, which gives 120,773. Four
comparators keep the workload at one pair every 32 cycles: at 8 chains per
mate ``M0`` is busy 8 + 8 × 2 = 24 cycles per pair, and the partition alone
finishes a pair every 29.6 cycles with all lanes sending. The total stays 9%
above the estimate, so the planned size is corrected to 121,000 cells. The
difference lies in storage that the function needs and that the estimate did
not count: each lane holds two chain FIFOs and the prefetch streams of both
merge loops, and the pairing partition an output buffer of eight records and
the mate-1 register bank. ASAP7 has no flip-flop with an enable, so every
held register also costs a multiplexer.

The pair extension record (``doc/interface.rst``), added after the RTL
freeze, carries each chain's read start, read end and hit count to the pair
output. The pairing partition then stores 119 bits of each chain instead of
80 and holds an 80-bit extension beside each of its eight output entries. At
the flow's synthesis of the commit that added it, the partition has 34,090
cells and 4,500 um2 of cells beside its two memories (26,429 and 3,465 um2
before), and the block about 128,400 cells.

Partition budgets
-----------------

Every partition port is registered at both ends, so a path across a partition
boundary runs from a register in one level through the channel to a register
in the next. Of the 938 ps period, 28 ps of setup uncertainty leave 910 ps,
which are split into 300 ps inside the sending partition (clock to output and
the wire to its pin), 310 ps for the top's wire and repeaters across the
channel, and 300 ps inside the receiving partition (pin to register, setup
included). An input therefore arrives 610 ps after the clock edge, and an
output must leave 610 ps before the next edge. Port delays count from the mean
clock arrival at the partition's own registers, so the insertion delay of each
partition drops out and only the spread between the taps remains.

For hold, an input may change right at the clock edge, and an output must hold
for 20 ps after it, which covers the 20 ps arrival spread across the five taps.
The pair output goes from the pairing partition's output registers straight to
the top's pins beside its east edge. Its budget is the top's 420 ps plus 40 ps
for the short wire and port buffer in the top. In shift mode every port has
4 ns of the 10 ns period, as at the top.

Hold inside a partition reads up to 6 ps worse in flat timing than in the
partition alone, so every partition is repaired with margin. The repairs
before routing aim at 18 ps of hold slack. A routed partition whose hold slack
falls under 8 ps at either corner, or whose setup slack is negative, is
repaired with its extracted parasitics and routed again.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - lane
     - ``rst_n``, ``scan_en``, ``scan_in``, ``hit_valid``, ``hit_data``,
       ``cfg_*``, ``chain_ready``
     - 610, 0
     -
   * - lane
     - ``scan_out``, ``hit_ready``, ``chain_valid``, ``chain_last``,
       ``chain_data``, ``hits_dropped``, ``chains_dropped``
     -
     - 610, −20
   * - pairing
     - ``rst_n``, ``scan_en``, ``scan_in``, ``chain_valid``, ``chain_last``,
       ``chain_data``
     - 610, 0
     -
   * - pairing
     - ``scan_out``, ``chain_ready``
     -
     - 610, −20
   * - pairing
     - ``pair_ready``
     - 460, 0
     -
   * - pairing
     - ``pair_valid``, ``pair_data``
     -
     - 460, −20
   * - both, shift mode
     - every port but ``clk``
     - 4000, 0
     - 4000, −20

Floorplan
---------

Each partition's core follows from its cell and macro area at its
utilization, and the top's die from the partitions and the channels between
them. The figures are those of the first placement (``runs/first_placement.rst``).
Once the top was laid out, the pairing partition's width (63.936 um) and
pins were held there, so that a rebuild of the partition fits the top's
layout; the netlist of the frozen RTL started at 52.09% utilization. The pair
extension took the partition to 61.0% at that width, so its width again
follows from the starting utilization (74.682 um at 52%), its pins are placed
in their windows on the west and east edges, and the top's die widens with
it. The table gives the figures of the first placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cell area (um2)
     - Macro area (um2)
     - Utilization
   * - ``scp_lane``
     - 99.2 × 99.2
     - 2,889
     - 2,167
     - 53.8% (target 54%)
   * - ``scp_pairing``
     - 63.9 × 209.4
     - 3,832
     - 2,809
     - 51.9% (target 52%)
   * - ``scp_top``
     - 290.7 × 221.4
     - 1,601
     - partitions
     -

The four lanes form a 2 by 2 block in the west. The north lanes are mirrored
copies (MX), so every lane's pins lie on its edge that faces the center
channel, on M5, with the clock pin at the middle of that edge. Within a lane
the memories of mate 0 and the intake memory ``I0`` form the west column
(mirrored, pins facing east) and those of mate 1 and ``I1`` the east column,
flush with the core edges and ordered B, A, I from the channel side outwards,
6.48 um apart. The pairing partition takes the lanes' full height on the
east, with ``M0`` and ``M1`` flush with its east edge above and below the pair
output pins, and its 531 chain and control pins in a window of about 40 um on
its west edge, centred on the center channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Holds
   * - west
     - 11.66
     - hit input registers, input buffer, distributor, credit register
   * - center
     - 10.96
     - hit bus, chain buses, H-tree trunk and branches
   * - south
     - 10.80
     - register port, clock gate, reset registers, scan ports
   * - between the lane columns
     - 4.05
     - repeaters
   * - lanes to pairing
     - 8.36
     - chain bus repeaters

The die is 1.31 times as wide as tall, against about 1.2 in the first
estimate, because the pairing partition came out wider than estimated. Top
pins lie on M6 on the west (hit port) and east (pair output) edges and on M7
on the south edge.

Clocking
--------

``clk`` enters on M7 at the middle of the south edge, below the gap between
the two lane columns. The H-tree is built by a script of the top's flow ahead
of the clock tree step, from objects that it finds in the database. A root
buffer (``BUFx24``) beside the pin drives the trunk, an M7 wire of about
110 um up the gap between the lane columns to the middle of the lane block,
where a second ``BUFx24`` drives the two branches west and east along the
center channel on M6. At the end of each branch a ``BUFx16f`` sits midway
between the taps of a lane column and drives both across the channel. The
east branch runs on past the lane column to a driver of the pairing tap
beside that tap, so that its long run stays on M6. The script chooses that
driver's size from the measured arrivals; where no size balances it, pads go
in front of the lane branches or of the pairing driver.
The pairing partition's own tree is about 25 ps longer than a lane's at SS
and 16 ps at FF, so its tap leads the lanes' taps by up to 8 ps. That keeps
the five taps within 20 ps and brings the registers of the two levels closer.

The top's own registers lie in the west, south and center channels. A single
tree over all of them came out with the west channel 100 ps later than the
center channel, so they hang off the end of the trunk through one root
buffer for each channel. The registers behind the clock gate have one root
for each channel behind the gate, and the gate sits beside the driver of its
enable, whose budget counts from the registers' arrival while the gate is
clocked early. The tree builder grows a sub-tree on each root and on no other
net. Each root is then padded with ``BUFx4f`` buffers until its registers'
mean arrival, averaged over SS and FF, matches that of the partitions'
registers, which is the tap's arrival plus the partition's clock tree path
from its Liberty view; the gate's registers are padded in front of the gate
first. The H-tree and its pads are fixed and kept from repair.

The figures below are measured after the clock tree step, with estimated
parasitics, and with one corner loaded at a time, because with both the gated
clock takes the other corner's delays up to its gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Tap spread
     - 20 ps
     - 7.4 ps
     - 7.0 ps
   * - Insertion delay, pin to any register
     - 595 ps
     - 323 ps
     - 206 ps
   * - Insertion delay through the clock gate
     - 714 ps
     - 310 ps
     - 205 ps
   * - Register skew across the levels
     - 100 ps
     - 34 ps
     - 30 ps

The clock is routed before any other net, in two passes of global and
detailed routing (``flow/scripts/top_htree_route.tcl``). The H-tree goes
first and stays on M6 and M7, apart from the short drops to the pins: its
trunk is 111 um of M6 and 114 um of M7, and its branch 158 um of M6 along
the center channel. The sub-trees follow with M4 and M5 allowed, which the
channels have free. The buses then route round the clock. Routed in one pass
with the buses, the clock went round the center channel, whose M6 the buses
fill. With the clock's M6 and M7 rule, one sub-tree net ran 502 um of wire
for 86 um of extent, and with M4 and M5 allowed the center sub-tree still
reached 443 ps at SS in the global-route estimate.

Extracted on its own, the routed clock gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Taps
     - 120.3 to 125.7 ps
     - 79.2 to 83.7 ps
   * - Partitions' registers, mean
     - 284.6 ps
     - 181.6 ps
   * - Top's registers on ``clk``
     - 264.2 to 296.7 ps
     - 165.2 to 198.6 ps

The global router's estimate of a net that already has wires comes out far
too fast (taps at 80 ps at SS), so hold is not repaired at global routing.
Slew is, and hold is repaired on the extracted route by the top's ECO stage
(``make top-eco``), which works on a copy of the routed top in two rounds
and a last step. Only new and resized cells move. The nets that a round
changes are timed on estimates of their wires, while every other net keeps
its extracted parasitics, and are timed again on their global routes
before the detailed route.

The first round (``flow/scripts/top_eco_repair.tcl``) repairs slew to the
cells' own limits, moves each register that lies more than 30 um from its
sub-tree leaf buffer to the nearest leaf buffer of the same clock, pads
each sub-tree with ``BUFx4f`` buffers behind its root and in front of its
early leaf buffers to the partitions' mean register arrival at SS, reads
the constraints again for the port budgets of the padded tree, and repairs
setup and hold. The global router runs in incremental mode: it keeps the
routes of every other net, counts them against the capacity and routes
only the changed nets, the most critical 30% of them on layers chosen by
resistance.

The second round (``top_eco_transition.tcl``) repairs slew against the
320 ps that sign-off's constraints set on every pin. That limit falls on
the top's nets into partition pins, which run round the lane block (row S3
of the design review), and their repeaters land in the center channel, so
their nets are routed by a full global route, which may take them round
the lane block again. Setup and hold are then repaired once more, with
incremental routing.

Each round's detailed route runs in a session of its own
(``top_eco_route.tcl``). A route that stops on a pin without an access
point (DRT-1231) leaves the pin in a file, and the next session routes that
pin's net again first, since a route started again in the same session
stays at its violations. Where a detailed route leaves violations, the nets
that they name lose their wires and are routed again, up to three times
(``top_eco_violations.tcl``). The last step (``top_eco_vt.tcl``) gives the
cells of paths that still miss setup at SS, with a 10 ps margin for flat
timing, a faster Vt flavor of the same footprint, which needs no new wire.

Every round and step stops with an error when it would hand back a top
that is slower in setup at SS, or that has more pins over their transition
limit as sign-off counts them, than the top that it was given. The second
round trades setup for transitions, so it is held to the routed top's
setup instead of the first round's. The partitions' repair on the routed
block (``route_hold.tcl``) is held to the same rule.
With both corners loaded, the session gives ``axi_clk`` one source latency
at both corners, up to 24 ps off at the gate's output, so that error is
added to the hold uncertainty between the two clocks for each repair, and
taken off before the constraints are written.

Each partition builds its own tree from its clock pin, of ``BUFx12`` (LVT)
buffers, with clock wires estimated at the resistance of M5. The SRAMs'
clock pins are taken off the clock before the tree is built and joined to
the nearest leaf buffer that drives registers afterwards; left on, the tree
builder gives them a macro tree of their own, clocked well ahead of the
registers. The routed partitions, with one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Partition
     - Register insertion delay, SS (ps)
     - Spread, SS (ps)
     - Register insertion delay, FF (ps)
     - Spread, FF (ps)
   * - ``scp_lane``
     - 155 to 183, mean 164
     - 28
     - 91 to 108, mean 96
     - 17
   * - ``scp_pairing``
     - 175 to 206, mean 186
     - 31
     - 102 to 123, mean 111
     - 21

Scan
----

Every flip-flop is a scan flip-flop (``SDFH``), swapped in after synthesis.
Each partition has two chains, from ``scan_in[0]`` to ``scan_out[0]`` and from
``scan_in[1]`` to ``scan_out[1]``, stitched by placement before detailed
placement, so that the chains are in the database before the clock tree is
built. A buffer beside each scan pin joins the pin to its chain; the RTL ties
``scan_out`` low, and the flow replaces that tie by the last flip-flop of the
chain. Where the flow separates two flip-flops of a chain by hold buffers,
these are plain buffers.

``SDFH`` has only ``QN``, so every link runs from ``QN`` to the next
``SI`` and each flip-flop inverts. The flip-flop at position *i* of a chain,
counted from 1 at ``scan_in``, holds the bit shifted in *i* cycles earlier,
inverted *i* − 1 times, and ``scan_out`` gives that bit inverted once per
flip-flop of the chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flip-flops (inversions)
     - ``scan_out`` after that many shifts
   * - ``scp_lane``
     - 0
     - 1,703
     - ``scan_in[0]`` inverted
   * - ``scp_lane``
     - 1
     - 1,703
     - ``scan_in[1]`` inverted
   * - ``scp_pairing``
     - 0
     - 3,465
     - ``scan_in[0]`` inverted
   * - ``scp_pairing``
     - 1
     - 3,465
     - ``scan_in[1]`` inverted
   * - ``scp_top``
     - 10
     - 1,164
     - ``scan_in[10]``
   * - ``scp_top``
     - 11
     - 1,164 and a lockup latch
     - ``scan_in[11]``

At the top, ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` are the chains of
lane *k*, and ``scan_in[9:8]`` and ``scan_out[9:8]`` those of the pairing
partition. Chains 10 and 11 hold the top's own 2,328 flip-flops, stitched after
placement by a nearest-neighbour walk that starts at each chain's
``scan_in`` pin. Chain 10 takes 1,164 of the 2,194 flip-flops on ``clk``.
Chain 11 takes the other 1,030, then a lockup latch (``DLLx1``, open while
``clk`` is low) and the 134 flip-flops behind the clock gate of ``axi_clk``,
because the two groups hang off the trunk on different sub-trees. The latch holds the
last ``clk`` flip-flop's state for half a cycle and does not invert.

The two chains of a partition differ by at most one flip-flop. The second
stage of the reset pipeline always follows its first stage in the chain, so
no chain ends on the first stage and that stage feeds nothing outside its
pipeline. The top's reset pipelines join its chains in the same way. The
order of each chain is written to ``scan_chains.rpt`` in the partition's
reports. ``scan_en`` is held at 0 in functional mode; the chains
shift at 10 ns.

Power
-----

Each partition has M1 and M2 rails, M5 straps of 0.408 um every 5.4 um,
which are also its supply pins and reach the memories' M4 supply pins, and
M3 straps halfway between them that join M5 through the rails. The top has
rails and M5 straps in the channels, a mesh of vertical M9 straps of 2.0 um,
one of each supply every 10 um, and horizontal M8 straps of 1.75 um in pairs
of both supplies every 5.51 um, and via stacks from M8 down to the channels'
M5 straps and the partitions' M5 pins. One M8 pair is centred on the middle of
each lane row and of the pairing partition. A stack's M6 pad may be at most
0.64 um high, so a stack takes four rows of cuts in the channels and eight
over the partitions, whose current it carries. The static IR-drop limit of 3%
per rail is shared as 1.0% inside each partition and 2.0% in the top, because
the drops of the levels add.

The mesh is fed from above by a bump array on the M9 straps. The bumps of
each supply lie on a 40 um pitch in both directions: seven VDD bumps in each
of the rows at y = 20, 60, 100, 140 and 180 um, and seven VSS bumps in each
of the rows 20 um above them. Each bump is a 16 um pad centred on an M9 strap
of its own supply (x = 29.08 + 40 k um for VDD, 25.08 + 40 k um for VSS), and
the drop analysis takes it as five source points along that strap under the
pad. Those are 35 bumps of each supply, and no point of the core is more than
about 28 um from a bump of either supply.

The pitch follows from the drop budget. The memories take 84 mW (24 at 3 mW
and two at 6 mW), and the logic of about 121,000 cells is estimated at a
further 100 mW, so about 190 mW, or 3 W/mm2 over the die. Each bump then
serves a 40 by 40 um square and carries about 8 mA. Seen from a bump, the
straps of one supply form a sheet of about 2 ohm a square along M9 (0.4 ohm a
square, 2.0 um in 10 um) and 1.3 ohm a square along M8 (1.75 um in 5.51 um),
about 0.8 ohm a square together. A source of 8 um radius that feeds a square of
40 um drops I R / (2 pi) ln(20 / 8), about 0.9 mV or 0.13% of 0.7 V. A 60 um
pitch would carry 2.25 times the current per bump over a longer path.

The drop analysis of the top takes each partition as one load on each of its
supply pins, attached at the middle of each of its M5 straps. A lane's
47 mW (its own power figure) then enters its 19 straps at one point each,
about 3.5 mA a strap, and the strap between that point and the nearest via
stack carries all of it. At 0.12 um (3.9 ohm a um), 2.4 um of strap added
about 30 mV, so the straps take 0.408 um (about 1.1 ohm a um), the widest
width under the M5 limit of 0.48 um in the grid tool's steps, and the M8 pairs
cross each partition at its middle, where the current enters. The partition's
current enters its straps along their whole length, so the figure is
pessimistic, and it is reported as measured.
The sign-off command also adds the locked 3 and 6 mW to each memory's own
Liberty power, about 3.0 mW at the workload, so a lane's figure counts its
memories at 6.0 mW each (36.0 of its 46.9 mW) and the pairing partition's at
9.1 mW, 162 mW in all against the 84 mW assumed above.
