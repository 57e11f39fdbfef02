Interface
=========

Ananke-SCP takes the seed hits of one read pair at a time on the hit port,
chains the hits of each mate and pairs the chains of the two mates. Each pair
gives pair records and rescue windows on the pair output, followed by one
end-of-pair record. Settings and status counters are reached over an
AXI4-Lite register port. This document gives everything that is visible at the
top-level ports of ``scp_top``, and is the reference for the testbench and the
reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,066 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset of the ``clk`` domain, active low
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - enable of the ``axi_clk`` gate, high in the ``clk`` cycle before each
       ``axi_clk`` rising edge
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - a hit beat is on ``hit_data``
   * - ``hit_data``
     - in
     - 144
     - ``clk``
     - hit beat
   * - ``hit_credit``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, one credit
   * - ``pair_valid``
     - out
     - 1
     - ``clk``
     - a record is on ``pair_data``
   * - ``pair_data``
     - out
     - 128
     - ``clk``
     - pair record, pair extension, rescue window or end-of-pair record
   * - ``pair_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the record
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - synchronous reset of the register port and the registers, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - scan chain outputs

Every port is sampled or driven at the rising edge of its clock. The AXI4-Lite
protection signals are not implemented.

Clocks
------

``clk`` runs every part of the design except the register port. ``axi_clk`` is
made inside the block from ``clk`` by a clock gate whose enable is
``axi_phase``. The accelerator's clock controller drives ``axi_phase`` high in
every second ``clk`` cycle, so ``axi_clk`` is ``clk`` divided by two and rises
at the ``clk`` rising edges that follow a cycle with ``axi_phase`` high. The
AXI4-Lite master must use the same phase. While ``scan_en`` is high the gate
passes every ``clk`` edge. The two clocks are synchronous and no signal crosses
between them through a synchronizer.

Hit port
--------

Beat format
~~~~~~~~~~~

A beat carries up to two hits of one mate and a sideband.

.. list-table::
   :header-rows: 1

   * - Bits of ``hit_data``
     - Field
   * - 63:0
     - hit 0
   * - 127:64
     - hit 1
   * - 135:128
     - pair tag
   * - 136
     - mate (0 or 1)
   * - 137
     - hit 0 is valid
   * - 138
     - hit 1 is valid
   * - 139
     - last beat of the mate
   * - 140
     - last beat of the pair
   * - 143:141
     - reserved, sent as zero

.. list-table::
   :header-rows: 1

   * - Bits of a hit
     - Field
   * - 31:0
     - reference position, unsigned
   * - 47:32
     - read offset, unsigned
   * - 55:48
     - seed length, unsigned
   * - 56
     - strand (0 forward, 1 reverse)
   * - 63:57
     - reserved, ignored

A pair is sent as the beats of mate 0, the last of which has bit 139 set,
followed by the beats of mate 1, the last of which has bits 139 and 140 set.
Every mate has at least one beat, so a mate without hits is a single beat with
both valid bits low and bit 139 set. All beats of a pair carry the same pair
tag. The valid bits can take any combination in any beat, and valid hits are
numbered in order of arrival within their mate, hit 0 of a beat before hit 1.
The block relies on these rules and does not check them.

Credits
~~~~~~~

The seeder may send one beat for each credit it holds, and holds at most 12.
The block returns one credit for every beat that leaves its 12-entry input
buffer, as a one-cycle pulse on ``hit_credit``. The pulse is high in the cycle
that follows the edge at which the beat leaves the buffer, so credits are
returned in the order of the beats, and the seeder samples a beat's credit one
edge after the beat has left.

Latency is counted in ``clk`` edges. A beat that the block samples at edge *n*
has its credit sampled by the seeder at edge *n* + *L*. *L* is at least 3.
While the distributor neither waits for a free lane nor is held by
``CONTROL.enable``, the credit of a beat sampled at edge *n* is sampled at the
latest at edge *n* + 5 or one edge after the previous beat's credit, whichever
is later. The 12 credits cover the 5
cycles inside the block and 7 cycles outside it, from the edge at which the
seeder samples a credit to the edge at which the block samples the beat that
the credit allows. With a standing queue in the buffer, which follows any stall
of the lanes and the start after a reset, the credit latency equals 12 minus
the seeder's loop. A seeder
whose loop is 7 cycles therefore sees at most 5 cycles at full rate. A faster
seeder sees up to 12 minus its loop after a stall, and loses no throughput.

Initial credits
~~~~~~~~~~~~~~~

The seeder's credit count is cleared by ``rst_n``. Let *R* be the first ``clk``
rising edge at which ``rst_n`` is sampled high. ``hit_credit`` is low before
edge *R* + 24 and high in the 12 cycles that follow edges *R* + 24 to *R* + 35,
so the seeder samples the 12 initial credits at edges *R* + 25 to *R* + 36. The
seeder must count credits from edge *R* + 25 on, which allows up to 24 cycles
for its own reset pipeline. A beat is first accepted at edge *R* + 26. No
returned credit leaves before the initial ones, so beats leave the buffer from
edge *R* + 36 on, and the first beats after a reset can see a latency of up to
12 minus the seeder's loop.

Lane assignment
~~~~~~~~~~~~~~~

Each pair is handled by one of four chaining lanes. At the first beat of a
pair the distributor waits for a free lane and picks the next free lane in
round-robin order, starting from lane 0 after ``rst_n``. The beats of a pair
leave the buffer for their lane at up to one beat per cycle. While
``CONTROL.enable`` is low the distributor starts no new pair, and a pair
already started is finished. A pair starts only if ``CONTROL.enable`` was 1
just before the edge at which its first beat leaves the buffer, as for the
settings copy.

Settings copy
~~~~~~~~~~~~~

At the first beat of each pair the distributor copies the gap tolerance, the
insert-size window and the orientation mask, and the pair is processed with
this copy from chaining to pairing. A register write, or ``s_axi_aresetn``,
therefore applies from the first pair whose first beat leaves the buffer after
it. The copy is taken from the register values held just before the edge at
which the first beat leaves, so a write done at that same edge applies from
the next pair on.

Chaining
--------

Each mate is chained on its own, with at most 128 hits.

1. Hits beyond the 128th of a mate are dropped and counted.
2. The diagonal of a hit is its reference position minus its read offset,
   computed as a 33-bit signed number.
3. The hits are sorted by strand (forward first) and then by diagonal, in
   ascending order.
4. The sorted hits are walked in order. A hit joins the chain of the hit before
   it when both have the same strand and its diagonal exceeds the previous one
   by no more than the gap tolerance. Otherwise it starts a new chain.
5. Chains are numbered from 0 in walk order. Chains beyond the 64th of a mate
   are dropped and counted.

Hits with equal strand and diagonal always fall into one chain, so the order
among them does not affect any result.

.. list-table:: Chain fields
   :header-rows: 1

   * - Field
     - Width
     - Value over the chain's hits
   * - strand
     - 1
     - the hits' strand
   * - reference start
     - 32
     - least reference position
   * - reference end
     - 32
     - greatest of reference position plus seed length over the hits,
       computed in 33 bits, then low 32 bits kept
   * - read start
     - 16
     - least read offset
   * - read end
     - 16
     - greatest of read offset plus seed length over the hits, computed in
       17 bits, then low 16 bits kept
   * - score
     - 15
     - sum of seed lengths
   * - hits
     - 8
     - number of hits, 1 to 128

Pairing
-------

A pair's mate-0 chains *C0[i]* and mate-1 chains *C1[j]* are compared with the
pair's insert-size window [*Wmin*, *Wmax*] and orientation mask *O*. Both
window limits are 16-bit unsigned numbers.

* The insert size of (*i*, *j*) is the greater reference end of the two chains
  minus the lesser reference start, modulo 2\ :sup:`32`.
* (*i*, *j*) is compatible when bit (2 × strand of *C0[i]* + strand of *C1[j]*)
  of *O* is set and *Wmin* ≤ insert size ≤ *Wmax*.
* The partner of *C0[i]* is the compatible *C1[j]* with the highest score, and
  with the lowest *j* among equal scores.

The records of a pair are sent in this order:

1. For each mate-0 chain in index order, a pair record with its partner and
   then the pair extension, or a rescue window if it has none.
2. For each mate-1 chain in index order that is no mate-0 chain's partner, a
   rescue window.
3. One end-of-pair record.

A rescue window is the reference range in which the missing mate is expected,
on the other strand. For a forward chain it runs from reference start plus
*Wmin* to reference start plus *Wmax*. For a reverse chain it runs from
reference end minus *Wmax* to reference end minus *Wmin*. Both limits are
computed modulo 2\ :sup:`32`. The record gives the window's start and its
length, *Wmax* minus *Wmin* modulo 2\ :sup:`16`, so that it also has room for
the chain's read extents.

Pair output
-----------

``pair_valid`` and ``pair_ready`` follow the usual valid and ready rules: a
record moves at an edge where both are high, and ``pair_data`` is held while
``pair_valid`` waits for ``pair_ready``. The records of one pair leave with
no record of another pair between them, and ``pair_valid`` can be low between
two of them. Pairs can leave in
any order, because the lanes finish at different times, so the receiver matches
records to pairs by the pair tag.

Bits 127:126 of each record give its type: 0 for a pair record, 1 for a rescue
window, 2 for an end-of-pair record and 3 for a pair extension. Every pair
record is followed directly by its pair extension, which carries the read
extents and hit counts of both chains. Unlisted bits are zero.

.. list-table:: Pair record
   :header-rows: 1

   * - Bits
     - Field
   * - 125:118
     - pair tag
   * - 117:112
     - mate-0 chain index
   * - 111:106
     - mate-1 chain index
   * - 105
     - mate-0 chain strand
   * - 104
     - mate-1 chain strand
   * - 103:72
     - mate-0 chain reference start
   * - 71:40
     - mate-1 chain reference start
   * - 39:24
     - insert size
   * - 23:8
     - sum of the two chain scores

.. list-table:: Pair extension
   :header-rows: 1

   * - Bits
     - Field
   * - 125:118
     - pair tag
   * - 117:102
     - mate-0 chain read start
   * - 101:86
     - mate-0 chain read end
   * - 85:78
     - mate-0 chain hits, 1 to 128
   * - 77:62
     - mate-1 chain read start
   * - 61:46
     - mate-1 chain read end
   * - 45:38
     - mate-1 chain hits, 1 to 128

.. list-table:: Rescue window
   :header-rows: 1

   * - Bits
     - Field
   * - 125:118
     - pair tag
   * - 117
     - mate of the chain
   * - 116:111
     - chain index
   * - 110
     - chain strand
   * - 109:78
     - window start
   * - 77:62
     - window length
   * - 61:47
     - chain score
   * - 46:31
     - chain read start
   * - 30:15
     - chain read end
   * - 14:7
     - chain hits, 1 to 128

.. list-table:: End-of-pair record
   :header-rows: 1

   * - Bits
     - Field
   * - 125:118
     - pair tag
   * - 117:111
     - mate-0 chains kept, 0 to 64
   * - 110:104
     - mate-1 chains kept, 0 to 64
   * - 103:97
     - pair records sent, 0 to 64
   * - 96
     - mate 0 had more than 128 hits
   * - 95
     - mate 1 had more than 128 hits
   * - 94
     - mate 0 had more than 64 chains
   * - 93
     - mate 1 had more than 64 chains

Registers
---------

The register port is an AXI4-Lite slave with 32-bit data and a 12-bit byte
address, of which bits 1:0 are ignored. It holds one write and one read at a
time. ``s_axi_awready`` and ``s_axi_wready`` are high while the slave holds no
write address and no write data respectively, so the two can arrive in either
order. The write is done at the edge at which ``s_axi_bvalid`` rises, one cycle
after the slave holds both. ``s_axi_arready`` is high while no read is held,
and the read data is taken at the edge at which ``s_axi_rvalid`` rises, one
cycle after the address. A write and a read whose data are taken at the same
edge do not see each other: the read returns the value before the write.
Each ready stays low until its response has been accepted.

Writes honour ``s_axi_wstrb`` byte by byte. A write to an unmapped or read-only
address changes nothing and answers SLVERR (2). A read of an unmapped address
returns zero with SLVERR. All other accesses answer OKAY (0). Bits that a table
does not list read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x41534350
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 1
     - ``enable``: the distributor may start new pairs
   * - 0x008
     - ``GAP_TOLERANCE``
     - RW
     - 15:0
     - 16
     - largest diagonal step within a chain
   * - 0x00C
     - ``INSERT_MIN``
     - RW
     - 15:0
     - 100
     - *Wmin*
   * - 0x010
     - ``INSERT_MAX``
     - RW
     - 15:0
     - 1000
     - *Wmax*
   * - 0x014
     - ``ORIENTATION``
     - RW
     - 3:0
     - 0x6
     - *O*, one bit for each strand combination (forward-reverse and
       reverse-forward by default)
   * - 0x020
     - ``PAIRS_IN``
     - RO
     - 31:0
     - 0
     - pairs whose first beat has left the buffer
   * - 0x024
     - ``PAIRS_OUT``
     - RO
     - 31:0
     - 0
     - end-of-pair records sent on the pair output
   * - 0x028
     - ``STATUS``
     - RO
     - 3:0, 7:4
     - 0x0F (0 during ``rst_n``)
     - lanes free to take a pair (bit *k* for lane *k*); beats in the input
       buffer, 0 to 12
   * - 0x040 + 4 × *k*
     - ``HITS_DROPPED``\ *k*
     - RO
     - 31:0
     - 0
     - hits dropped by lane *k* beyond 128 per mate
   * - 0x050 + 4 × *k*
     - ``CHAINS_DROPPED``\ *k*
     - RO
     - 31:0
     - 0
     - chains dropped by lane *k* beyond 64 per mate

The counters wrap at 2\ :sup:`32` and are cleared only by ``rst_n``. They are
read from the ``clk`` domain, so a read returns the count of events up to and
including the ``axi_clk`` edge at which its address is taken. The ``STATUS`` fields are
sampled likewise.

Resets
------

Both resets are synchronous and active low, and either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - input buffer, distributor, lanes, pairing, pairs in flight, counters
     - registers, register port
   * - ``s_axi_aresetn``
     - 4 ``axi_clk`` cycles
     - register port state, RW registers to their reset values
     - everything in the ``clk`` domain, pairs in flight and their settings

The reset is registered at the pin and passes through reset pipelines, so it
takes hold over the first edges. From the sixth ``clk`` edge after the first
edge at which ``rst_n`` is sampled low, and until the initial credits,
``hit_credit`` is low and ``hit_valid`` is ignored. From that edge on,
``pair_valid`` is low until the first record after the reset, and the counters
read zero. Pairs in flight are lost. Records that leave before that edge
are correct, but a pair whose records are cut short by the reset has no
end-of-pair record, so at that edge a receiver discards the records of any
pair whose end-of-pair record it has not received.

From the first ``axi_clk`` edge at which ``s_axi_aresetn`` is sampled low
and while it stays low, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and a request
in progress is lost without a response, also one whose response was waiting
for its ready at that edge. The ready signals rise at the latest 4
``axi_clk`` cycles after the first ``axi_clk`` edge at which
``s_axi_aresetn`` is sampled high, so the master may assert a request in the
first cycle after reset and it waits for the ready. The registers hold their reset values from
the second ``axi_clk`` edge at which ``s_axi_aresetn`` is sampled low. Pairs
that have left the buffer keep their settings copy. Pairs that leave it from
then on take the reset values.

When both resets are low together, both columns apply. The minimum lengths
cover every reset pipeline of the block, and each reset may start in any
``clk`` cycle, including in the middle of a transfer on any port.

Scan
----

The twelve scan chains are shifted while ``scan_en`` is high, at up to
100 MHz. ``scan_in[k]`` enters chain *k* and ``scan_out[k]`` leaves it. Chains
0 to 7 lie in lanes 0 to 3, two each in order, chains 8 and 9 in the pairing
partition and chains 10 and 11 in the top logic. ``scan_en`` must be low in
functional operation.

Throughput
----------

At 32 hits per mate and up to 8 chains per mate, the block takes one pair every
32 cycles from the hit port, which is the rate at which a seeder fills it at
two hits per beat. Each lane needs under 128 cycles for such a pair, and the
pairing partition needs *n* + *n* × ⌈*n* / *P*⌉ cycles of its mate-0 memory
for *n* chains per mate with *P* comparators (*n* writes and
*n* × ⌈*n* / *P*⌉ comparison reads, so 8 chains per mate take 8 comparison
cycles at *P* = 8). A pair with *n0* and *n1* chains gives at most
2 *n0* + *n1* + 1 records on the pair output, 25 at 8 chains per mate, so the
pair output keeps up while ``pair_ready`` stays high.
