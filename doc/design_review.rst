Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second review of the plan followed. Each row below is a
fault that was shown with a failing case, the fix now in the plan and the
specification, and the test or run that covers it. Row S3 was found later,
in the top's global route, and is fixed only in part. A run name refers to a run
of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a stall the input buffer keeps a standing queue at one beat per
       cycle. With a seeder whose loop is 3 cycles, each credit then leaves
       about 9 cycles after its beat, against the 5-cycle bound. No buffer
       policy changes this, because the in-order credit latency of a standing
       queue is 12 minus the seeder's loop.
     - serious
     - The 12 credits are split into 5 cycles in the block and 7 outside. The
       interface states the split and the behaviour with a faster seeder.
     - ``credit7`` asserts every latency of at most 5 with a 7-cycle seeder
       after a stall; ``credit3`` prints the latency with a 3-cycle seeder
   * - R2
     - ``rst_n`` alone while the buffer is full and the seeder has no credits
       clears the buffer, so no credit returns and the hit port stops. A beat
       sent in the first cycle after reset is lost.
     - serious
     - The seeder's count is cleared by ``rst_n``, and the block sends 12
       credit pulses once all its ``clk`` logic has left reset.
     - ``reset_core``
   * - R3
     - A write to the gap tolerance lands while a lane is halfway through a
       chain walk, so one pair is chained with two values.
       ``s_axi_aresetn`` alone does the same to every setting.
     - serious
     - The distributor copies the settings at the first beat of each pair and
       the copy travels with the pair. A write or a register reset applies
       from the next pair that leaves the buffer.
     - ``config``, ``reset_axi``
   * - R4
     - A mate without hits sends no chain record, so its pairing slot never
       holds a whole pair and the lane stalls for good.
     - serious
     - Every mate ends with an end-of-mate transfer carrying its chain count.
     - ``limits``
   * - R5
     - Hold repaired to +2 ps inside a lane reads 4 to 6 ps worse in flat
       timing, for example at an SRAM data input, and fails at the fast corner.
     - serious
     - Each partition is repaired with a hold margin of at least 6 ps
       (10 ps planned) on every endpoint.
     - flat timing at the fast corner (``make flat-timing``, ``runs/top_transition.rst``): the ten worst hold paths end at the top's own registers, none inside a partition
   * - R6
     - Each mate-0 chain is written once into ``M0`` and read once per group of
       comparators, so ``M0`` is busy *n* + *n* × ⌈*n* / *P*⌉ cycles per pair,
       33 at *n* = 11 and *P* = 8, over the 32-cycle pair rate. Comparator
       reads and lane writes also collide on the single port.
     - serious
     - The mate-1 register bank is double-buffered, comparator reads win the
       port, and ``PAIR_COMPARATORS`` is chosen only among values that keep the
       workload at one pair per 32 cycles.
     - ``workload`` measures ``cycles_per_pair``; ``pairing16`` prints the
       rate at 16 chains per mate
   * - R7
     - A beat with one valid hit in the middle of a mate makes a 128-hit mate
       take 65 beats, and an intake address made of mate and beat number wraps
       onto the first entry.
     - minor
     - Intake addresses follow a running hit count: hit *k* goes to intake
       memory *k* mod 2 at address {mate, *k* / 2}.
     - ``limits``, 128 hits per mate in single-hit beats
   * - R8
     - With a capture register on the SRAM output, two prefetch entries per
       run no longer cover the read latency, and each merge pass grows from
       about 37 to about 48 cycles, over the lane budget.
     - minor
     - The prefetch depth covers the read latency and the capture register.
     - ``workload`` measures ``cycles_per_pair``
   * - R9
     - ``s_axi_aresetn`` is sampled only at ``axi_clk`` edges, so a minimum
       length given in ``clk`` cycles may cover no ``axi_clk`` edge.
     - minor
     - The minimum length is given in ``axi_clk`` cycles.
     - ``reset_axi``, started in each ``clk`` phase
   * - R10
     - With ``scan_en`` held at 1 in the flow's constraints, the clock gate's
       registers are untimed in the flow, so scan links into and out of the
       register block get no hold repair, and the divided clock is wrong in
       shift.
     - minor
     - The flow's constraints leave ``scan_en`` free. Only the sign-off modes
       hold it by case analysis, and no divided clock is defined in shift.
     - sign-off in mode ``shift`` at the fast corner (the top misses by
       0.9 ps on one scan link) and the scan shift simulation (passes)
   * - R11
     - About 520 chain-input pins at the M6 pitch need about 33 um of the
       pairing partition's west edge, more than the 12 um channel.
     - minor
     - The chain inputs take a window of about 40 um centred on the center
       channel, with an 8 um gap between the lanes and the pairing partition.
     - top global route without overflow (``runs/top_global_route.rst``) and the floorplan check; see also row S3
   * - S1
     - Four lanes take 32-hit pairs in rotation. Pair P starts on lane 0 at
       cycle 0 and is compared after cycle 160, while lane 0's next pair Q
       starts at cycle 128. With the settings stored in the pairing slot at a
       pair's first beat, or one gap register in the lane, a write between
       cycles 0 and 128 makes P use Q's settings.
     - serious
     - The lane carries the gap tolerance with each pair through its stages,
       and the insert-size window and orientation reach the pairing slot in
       the pair's end-of-mate transfers.
     - ``config``, with the write placed between P and Q on one lane
   * - S2
     - The block sends its 12 initial credits once its own logic has left
       reset, but nothing ties this to the seeder's reset pipeline. Pulses
       that arrive before the seeder counts are lost for good, and a seeder
       that leaves reset after all 12 pulses hangs the port.
     - serious
     - The initial credits leave at fixed edges, *R* + 24 to *R* + 35 after
       ``rst_n`` is first sampled high, and the seeder must count from edge
       *R* + 25 on.
     - ``reset_core``, with a seeder that starts counting at edge *R* + 25
   * - S3
     - Found in the top's global route, after the plan. At the east lane
       column (x = 165 um) 732 of the top's placed nets cross from west to
       east: the four chain buses, the hit bus, status and settings. The
       center channel is 11 um high, and the router gives each 0.57 um of
       it 27 to 29 horizontal tracks on M2, M4 and M6, about 540 in all.
       At ten congestion rounds 13,330 units of overflow stayed in the
       channel. At thirty the surplus went over and round the lane block,
       for 41% more wire and wire delays of 100 to 290 ps between the top's
       repeaters.
     - serious
     - Partly fixed. The router takes the surplus round the lane block on
       M7 and the south and north channels, on routes of up to 600 um with
       long runs on M4. Sign-off's constraints hold the partitions' pins to
       320 ps, and before the top's ECO stage 1,134 pins missed that at SS,
       up to 1.66 ns at ``u_pairing/chain_data[256]``. The stage's second
       round puts repeaters on those nets. They land in the center channel,
       and a full global route around the kept wires takes many of their
       nets round the lane block again, so 228 pins stay over the limit at
       SS on the handed-off top (worst ``u_pairing/chain_data[108]``,
       0.835 ns). Setup and hold are met after the stage
       (``runs/top_eco_incremental.rst``). The channel keeps its capacity.
       The same layer assignment at the top's own global route gave
       +35.3 ps after repair, but its detailed route stalled
       (``runs/top_layer_assignment.rst``). The global router derates M6
       above a hardened block to 4 of its 9 tracks in each routing cell,
       although the partitions leave M6 free. Lane pins grouped by bus (hit
       pins west, chain pins east) cut the placed nets across x = 165 um
       from 827 to 549, but 679 then crossed x = 200 um and the top missed
       setup by 77.3 ps after its ECO stage, so that change was not taken.
     - top global route (``runs/top_global_route.rst``,
       ``runs/top_transition.rst``, ``runs/top_rebuild.rst``,
       ``runs/top_layer_assignment.rst``, ``runs/top_eco_long.rst``,
       ``runs/top_eco_incremental.rst``); flat timing
