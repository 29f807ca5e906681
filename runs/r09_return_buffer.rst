=================================
Run 09: six-beat return buffer
=================================

The bench's ``workload`` run now counts, for each channel, the cycles of its
12,000-cycle window in which the controller model's data bus moves no beat,
and it sorts them by cause (bench of commit f0a4515). On the frozen RTL of
commit f060fc9 it gave 6.88 beats a cycle, and the eight channels were idle
for 13,404 of their 96,000 cycles.

Cause
=====

Two causes account for all idle cycles. In 7,289 of them the channel had no
command because the write data of its next piece had not reached the port,
and in 6,115 its controller held a read back for want of read credits. No
cycle was lost to an empty block, a missing write credit of the idle channel
itself, or a full reorder buffer or tracker.

The write data cycles are the head-of-line blocking that run 05 describes. A
probe in the bench, which was not kept, looked at the port that held the
waiting piece. Its master was offering W in every such cycle, so the port
held wready low behind a piece for another channel. That channel was moving
beats in 84% of these cycles, had no write credit in 41% and had more than
two beats waiting for read credits in 44%. Run 05 tried the W path with a
larger W buffer and a second piece offered, which gained at most 0.11 beats
a cycle and broke the write bound. The read credits are the controller's
own cause, and a fix there stays inside the channel unit, so this run
changes the return buffer.

With four entries, a beat that is not for a reorder head keeps its entry
until the response crossbar's grant comes back, and its credit goes back
only then. The loop from one beat to the next on that credit is then six
cycles, so four credits carry four beats in six cycles, and the controller
stops reading while more than two beats wait for credits.

Fix
===

Each channel's return buffer has six entries and the controller keeps four
credits. The block sends a credit while fewer than four are out and the
credits out plus the entries that a beat cannot load are fewer than six, so a
credit can go back before the crossbar has taken the beat. A beat that
arrives for its port's reorder head bids in the next cycle, ahead of older
head-slot beats, which keeps the read-data bound at 5 cycles whatever the two
extra entries hold.

Results
=======

The figures come from ``make bench``, with the bench of commit f0a4515 on
each RTL.

.. list-table::
   :header-rows: 1

   * - Idle channel cycles (of 96,000)
     - Four entries
     - Six entries
   * - No command
     - 0
     - 5
   * - Write data not at the port
     - 7,289
     - 7,865
   * - No write credit
     - 0
     - 0
   * - Read credits out
     - 6,115
     - 1,307
   * - Reorder buffer, piece FIFO or tracker full
     - 0
     - 1
   * - Total
     - 13,404
     - 9,178
   * - ``beats_per_cycle``
     - 6.88
     - 7.23
   * - ``contention_latency``
     - 8 cycles
     - 5 cycles

The end of the workload log with six entries::

    [13684] window idle channel cycles: no command 5, write data 7865, write credit 0, read credits out 1307, port full 1
    FIGURE beats_per_cycle 7.23

All 12 bench runs pass on both RTLs, and the other latency figures are
unchanged (8 cycles for ``w_before_aw_latency``, 5 for the others).
``make coverage`` gives 850 of 850 lines and 323 of 323 branches, and
``make mutants`` passes with 27 of 30 mutants caught over all modules and 15
of 20 in control logic. None of the survivors lies in the channel unit.

Synthesis (``make synth``) gave these sizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four entries
     - Six entries
   * - Logic cells, buffers and ties aside
     - 132,416
     - 133,749
   * - Flops
     - 38,373
     - 40,885
   * - Cell area
     - 20,820.7 um2
     - 21,766.8 um2

A trial with eight entries, in a copy outside the project and with the
workload run alone, gave 7.41 beats a cycle, with 418 idle cycles for read
credits and 6,692 for write data. It was not synthesized, and the buffer
stays at six, which meets the goal with half the added entries.

Synthesis estimates that the clock is met with 1 ps to spare, against 0 ps
before, and its latest path does not pass through the channel units.

Review fixes
============

A review of the change found no fault in the credit rule, but three things to
mend before layout. A head-slot beat that was not at the head when it arrived
could be passed by new head beats for as long as they kept arriving, because
the new-head priority held in every cycle that such a beat came in. The rvalid
pin reached the credit pulse and the credit count through eight gate levels,
after its 375 ps input delay. The path from the reorder head copies into the
bid select had grown from 558 to 731 ps on an unsized netlist of the channel
unit.

The channel now counts the cycles in which a new head beat passes a waiting
head-slot beat, and after four it turns the new-head priority off through a
register until no head-slot beat waits. Both next values of the credit pulse
and of ``credits_out`` come from registers, and rvalid selects between them.
The channel unit asserts that no beat arrives without a free entry or a
credit out, and ``make formal`` proves the credit rule and the pass limit.

The path figures come from an unsized, unbuffered netlist of the channel unit
alone at SS RVT, with rvalid arriving at 375 ps. They are not a placed timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - After
   * - Head copy to bid select
     - 731 ps
     - 648 ps
   * - rvalid to its latest flop
     - 648 ps
     - 506 ps
   * - Passes of a waiting head-slot beat
     - no limit
     - at most 4 (proved)
   * - ``contention_rival_latency``
     - not measured
     - 9 cycles
   * - ``beats_per_cycle``, seed 1
     - 7.23
     - 7.23
   * - Lines and branches covered
     - 850 and 323
     - 868 and 333
   * - Logic cells, flops
     - 133,749 and 40,885
     - 134,412 and 40,917
   * - Cell area
     - 21,766.8 um2
     - 21,814.3 um2
   * - Estimated slack
     - 1 ps
     - 0 ps

The synthesis estimate's latest path runs from a port's hash lane into its
write pending table, outside the channel units::

    Note: [FLOW-040] 134684 cells, 40917 of them registers, area 28051.9; the clock of 937 ps is met with 0 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The workload run was repeated with three more seeds on the bench build of the
change. Its window figures were these.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``beats_per_cycle``
     - Idle for write data
     - Idle for read credits
   * - 1
     - 7.23
     - 7,865
     - 1,307
   * - 2
     - 7.17
     - 8,652
     - 1,324
   * - 3
     - 7.20
     - 8,092
     - 1,464
   * - 4
     - 7.11
     - 9,355
     - 1,316

The lowest seed leaves a margin of 0.11 beats a cycle over the goal, and the
spread comes from the write data cycles, not the read credits.

With the fixes, all 12 bench runs pass, ``make coverage`` gives 868 of 868
lines and 333 of 333 branches, ``make formal`` passes in about 30 s, and
``make mutants`` again catches 27 of 30 mutants over all modules and 15 of 20
in control logic. The eight survivors are those of the table in the
Verification document, and none lies in the channel unit. Three of the drawn
mutants were in the channel unit, and the bench caught or hung on each.

The assertions were seen to fail once. With the room rule loosened by one beat
(``<= ENTRIES``) in a copy outside the project, all 12 bench runs failed on the
assertion that the credits out and the busy entries never exceed six::

    [83000] %Error: hc_channel.v:502: Assertion failed in hc_tb.dut.g_channel[0].u_channel: 'assert' failed.

The pass limit was later reached in the bench. The ``return`` run streams
one-beat reads of other ports through channel 0 while two or three rival
head-slot beats wait there, which turned the new-head priority off in 13 of
its 14 rounds. The new head beats took up to 6 cycles
(``pass_limit_latency``) and the rivals followed their head beats by up to
12 cycles (``pass_limit_rival_wait``), and all 12 bench runs pass. ``make
formal`` now holds each entry's tag between loads and proves that a new head
beat bids within three cycles of its arrival, so the 8-cycle read-data bound
holds while the limit is reached.

Layout
======

The change was laid out with the flow of run 08 in two trials, each from the
netlist to GDS in about 22 minutes on 8 threads. The floorplan now keeps the
outline of the RTL freeze, which the larger netlist fills to 48.9%. The
figures come from ``make pnr-check-clock``, ``pnr-check-clock-slew`` and
``pnr-check-cells`` on the extracted routed design, and setup from the flow's
report at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register mean
     - Port registers
     - Queue read offset
     - Slew at TT
     - Hold cells
     - Setup
   * - e
     - flow of run 08d
     - 287.6
     - 258.9 to 308.0
     - -40.0, missed
     - 54.4
     - 17,256 (4.5%)
     - +24.5
   * - f
     - root delay aimed at 295 ps
     - 307.2
     - 278.5 to 326.8
     - -51.4, met
     - 55.6
     - 17,804 (4.6%)
     - +9.9

With the larger netlist the register tree came out at 286 ps after the
tree, above the fixed threshold of 284 ps, so trial e added no root delay
buffer, and the queue read clocks missed their offset by 5 ps. Trial f aims
the delay buffers at 295 ps and takes the last one out when it leaves the
mean further off, which keeps one buffer on both netlists. Every own check
passes on trial f, with 3.2 ps of margin at the latest port register. The
design meets setup at SS by 9.9 ps, on paths inside the ports' AXI skid
registers. On trial f the worst path from the reorder head copies into a
channel's bid select, which the review asked to see placed, has 69.3 ps of
slack, and the worst path from a channel's rvalid pin 132.2 ps.

Not run
=======

Gate-level simulation and the equivalence check of this change run only in the
whole sign-off run, which is recorded separately. Write data at the port is now the largest cause of idle
cycles, and it is left open.
