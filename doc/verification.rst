========================
hagfish-chr verification
========================

hagfish-chr is verified against its Interface document. A self-checking
top-level testbench, written from that document and not from the RTL,
drives all eight AXI ports and models the eight channel controllers and the
APB master. A transaction-level reference model predicts each command and
response. Small Murphi models check the ordering and credit rules of the
link and the port pipeline before and beside the RTL. The sign-off command
then runs the bench on the RTL and on the netlists, with coverage and
mutants, and scripts of the project check the targets that the command
does not measure.

Reference model
===============

The reference model is a class in the bench that the scoreboard calls for
each AXI handshake. For each piece it gives the expected channel, local
address, length and kind, using the channel map in force when the burst was
accepted. It keeps one byte memory for the whole address space and predicts
each read's data from the writes ordered before it. It also predicts the R
and B order of each port, the responses of unsupported bursts, and the worst
response of a split write. Where the Interface document leaves an order free,
for two ports on one address or a read issued before the B of a write, the
model accepts any value that a legal order gives. It holds a request to the
8-cycle bound only while no piece of another burst is on the request path, its
port has room for it, and its channel keeps the command and write credits it
needs until its command arrives.

Testbench
=========

The bench top is ``hc_tb`` with the design instance ``dut``. It reaches the
design through its ports only and uses no DPI and no files.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Function
   * - AXI master model (8)
     - Random valid and ready timing, W before AW, slow W streams, rready
       and bready held low, unsupported sizes and bursts, bursts of 1 to 256
       beats.
   * - Controller model (8)
     - Memory for its channel, a command queue and a write buffer of
       configurable depth, overlapping commands performed in arrival order
       and all others reordered at random, read beats returned with their
       slot tags in any order, error injection, credits as the link rules
       state, and a release from reset that can be skewed by a few cycles.
   * - APB master
     - Register accesses, applies, and accesses while a domain is in reset.
   * - Clocks
     - clk_mc from ``+period_ns`` and pclk at 10 ns. scan_clk runs at 10 ns
       only while ``test_mode`` is 1 in one case of ``reset_both``. In a
       second case of that run it stays low in test mode while clk_mc runs.
       ``scan_en`` is always 0.

Each run has a watchdog, reports its progress as it goes, and ends with
``BENCH PASS`` or prints ``BENCH FAIL``. The bench runs in Verilator 5, which
sign-off uses, and in the simulator in four states, where an unknown control
output after reset fails the run.

Checks in every run
-------------------

* Each command's channel, local address, length and kind against the model.
* Each write's data and strobes at the controller, and each read's data at
  the AXI port.
* R and B order per port, IDs and responses.
* Tag uniqueness per kind on all channels together.
* The last beat of a write piece no later than its command.
* No credit overrun: one command per command credit, one piece per write
  credit, one read beat per read credit.
* The latency bounds of the Interface document, under its conditions.
* In each channel unit, assertions that fail a run when a read beat arrives
  with no free return-buffer entry or with no read credit out, when the
  credits out and the busy entries exceed six, and when a head-slot beat is
  passed more than four times.
* AXI and APB handshake rules on the block's outputs, with payload stable
  while valid waits.
* No transfer accepted while the logic behind a port is in reset.

Runs
----

The runs are named by their plusargs, and ``random`` runs with
``+seed=1`` and ``+seed=2``. A run can name several tests, separated by
commas, which run one after another, and each test also runs alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - ``+test=workload``
     - Evenly hashed four-beat bursts, half reads and half writes, with every
       master and controller ready. It prints ``FIGURE beats_per_cycle`` over
       a steady window of 12,000 cycles and ``FIGURE cycles``, and its
       activity gives the power figure. It also counts, for each channel,
       the window cycles in which the controller model's data bus moves no
       beat, by cause, and prints the totals every 3,000 cycles and a table
       per channel at the end.
   * - ``+test=reset_clock``
     - ``mc_rst_n`` alone at its minimum length in mid-traffic, five times,
       with the controller models released 2 and 1 cycles early, 1 and 2
       cycles late and on the edge, a STATUS read in the first APB cycle
       after each reset, and a check of the credits. The reset then falls in
       each cycle of the apply handshake, followed by a new apply that must
       load. The controllers have 4 command credits and 2 write credits.
   * - ``+test=reset_apb,loaded_reset``
     - ``presetn`` alone at its minimum length, in mid-traffic and in each
       cycle of the apply handshake, with an access in the first cycle after.
       Then ``loaded_reset``: after an apply, a STATUS read waits through a
       ``presetn`` pulse of 4 and of 5 pclk cycles, started at each pclk
       cycle from the falling edge to 4 cycles after the rising edge, and it
       and the read after it must return LOADED at 1 (19 trials).
   * - ``+test=reset_both``
     - Both resets together at their minimum lengths in mid-traffic and in
       each cycle of the apply handshake, with accesses in the first cycle
       after and a check of the credits. Both reset pins are also held low
       for 8 scan_clk cycles with ``test_mode`` at 1, after which the
       registers, LOADED, the map in force and the credits must be
       unchanged. Then, with 16-beat reads and writes in flight on every
       port, ``test_mode`` rises between two clk_mc edges and clk_mc runs
       for 20 cycles with scan_clk low. No block output may change in that
       time, and the bursts must complete once the block is back in the
       functional mode.
   * - ``+test=apply``
     - The register map and its refused accesses, a new map applied in each
       of 41 cycles of incoming 16-beat bursts on every port, ``presetn``
       during an apply with slow masters and a second apply refused while
       BUSY, ``mc_rst_n`` after an apply followed by traffic and a STATUS
       read, and ``mc_rst_n`` during an apply followed by a new apply.
   * - ``+test=errors``
     - Unsupported sizes and bursts on AR and AW in mixed traffic, a
       controller error on each piece of a split write and of a split read,
       and random controller errors.
   * - ``+test=write_data``
     - W before AW for pieces of 1 to 4 beats on every port, a slow W master,
       and AW with AR on every port while W is held back for 200 cycles. It
       prints ``FIGURE w_before_aw_latency`` and
       ``FIGURE read_latency_w_held``. Then ``lanes``: with GRANULE 6 and no
       masks, port p's request to channel B must reach B's pins within 8
       cycles while p's requests of the other kind wait for channel A: a
       write behind a long read that three other ports contend for on A (24
       trials), a write behind two reads for a frozen, full A (8 trials),
       and a read behind two writes for a frozen, full A (8 trials), with p,
       A and B random; then a one-piece write to B whose W beats start first,
       with its AW at each of W beats 0 to 3 or after the last, and a read of
       p to A whose AR comes 2 cycles before to 2 cycles after the AW, on two
       new IDs or one, each setting twice (100 trials), where both the write
       and the read must keep the bound; then, with all but one shared tracker
       entry held by reads, such a write and read on new IDs meeting at the
       last entry, twice on each of two ports, where every R and B must carry
       its own ID; then, with the tracker full, two reads and two writes on new
       IDs waiting while held reads are let go one beat at a time, where the
       first read and the first write must take the first two freed entries,
       one each (4 trials); then, with one shared tracker entry free and the
       reserved entry of the probe's lane busy, a request of the other lane
       on a new ID waiting at the tracker behind requests of its lane for a
       frozen, full channel, so that it cannot be stamped, and a one-piece
       request on a new ID to a quiet channel: a write with its AW at W beat
       2, 3 or after the last (3 trials) and a read, twice on one port (2
       trials), each within 8 cycles; then a one-piece write completed by its AW and a
       read of 1 to 16 beats of the same port to the same channel, from 2
       cycles before to 4 after the AW, where both must reach the channel
       within 11 cycles, the bound with the 3 cycles that the other lane's
       commands may add (40 trials). Last, in eight rounds, eight ports and
       then three, five or seven ports each queue 32 one-beat reads for one
       random channel, and two of them also queue 12 one-beat writes, so that
       both lanes of a writing port wait behind its holding register for odd
       and even numbers of cycles. Every port writes in two rounds. The lanes
       must take turns. After a write's last beat, or after the port's
       previous write command if that is later, at most two reads of the port
       may reach the channel before the write's command, and no two writes of
       a port may arrive in a row while its AR is held back.
   * - ``+test=long``
     - 256-beat bursts with slow masters, and read tags across the slot wrap.
   * - ``+test=return``
     - All channels returning to one port at once, and a return buffer that
       holds another port's beat ahead of the oldest one. Contention rounds
       then make two and then three rival beats in channel 0 head-slot beats
       just as port 0's oldest beat arrives there, and measure both port 0's
       beat and each rival's wait after its port's head beat. It prints
       ``FIGURE oldest_beat_latency``, ``FIGURE head_beat_latency``,
       ``FIGURE contention_latency`` and ``FIGURE contention_rival_latency``,
       and fails if a rival waits more than 14 cycles. Pass limit rounds then
       stream one-beat reads of the other ports through channel 0 while two
       or three rivals wait there, so the limit turns the new-head priority
       off. They print ``FIGURE pass_limit_latency`` and
       ``FIGURE pass_limit_rival_wait``, and fail if a new head beat takes
       more than 8 cycles or a rival waits more than 13 cycles after its
       port's head beat (9 cycles without passes, and one for each of at
       most four passes). Two order checks follow.
       On each channel, every port offers four reads in one cycle, and every
       eight consecutive commands must come from eight different ports. For
       each port, seven channels then return eight beats each while the port's
       head beat waits in the eighth channel (twice, with two different
       channels holding the head). None of these beats is for the head slot,
       so the port takes them round-robin, and the channels' last beats must
       leave within 14 cycles of each other. It prints
       ``FIGURE return_spread``.
   * - ``+test=ordering``
     - The tracker case (16 reads held by rready, then a write on a new ID,
       and the same with writes held by bready), the tracker turnover case,
       two writes with one ID to one address, one address written from two
       ports, a channel queue filled past its depth, and random traffic with
       controller write buffers of 2 entries. The controllers reorder all
       commands that do not overlap. In the turnover case every port gives
       each of its 17 write entries its own ID with B held, then retires the
       entries in B order, each with its B handshake one cycle after an AW on
       the same ID, so that the release and the stamp of the new write reach
       the entry in the same cycle. Three new IDs follow while every entry is
       held, and they must wait for entries to free. This is done three times
       on every port, in about 440 cycles. The one-cycle offset holds because
       the stamp comes two cycles after the AW handshake, so if that latency
       changes, you must change ``TURNOVER_B_DELAY`` in the bench with it.
   * - ``+test=random``
     - Random traffic over several IDs and ports with shared addresses,
       partial strobes, unsupported bursts and controller errors, then the
       tracker case and more traffic. With an even seed a random map is
       applied first and the bursts are longer.

The tracker cases of ``lanes`` are built for 16 tracked IDs, the block's
setting. With ``TRACKED_IDS`` at 32 a port's reorder buffer holds at most 31
read pieces, fewer than the entries that these cases fill with held reads: in
a run of ``lanes`` with the parameter at 32, ``lane_turn`` and the read trials
of the case with a request that cannot be stamped failed to reach their
setting, and that case's write trials reached a different one, which the RTL
before its last tracker change also passes. The read trials of that case pass
on the RTL before that change too: there the read waited one cycle for the
turn (6 cycles against 5), within its bound.

All runs together must finish within 40 seconds, because sign-off repeats
them for the netlists and the mutants. The design review tables name the
run that covers each finding.

Bench results
-------------

All 12 runs pass on commit 1f070c6 and later. The bench printed these
figures in the bench check of run 17 (RTL with the command registers of each
lane). Run 09 (``make bench`` with the six-beat return buffer) gave the same
figures but 7.23 beats a cycle, and the whole sign-off run of run 07 (RTL of
commit f060fc9) gave 6.88 beats a cycle and a contention latency of 8
cycles.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 36

   * - Figure
     - Value
     - Run
     - Target
   * - ``beats_per_cycle``
     - 7.30
     - ``workload``
     - 7.0
   * - ``w_before_aw_latency``
     - 8 cycles
     - ``write_data``
     - 8 cycles
   * - ``read_latency_w_held``
     - 5 cycles
     - ``write_data``
     - 8 cycles
   * - ``oldest_beat_latency``
     - 5 cycles
     - ``return``
     - 8 cycles
   * - ``head_beat_latency``
     - 5 cycles
     - ``return``
     - 8 cycles
   * - ``contention_latency``
     - 5 cycles
     - ``return``
     - 8 cycles
   * - ``contention_rival_latency``
     - 9 cycles
     - ``return``
     - 14 cycles
   * - ``pass_limit_latency``
     - 6 cycles
     - ``return``
     - 8 cycles
   * - ``pass_limit_rival_wait``
     - 12 cycles
     - ``return``
     - 13 cycles

The workload run was also repeated with other seeds (``+seed=N``) on the
RTL of run 09 and on that of run 17, since one seed leaves a margin of
0.16 to 0.23 beats a cycle. The idle cycles are those of run 09.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``beats_per_cycle``, run 09
     - ``beats_per_cycle``, run 17
     - Idle cycles for read credits
   * - 1
     - 7.23
     - 7.16
     - 1,307
   * - 2
     - 7.17
     - 7.28
     - 1,324
   * - 3
     - 7.20
     - 7.25
     - 1,464
   * - 4
     - 7.11
     - 7.27
     - 1,316

Since run 10 the ``return`` run also prints ``FIGURE return_spread``, which
was 6 cycles against the 14 that its check allows.

Coverage
========

Sign-off measures line and branch coverage of the RTL over all runs
together, and counts each module once however many instances it has. Both
arms of every ``if`` and ``?:`` and every ``case`` item are branches. The
figures below are from the coverage check run alone on commit 1f070c6, with
the command registers of each lane (run 17). Run 09 gave 868 of 868 lines and
333 of 333 branches, and the whole sign-off run of run 07 gave 840 of 840
lines and 322 of 322 branches on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Measure
     - Covered
     - Share
     - Bar
   * - Lines
     - 896 of 896
     - 100%
     - 90%
   * - Branches
     - 346 of 346
     - 100%
     - 90%

Before the test-mode case of ``reset_both`` was added, the bench reached
every line and every branch but one. The missing branch was the
``test_mode`` arm of the test clock mux (``hc_clock_mux``), because every
run held ``test_mode`` at 0. That arm is reached from the pins, so it is
covered by a test and not excluded. The case was seen to fail on RTL whose
reset synchronizer ignored ``test_mode``, where the reset pins cleared the
credit counters and the APB registers, and the run ended with
``rcredit_overrun``, ``apb_register``, ``credit_count`` and ``drain``
failures.

No code is excluded from the figures, and nothing stays uncovered.

Mutants
=======

The mutation check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic, and the bench must catch 26 and 14 of them. The
first mutation run (run 03) caught 26 and 14, with ten survivors. The bench
was then extended for them in run 10, later for the test clock mux, and once
more for the tracker's write count. The mutation check of the whole release
run of commit 74cca87 (run 14), of the whole run of commit 63d9576 (run 15)
and of the check run alone on commit 1f070c6 (run 17, with the command
registers of each lane) gave these figures, with the same survivors as
the check run alone on commit d4583c8 (``signoff run ... --only mutants``,
recorded with run 13) and on commit d774333 (run 10). On
commit 85b234b, before the tracker turnover case, the check run alone passed
with 16 of 20 in control logic, the tracker mutant of ``hc_tracker.v:236``
among the survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 28 of 30
     - 26 of 30
     - 2 (``hc_sram_64x64.v:14``, ``hc_rob.v:339``)
   * - Control logic
     - 17 of 20
     - 14 of 20
     - 3, all proved equivalent below (``hc_wpend.v:217``, ``:185``, ``:192``)

The check run on layout A of run 19 (the RTL of commit d07e0e4, whose tracker
lets both lanes take an entry in one cycle) passed its bars with 26 of 30 and
14 of 20. Beside the five above, under new numbers, it left alive three
mutants of the new contention logic in ``hc_tracker.v`` and two of the holding
register's turn in ``hc_req_xbar.v``, which the tracker's change moved out of
reach of the earlier cases. On the RTL of commit f8d9189, the check in run
20's whole sign-off (the bench of commit c3b68d7) passed with 27 of 30 and 16
of 20 and left 4 and 90 alive beside the five above. Run alone on commit
b5df8f4, whose bench adds ``lane_alternate``, the same draw gave 28 of 30 and
17 of 20, as in the table above, with the same five survivors. On the current
RTL (commit dfb248f, run 21) ``make mutants`` gave the same draw and result:
28 of 30 and 17 of 20, with only those five alive.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor on layout A
     - State
   * - 26, port 4's ``write_priority`` stuck at 0
     - Caught by ``lane_turn`` (four of four trials), which also fails on
       d07e0e4 itself.
   * - 102, ``contended`` inverted in ``read_shared``; 106,
       ``~second_free_seen`` inverted in ``contended``
     - Caught by ``lane_last_entry``: both lanes take the same entry, and a B
       carries the read's ID (106) or the run stops at its watchdog (102).
   * - 4, the holding register's turn never changes
     - Caught by ``lane_alternate`` in the check on commit b5df8f4. The
       shared-channel case catches it in the simulator (a write behind a 13- to
       16-beat read took 13 and 14 cycles, bound 11), but it missed it in run
       20's check, whose build draws other random trials.
   * - 90, ``rcmd_ready`` stuck at 1 in the turn's update, so the turn also
       changes while the holding register is busy
     - Caught by ``lane_alternate`` in the check on commit b5df8f4, in the
       simulator and in the bench's own build: port 6 sends two writes in a row while its AR is held back, or
       up to 28 reads ahead of a write whose data has gone out (bound 2).
       The same mutant on each other port fails the case too. The earlier
       cases kept the read lane's command register empty whenever the
       holding register was busy.

The table below gives the state of each survivor of run 03, and of the one
that the test clock mux brought into the draw since.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - State
   * - ``hc_tracker.v:147``, port 4's write priority stuck at 0
     - Caught by the tracker case in ``ordering`` until commit d07e0e4, and now
       by ``lane_turn`` (survivor 26 above).
   * - ``hc_cfg_sync.v:104``, the staging copy loaded every cycle
     - Caught in ``apply`` by a second apply right after one that presetn cut short.
   * - ``hc_req_xbar.v:179``, bit 0 of ``winner - 8'd1`` stuck at 0, so port 0
       stays above the pointer and wins whenever it requests
     - Caught in ``return`` by the request order check, on every channel
       (``commands 0 to 7 on channel 0 come from ports 00000011 only``). The
       older fairness check ran on channel 6 alone and passed any share
       above a sixteenth.
   * - ``hc_tracker.v:234``, port 1's entry 11 counting a write and a B on
       its ID in one cycle as a B alone
     - Caught by the tracker turnover case in ``ordering`` (``[560] check
       write_order_port failed: port 1 B for write 347 port 1 id 37 addr
       2000411080 len 1 ahead of older write 297 port 1 id 31 addr
       200040b100 len 1``). The count runs out early, so a new ID takes the
       entry while its write is outstanding, and that write's B carries the
       new ID. ``workload`` caught this mutant in run 10, but the mutation
       run on commit 85b234b found it surviving again, because the six-beat
       return buffer changed the workload's timing and no write met a B on
       that entry any more. The same mutant applied by hand to each write
       entry of port 1 and to entries 0, 11 and 16 of the other ports also
       fails the case, in its first pass.
   * - ``hc_sram_64x64.v:14``, channel 2's queue write enable stuck at 1
     - Not reachable in function mode: the queue's write clock is gated by the same
       enable, so the stuck pin matters only with ``scan_en`` high.
   * - ``hc_rob.v:339``, the tracker release flag losing its reset
     - Not reachable: it can be 1 for at most one cycle in reset, while its only load
       is in reset too.
   * - ``hc_wpend.v:217``, port 0's ``left != 2'd0`` stuck at 1 in
       ``wbeat_valid``, and ``hc_wpend.v:192``, port 1's ``dropping``
       stuck at 0
     - Equivalent, proved. ``wbeat_valid`` goes only to the write-data
       crossbar, which reads it only in the port's owner window, and the
       mutants change it only outside that window.
   * - ``hc_wpend.v:185``, port 5's ``wreq_len`` loaded in every cycle
     - Equivalent, proved. A value loaded while the request is up equals
       the one it replaces, and the crossbar reads ``wreq_len`` only under
       ``wreq_valid``.
   * - ``hc_resp_xbar.v:100``, the condition of the pointer update inverted,
       so the pointer stays at 0 and the lowest channel always wins
     - Caught in ``return`` by the return order check (``channels finished
       46 cycles apart streaming to port 0``). Beats leave the reorder buffer
       in order, so the check measures the arbiter at the channel pins.
   * - ``hc_clock_mux.v:16``, the select inverter's input stuck at 0 in the
       clk_mc mux
     - Caught in ``reset_both`` by the test-mode hold (``port 1 outputs
       changed in clk_mc cycle 1 of test mode``). The mutant clocks the
       clk_mc domain with clk_mc as well as scan_clk in test mode. The
       older test-mode case could not see this, because the domain was
       idle there and the extra edges changed nothing.

Each proof puts the original and the mutated ``hc_wpend`` side by side in
one miter (``tb/formal/hc_wpend_miter.sv``) and proves with PDR that all
outputs match from reset in every cycle, except ``wreq_channel`` and
``wreq_len``, which must match while ``wreq_valid`` is 1, and
``wbeat_valid``, which must match in the crossbar's owner window. The owner
window is modeled as the crossbar sets it: from the cycle after the grant
pulse, for the granted length plus one cycle. The miter also holds the
inputs to what the rest of the port gives: the W buffer count with wready
low at four beats, a stamp only from a full hash register and only with
FIFO space, a stamp in the cycle after each promise, and grants only to a
request that was up and never in two cycles running. Clock-gated registers
are read as enable registers. ``python3 tb/formal/wpend_mutants.py`` runs
the proofs, and it fails unless each gives the verdict below. The same check
fails on mutant 98
(``hc_wpend.v:217``, ``left != 2'd0`` stuck at 0), which the bench catches.
Mutant numbers and times are from run 17.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Mutant
     - Verdict
     - Time
   * - 91, ``hc_wpend.v:217``, ``left != 2'd0`` stuck at 1, port 0
     - proved
     - 40 s
   * - 106, ``hc_wpend.v:192``, ``dropping`` stuck at 0, port 1
     - proved
     - 75 s
   * - 99, ``hc_wpend.v:185``, load of ``wreq_len`` in every cycle, port 5
     - proved
     - 106 s
   * - 98, ``hc_wpend.v:217``, ``left != 2'd0`` stuck at 0, port 1
     - difference found
     - 10 s

Protocol models
===============

Two Murphi models check the ordering and credit rules at the smallest size at
which requests collide. The link model covers the messages between ports,
crossbars and channels. The port model follows one port's pipeline cycle by
cycle, with its tables and only the stalls and bypasses that the
Specification states. Both check data, order, credits, tag uniqueness and
freedom from deadlock. ``make model`` runs them outside CI, and each must
finish within five minutes. Their sizes, what they leave out and what they
found are in the Protocol Models document. Each counterexample becomes a
directed case in the bench.

The link model keeps the read credit rule of the RTL freeze, with as many
credits as return-buffer entries and a credit returned when an entry frees.
It does not cover the six-entry buffer with four credits of run 09.

Return buffer proof
===================

``make formal`` proves the return buffer's rules on the channel unit, with a
controller that sends a read beat only against a credit that it holds. The
proof is by induction at a depth of 24, and a cover run then reaches each
cover point. It runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Assertion
     - Cover point
   * - A read beat always finds a free entry.
     - The credits out and the busy entries fill the buffer while fewer
       than four credits are out (the room limit).
   * - The controller never holds more than four credits, and the count of
       credits out equals its credits plus a pulse in flight.
     - All six entries busy.
   * - The credits out and the busy entries never exceed six.
     - A new head beat passes a waiting head-slot beat.
   * - A new head beat bids at once unless the pass limit is reached, and
       then no new beat bids ahead of a waiting one.
     - The pass limit reached while a head-slot beat waits.
   * - A waiting head-slot beat is passed at most four times.
     -
   * - A new head beat bids within three cycles of its arrival, which keeps
       the read-data bound at 8 cycles while the pass limit holds.
     -

Each entry's gated clock is read as a load enable, so an entry's tag holds
between loads as it does in the RTL. The controller is assumed to send
unique tags, and a port's head is assumed to stay on its beat while that
beat waits in the buffer, because the head moves only when the head beat
leaves the port.

The script then proves two loosened copies, and it fails unless each proof
ends in a counterexample from the base case at the expected assertion, with
the engine's trace written. A copy whose room rule allows one beat more must
overflow the buffer. A copy that turns the new-head priority back on after
any cycle without a new head beat must let a new head beat wait more than
three cycles. That copy drops the pass count check, which would fail first.
With the held tags, ``make formal`` takes about a minute. The room rule copy
fails where the credits out and the busy entries exceed six, and the
priority copy fails at step 8 of the base case.

Sign-off
========

The sign-off command checks the bench on the RTL, on the synthesized netlist
and on the final netlist, the coverage and the mutants, equivalence,
clock-domain crossings, timing in both modes at SS and FF with extracted
parasitics, electrical rules, the layout, the power grid and IR drop, and DRC
and LVS. The throughput figure is judged as a goal of at least 7.0 beats a
cycle.

The project's own scripts check the rest. Each of them runs in
``make signoff`` and fails when it cannot run. Each is shown failing once on
a bad input when it is written, and that case is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - What it does
     - Limit
   * - Scan shift simulation
     - Shifts a pattern through each of the 16 chains of the final netlist
       in the shift mode and compares it at ``scan_out``
     - every chain, at its stitched length
   * - Four-state reset check
     - Resets both domains in the simulator in four states and reads every
       control output (valids, readies, credits, ``apb_pready``,
       ``apb_pslverr``)
     - none unknown after reset
   * - Insertion delay and skew plan
     - Reads the clock arrival at every clk_mc sink of the routed database
       at SS
     - the limits of the Useful Skew Plan document, and the port registers
       within 5% of the period of the register mean
   * - Clock pin slew
     - Reads the longest slew at the flops' clock pins, the clock gates and
       the register files' clocks on the extracted routed design at TT, in
       both modes
     - 60 ps, the sign-off command's bar for ASAP7
   * - Constraint coverage
     - Lists unconstrained endpoints, ports without a delay, unclocked
       registers, loops and crossings without a bound on the routed design
       in functional mode, counting what a ``set_max_delay`` bounds
     - none
   * - Hold-fix share
     - Sums the area of the cells that hold repair inserted
     - under 10% of standard-cell area
   * - SLVT share
     - Counts SLVT cells among all standard cells
     - at most 35%
   * - Utilization
     - Reads the core utilization of the routed design
     - at most 70%

A further script runs in CI on the placed design. It checks the utilization
that the netlist's cells and the macros give (from 3 points below the 47% at
which the outline was sized up to 53.6%, what a netlist at the size limit of
156,000 cells would give in that outline; the taps and the placement's port
and repair buffers are reported apart), the macro
keep-outs, the pin edges, the macro orientation, the 16 scan
chains and the routing layers against the floorplan.

The clock pin slew and constraint coverage checks run beside the sign-off
command's clocks, sdc, constrained and exceptions checks, whose shared timing
audit needs about six hours on this design. The constraint
check leaves out shift mode: there the timer passes no clock edge through a
clock gate whose test enable is held at 1, so the registers behind the gates
show as unconstrained. ``signoff --early`` in CI judges both modes with ideal
clocks.

Two of the usual checks do not apply. The SDC sets no slew limit on clock
paths, so there is no SDC limit to hold the clock-path slew to; the clock pin
slew check above holds it to the sign-off command's own bar. Flat timing
across a hierarchy does not apply to this single flat level.

Scan shift simulation
---------------------

``make scan-shift`` first traces every chain of the routed netlist, from
``scan_out`` back through the scan flops and any buffers or inverters to
``scan_in``, and takes the chain's length and inversion parity from that
path. The SDFH scan flops have only a QN output, so every stage inverts the
shifted data. The trace fails on a chain that breaks, loops or starts at
another ``scan_in``, on a scan flop that is on no chain, and on a chain whose
flops differ from the order that the stitch wrote during placement.

The simulator then runs the netlist in four states without timing, with
``test_mode`` and ``scan_en`` at 1, ``clk_mc`` and ``pclk`` at 0 and both
resets inactive, so that ``scan_clk`` clocks every flop through the test
clock muxes and the open clock gates. A pseudo-random pattern of the longest
chain's length plus 64 bits is shifted into all chains at once, and each
``scan_out`` is compared with its chain's input, delayed by the chain length
and inverted where the parity is odd. A chain passes when every bit after the
flush matches and none is unknown. The kit has cell models for RVT cells
only, so a copy of the netlist with the LVT and SLVT cells renamed to their
RVT counterparts is simulated. Shift-mode timing is left to the sign-off
command.

Each project check that runs today was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and what it printed
   * - Four-state reset check (``make reset-x``)
     - The RTL with the reset of the reorder buffer's R valid flags removed:
       ``RESET_X FAIL``, with ``rvalid`` unknown after reset.
   * - Placed-design check (``make check-placed``)
     - The placed DEF with channel 0's queue macro moved to (1, 1) nm: ``FAIL 24 macros,
       1 placement faults`` and ``FAIL detailed placement is legal``.
   * - Floorplan check (``make check-floorplan``)
     - The placed DEF with pin ``axi3_awaddr[5]`` moved into column 5: ``FAIL pin
       axi3_awaddr[5] ... expected north edge on M5 or M7 in column 3``.
       A copy of the placed DEF of commit 4f347e3 with every SDFHx1 scan flop
       renamed to SDFHx4: ``FAIL utilization of the netlist's cells 55.8% ...,
       expected 44% to 53.6%``.
   * - Scan shift simulation (``make scan-shift``)
     - A copy of the routed netlist with one flop's SE tied low:
       ``SCAN_SHIFT FAIL 1 of 16 chains``, with ``scan_out[5]`` unknown.
       With one SI tied low instead, the trace stopped at
       ``chain 9 breaks at net 1'b0``.
   * - Clock tree check (``make pnr-check-clock``)
     - The routed trial of run 06, whose register mean, port registers and
       reorder clocks miss the plan: ``FAIL`` on each of those items. The
       routed layout of release 1.0, whose reorder clocks meet the plan on
       their means but not at every macro: ``FAIL reorder_read ... earliest
       -18.5 ps ..., latest +39.0 ps ..., 6 beyond 15 ps`` and the same for
       reorder_write (-20.6 and +20.1 ps).
   * - Clock pin slew (``make pnr-check-clock-slew``)
     - The routed design of run 07 itself: ``FAIL`` at the register files'
       clocks (80.7 ps) and a clock-gate copy (62.2 ps) in both modes.
   * - Constraint coverage (``make pnr-check-constraints``)
     - A copy of the functional SDC without the channel input delays: ``FAIL
       func: no_input_delay 1248 pins`` and ``FAIL func: unconstrained 4560
       pins``.
   * - Cell-share check (``make pnr-check-cells``)
     - A copy of the final DEF with every RVT cell renamed to SLVT:
       ``FAIL SLVT cells 129153, 71.2%``.
   * - Equivalence (``make equiv``)
     - A netlist with one AND2 swapped for an OR2: the verdict was NOT-EQUIVALENT.
   * - Protocol models (``make model``)
     - Five variants of the rules (no reserved tracker entries, a read joining the
       write-only entry, the plan's apply drain, a load without per-lane maps, two
       lanes loading one holding register in the same cycle) must each keep giving
       their counterexample, and do.

The sign-off items that are still pending are listed in ``signoff/pending``,
and the Status section of the README says which items are closed and which
are open.

Continuous integration
======================

Each landing runs the design and bench checks of the sign-off command, with
mutants from the first landing whose bench passes and coverage from RTL
freeze on. It also runs the flow through global placement, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply. The netlist of that flow is then proved equal to
the RTL, and the early check of the sign-off command runs on the placed
design. The whole aims at 20 minutes.

Results are kept in the run table in runs/, with a short record of each run
that decided something. Figures that depend on the macros are estimates.
