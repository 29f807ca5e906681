=========================
hagfish-chr design review
=========================

Before design work began, the plan was reviewed by engineers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. Later changes to the architecture were
reviewed in the same way, which gave the second table. The second table also
holds the findings of the protocol models and of the first synthesis. Bench
runs are named by their plusargs, and all of them pass on commit 2d1883f.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 12 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one request path per port, an AW waiting for its W data held
       the port's reads behind it. AW then AR, with W beats in cycles 0 to
       3, put the read's command on the channel in cycle 11, and a master
       that builds its W data from R data hung.
     - Hang, missed bound
     - Separate read and write lanes after the skid registers. Stamped
       writes wait in a four-entry pending FIFO, and the request register
       takes a read or a released write in turn.
     - ``+test=write_data``: AW, AR and a W held back 200 cycles on every
       port. The read reaches its channel in 5 cycles and nothing hangs.
   * - DR-2
     - W beats before their AW put the command 10 cycles after the AW. A
       master sending one beat every four cycles held a channel's write link
       for 13 cycles and stalled the ports behind it.
     - Missed bound, lower throughput
     - A four-beat W buffer holds a whole piece, and a piece asks for its
       grant only when complete. Queue bypass when empty. The write bound
       counts from the handshake that completes the piece.
     - ``+test=write_data`` with W before AW and a slow W master. Latency
       assertions on all links and an assertion that no command reaches
       the pins before its last data beat, in every run.
   * - DR-3
     - Read stamps 0 to 127 and write stamps 0 to 31 shared seven bits, so
       a read in slots 0 to 3 and a write in entry 0 on one channel both
       carried tag {2, 0}. Adding the beat index to the whole tag carried
       slot 127 of port 2 into port 3.
     - Breaks the link
     - Tags are unique per kind, told apart by ``cmd_write``. The slot wraps
       modulo 128 within the port's bits. The controller frees a write's
       buffer entry before its acknowledgement.
     - Interface, Channel link. ``+test=long`` returns a read piece across
       the slot wrap, and the controller model checks tag uniqueness per
       kind in every run.
   * - DR-4
     - Initial credits were lost when the block and a controller left reset
       a cycle apart, leaving the channel short of credits for good. A short
       ``mc_rst_n`` pulse could be seen by one side only.
     - Hang or overrun
     - ``mc_rst_n`` lasts at least 16 cycles, both sides leave reset within
       3 cycles of its rising edge, and initial credits start no earlier
       than 8 cycles after it.
     - ``+test=reset_clock`` and ``+test=reset_both`` at the minimum length,
       with the controller model released 1 and 2 cycles early and late and
       the credit counts checked after each.
   * - DR-5
     - The apply drain missed requests between the AXI handshake and the
       tracker. A 16-beat write accepted as the apply began had its first
       piece mapped with the old map and the rest with the new one, and a
       later read returned stale data.
     - Silent data corruption
     - First fixed with a drain, which the protocol models later showed to
       deadlock (SR-7). Each hash lane now keeps its own copy of the map and
       loads it only between bursts, so a burst is hashed wholly with one
       map.
     - ``+test=apply`` applies a new map in each cycle of an incoming burst
       and checks each address against the model.
   * - DR-6
     - A clk_mc reset alone reverted the active map while the APB registers
       still read the applied values. A staging register that was never
       written held X at power-up.
     - Breaks function
     - Each apply copies all fields into the staging register. STATUS.LOADED
       reads 0 after a clk_mc reset until the next apply.
     - ``+test=apply`` with ``mc_rst_n`` alone after an apply, then traffic
       and a STATUS read. The four-state reset check.
   * - DR-7
     - A pclk reset during an apply let the clk_mc side load a staging
       register that was being rewritten, so two ports could resolve a mask
       differently and send one address to two channels.
     - Breaks function
     - The staging register is written only when an apply starts and holds
       until the acknowledge falls. The load happens only while the
       synchronized request is still high. An apply while busy gets
       PSLVERR.
     - ``+test=apply`` and ``+test=reset_apb`` with ``presetn`` in each
       cycle of the handshake, also with slow masters, followed by a new
       apply that must load.
   * - DR-8
     - An 8-beat write over three channels with SLVERR on its first piece
       returned B with OKAY.
     - Breaks function
     - The write table keeps the worst response of a write's pieces and
       sends it with B.
     - ``+test=errors`` injects a controller error on one piece of a split
       write.
   * - DR-9
     - The flops alone came to 35,520 (12,950 um2) against 15,000 um2
       estimated for all cells, so 47% utilization did not fit 300 x 150 um.
     - Misses the utilization target
     - RID and tracker index are kept per read piece in a 32-entry FIFO,
       which saves 7,680 flops. The floorplan now sizes the outline from
       each netlist. The cell count is followed up in SR-9.
     - Run 02: 20,532 um2 of cells and a core of 356.0 x 177.7 um at
       46.9%. Run 07, on the frozen netlist: 20,821 um2 of cells and a
       core of 355.968 x 178.740 um at 47.1%, and 55.5% once the tree and
       repair are in.
   * - DR-10
     - About 2,860 crossbar wires cross each column boundary, against about
       2,270 adjusted M4 and M6 tracks in the middle band.
     - Blocks routing
     - M2 is counted as well, for about 4,300 adjusted tracks, and the
       longest buses go on M4 and M6. If the trial global route overflows,
       each data crossbar is split into two 4x4 halves.
     - Decided by run 02. The tightest area (110%) lies beside the south
       band, not in the crossbar band, so the data crossbars stay whole.
       Run 07 routed them whole: global routing leaves one edge over its
       derated capacity and none short of tracks, and detailed routing ends
       with no violation.
   * - DR-11
     - Seven younger beats for one port arrived together and round-robin
       served them first, so the oldest beat took 12 cycles.
     - Missed bound
     - The beat for the port's reorder head wins the response crossbar.
     - ``+test=return``, all channels returning to one port at once, with
       the oldest-beat latency assertion (7 cycles then, 5 since the
       reorder bypass of SR-5).
   * - DR-12
     - A four-beat write counted from its AW reached the channel in 10
       cycles.
     - Missed bound
     - Queue bypass when empty. The write bound counts from the handshake
       that completes the piece, because its data must reach the controller
       first.
     - The latency assertion of DR-2 in every run.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 12 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Reads on 16 IDs held all tracker entries, and the master held rready
       low until its write completed. The write's new ID found no entry and
       the port hung.
     - Hang
     - Fixed. One tracker entry that only writes may take and one that only
       reads may take, beside the ``TRACKED_IDS`` shared entries.
     - ``+test=ordering`` and ``+test=random``: 16 reads on IDs 0 to 15 with
       rready low, then an AW with ID 16, whose B must return while rready
       stays low, and the same with writes and bready.
   * - SR-2
     - Nothing obliged the controller to keep the order of writes to one
       address, so two back-to-back writes with one ID could be performed in
       either order.
     - Silent data corruption
     - Fixed in the link rules. The controller performs commands to
       overlapping addresses in arrival order. The bench's controller
       reorders all other commands.
     - ``+test=ordering``: two writes with one ID to one address, back to
       back. The memory must hold the second.
   * - SR-3
     - The unit of a write credit was undefined, so a controller counting
       beats and a block counting pieces could overrun the write buffer.
     - Overrun
     - Fixed. One ``wcredit`` stands for one write-buffer entry holding a
       whole piece of up to 4 beats, and it is returned once when the entry
       is freed. The bench's controller counts pieces.
     - ``+test=ordering`` with controller write buffers of 2 entries, and
       the credit check in every run.
   * - SR-4
     - A 16-cycle ``mc_rst_n`` lasts 15 ns, less than two pclk cycles, which
       is too short for the apply handshake to settle. An acknowledge cleared
       by the reset while the request was still high could drop a later
       apply.
     - Breaks function
     - Fixed. ``mc_rst_n`` lasts at least 16 clk_mc cycles and at least 4
       pclk cycles, with both clocks running.
     - ``+test=reset_clock`` and ``+test=apply``: a reset of that length in
       each cycle of an apply, then a new apply, which must load.
   * - SR-5
     - The oldest read beat could wait behind another port's beat in its
       channel's return buffer. Channel 0 held a beat for port 1 ahead of
       port 0's oldest beat while channels 1 to 7 held beats for port 1.
     - Missed bound
     - Fixed. Any of the four buffered beats may bid, beats for a reorder
       head first and then the oldest. A head-slot beat could still wait
       behind older head-slot beats of other ports, one cycle each, and took
       9 cycles behind two and 10 behind three. A head-slot beat that finds
       the reorder buffer's read stage and R register empty now goes straight
       into the R register, which takes 5 cycles, or 8 behind three. Since
       run 09 the return buffer holds six beats, and a beat that arrives for
       its port's reorder head bids ahead of older head-slot beats, so it
       takes 5 cycles whatever the buffer holds.
     - ``+test=return`` with that pattern, 5 cycles. Its contention rounds
       turn two and then three rival beats into head-slot beats in channel
       0 just as port 0's oldest beat arrives. They took 8 cycles at most
       with four entries and take 5 since run 09.
   * - SR-6
     - A write whose AW came after its data took 9 cycles to reach the
       channel.
     - Missed bound
     - Fixed. A piece asks for its grant in the cycle after the handshake
       that completes it, and the grant follows one cycle later. The command
       reaches the pins no earlier than its last beat.
     - ``+test=write_data``: 8 cycles, W before or after AW.
   * - SR-7
     - Protocol models, case 3 and 4. The apply held awready and arready low
       until the port drained, which deadlocked with a master that holds
       rready low until a new write completes.
     - Hang
     - Fixed. The ports keep accepting during an apply. Each hash lane keeps
       its own copy of the map and loads it at its next burst boundary, and
       the acknowledge rises once every lane has loaded.
     - ``+test=apply``, and the port model, which holds no error with this
       rule.
   * - SR-8
     - Protocol models, case 2. A read whose ID already held the write-only
       tracker entry joined that entry, and the hang of SR-1 returned.
     - Hang
     - Fixed. The reserved entries count their own direction only, so one
       ID may hold one entry for each direction.
     - The link and port models, which hold no error with this rule.
   * - SR-9
     - Run 01 gave 166,093 logic cells and 39,222 flops, over the ceiling of
       156,000 and about 3 times the planned 52,000. Each ASAP7 scan flop
       has only QN, so registers brought an inverter each, and every
       register that holds its value brought an enable multiplexer.
     - Misses the size limit
     - Fixed. Wide registers load through clock gates, and the synthesized
       count replaces the 52,000-cell estimate. ``TRACKED_IDS`` stays 16.
     - Run 02: 128,255 logic cells and 38,269 flops.

Review of run 09
================

Run 09 was reviewed before its layout by an engineer who had no part in the
change. The review covered the early read credit rule, the new bid priority,
timing, verification and the documents. A proof on the channel unit, with a
controller that sends a beat only against a credit, showed that the return
buffer never overflows, that the controller never holds more than four
credits, and that a beat arriving for its port's reorder head bids in the
next cycle while the new-head priority is on. No fault was found in the
credit rule. The table gives the findings that needed a change and how each
was resolved.

.. list-table::
   :header-rows: 1
   :widths: 7 10 35 28 20

   * - ID
     - Severity
     - Finding
     - Resolution
     - Covered by
   * - R9-1
     - Should fix
     - A head-slot beat that was not at the head when it arrived could be
       passed by new head beats for as long as they kept arriving (20
       cycles in a row in one proof trace).
     - The channel counts the passes and turns the new-head priority off
       after four, until no head-slot beat waits.
     - ``make formal`` (at most four passes, and a trace that reaches the
       limit), and the pass limit rounds of the ``return`` run.
   * - R9-2
     - Should fix
     - The path from the reorder head copies into the bid select grew from
       558 to 731 ps on an unsized netlist of the channel unit.
     - The pass limit acts through a register, and the path is 648 ps on
       the same kind of netlist.
     - The routed design of run 09's layout (see the second review).
   * - R9-3
     - Should fix
     - The rvalid pin reached the credit pulse and the credit count through
       eight gate levels.
     - Both next values are computed from registers, and the pin selects
       between them. The pin's deepest path ends 506 ps into the cycle,
       against 648 ps before.
     - The unsized netlist of the channel unit.
   * - R9-4
     - Should fix
     - The link model still returns a credit when an entry frees, with as
       many credits as entries.
     - The Protocol Models document says so. The new rule is proved on the
       channel unit by ``make formal``.
     - ``make formal``, which fails on a copy whose room rule allows one
       beat more.
   * - R9-5
     - Should fix
     - No check at the point of overflow or of credit underflow, no cover
       point for the new rule, and one workload seed.
     - The channel unit asserts both in simulation and in the proof. The
       proof reaches the room limit, a full buffer, an overtake and the
       pass limit. The workload ran with four seeds.
     - All bench runs, ``make formal``. Gate-level simulation and the
       equivalence check of this RTL run only in the whole sign-off run.

A second review checked the fixes on the RTL of commit 1100a8f. ``make formal``
passes, the rvalid pin reaches its flops through three gates, and a waiting
head-slot beat is passed at most four times. It found that the read-data
latency rises above 5 cycles while the pass limit holds the new-head priority
off, which the documents did not say.

.. list-table::
   :header-rows: 1
   :widths: 7 10 35 28 20

   * - ID
     - Severity
     - Finding
     - Resolution
     - Covered by
   * - R9-6
     - Should fix
     - While the pass limit holds the new-head priority off, a beat that
       arrives for its port's reorder head waits one cycle for each older
       head-slot beat (6 cycles in a directed case). A count of the entries
       allows at most three, so 8 cycles.
     - The Specification and Interface documents give 5 cycles, or up to 8
       while the limit holds.
     - ``make formal`` proves that a new head beat bids within three
       cycles of arriving, with entry tags held between loads, and fails on
       a copy that turns the new-head priority back on after any cycle
       without a new head beat. The pass limit rounds of the ``return`` run reach the limit and
       give 6 cycles at most (``pass_limit_latency``).
   * - R9-7
     - Should fix
     - This section claimed a 10-cycle wait for a passed beat and a bench
       case that reaches the limit, neither of which was shown.
     - Both claims are taken out, and the table gives a severity.
     - This document.
   * - R9-8
     - Note
     - A stream of new head beats can keep the priority off indefinitely.
       Beats then bid oldest first, so nothing starves.
     - None needed.
     -
   * - R9-9
     - Note
     - The check of a waiting head-slot beat adds a path from the head copies
       to the pass count, and rvalid still loads 46 flops (16 at freeze).
     - Timed in the layout of the whole sign-off run.
     - The sign-off run's slack check.
   * - R9-10
     - Note
     - ``formal/run.sh`` accepts any failure of the loosened copy, not only
       a counterexample.
     - The script requires a failed base case at the expected assertion
       and the engine's trace, for each loosened copy.
     - ``make formal``.

Review of the command lanes
===========================

Each port's read lane and write lane now reach the request crossbar through
command registers of their own. Before, one request register took reads and
released writes in turn, so a command that its channel could not take held
the port's commands of the other kind to every other channel. The change was
reviewed before its layout by an engineer who had no part in it, with the
requirements, the plan and the documents. The review traced the order within
each lane, the tags, the write-data-before-command rule, the latencies and
the reset values through the RTL, ran the bench with two extra random seeds
and short directed cases of its own, and found no functional fault. The table
gives its findings and how each was resolved.

.. list-table::
   :header-rows: 1
   :widths: 7 10 35 28 20

   * - ID
     - Severity
     - Finding
     - Resolution
     - Covered by
   * - CL-1
     - Should fix
     - The load of each holding register was decoded through the lane's
       ready, so every holding register of a port reached the clock gate of
       every other. On an unplaced netlist of the crossbar the latest gate
       enable rose from 177 ps (5 cells) to 284 ps (9 cells).
     - Each pair's load is decoded from its own holding register and the
       lane fields, and the write data are selected without the holding
       register. The same estimate gives 131 ps for that enable.
     - The slack check of the whole sign-off run.
   * - CL-2
     - Should fix
     - Neither fault had a bench case, and all twelve bench runs passed on
       the RTL before the change.
     - The ``loaded_reset`` case (in the ``reset_apb`` run) and the
       ``lanes`` case (in the ``write_data`` run). On the RTL before the
       change, 17 of 19 STATUS reads gave LOADED at 0, writes behind a
       contended read took up to 13 cycles, and requests behind commands
       for a full channel waited until it was released.
     - The bench.
   * - CL-3
     - Should fix
     - The equivalence proofs of the write-pending mutants no longer ran,
       because the miter still named the old request register.
     - The miter and its script take the two command registers, and the
       three proofs pass again with the mutant that the bench catches
       still failing.
     - ``python3 tb/formal/wpend_mutants.py``.
   * - CL-4
     - Should fix
     - The protocol models and their document still described the
       alternating request register.
     - Both models have the two command registers and the turn between
       the lanes, and a seeded run in which both lanes load one holding
       register in the same cycle loses a read and fails.
     - ``make model``.
   * - CL-5
     - Note
     - A write command waits up to 11 cycles when read commands of the
       same port to the same channel go ahead of it, because a holding
       register takes a new command only every other cycle.
     - The Interface document gives this as a condition of the request
       bounds. Changing it would take a second holding register for each
       pair.
     - A directed sweep of 400 cases on the RTL with the tracker's
       two-lane allocation, not a bench run.
