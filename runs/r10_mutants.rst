================================================
Run 10: answers to the survivors of the mutants
================================================

Run 03 left ten survivors of the mutation check. Four of them had been
answered since, and this run takes up the other six: the request
crossbar's round-robin pointer, one tracker entry's write count, the beat
valid, the W drop and the request length of the pending-write FIFO, and the
response crossbar's pointer update. The RTL was not changed.

Survivors
=========

The mutation run at the start of this work, on the bench as it then stood
with its order checks half written, already caught three of the six. The
request crossbar's mutant (bit 0 of ``winner - 8'd1`` stuck at 0) lets port
0 win whenever it requests, on the one channel whose pointer it sits in. The
older fairness check ran on channel 6 alone and passed any share above a
sixteenth. In the new check every port offers four reads to each channel in
turn, all in one cycle, and every eight consecutive commands must come from
eight ports::

  [2960] check request_order failed: commands 0 to 7 on channel 0 come from ports 00000011 only

The response crossbar's mutant (the pointer update's condition inverted)
keeps the pointer at 0, so the lowest channel always wins. The reorder
buffer hides this at the AXI port, so the check looks at the channel pins.
Seven channels each return eight beats to one port while the port's head
beat waits in the eighth, and the last beats must leave within 14 cycles of
each other::

  [3330] check return_order failed: channels finished 46 cycles apart streaming to port 0

The head channel is changed once for each port, so that channel 0 streams
in at least one round of every port.

The tracker's mutant was drawn as ``write_increment`` stuck at 0 in
``!write_increment`` of port 1's entry 11, so a write and a B on the entry's
ID in one cycle count as a B alone. The ``workload`` run catches it, since
the count runs out while writes are still outstanding::

  [13239] check write_response failed: port 1 B with id 7 and no outstanding write

Each of these was also applied by hand, at the same place, to a scratch
copy of the RTL, and the same runs failed. The messages above are from
those hand runs.

Proofs
======

The three pending-write mutants survive because they change outputs only
where the rest of the block does not look. ``wbeat_valid`` is read by the
write-data crossbar in the port's owner window alone, and ``wreq_len`` only
under ``wreq_valid``. A miter of the original and the mutated ``hc_wpend``
(``tb/formal/wpend_mutants.py``) proves all three equivalent at what the
block reads, and finds the difference of mutant 97, which the bench
catches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Time
   * - 91, ``hc_wpend.v:212``, ``left != 2'd0`` stuck at 1
     - proved
     - 106 s
   * - 104, ``hc_wpend.v:187``, ``dropping`` stuck at 0
     - proved
     - 154 s
   * - 98, ``hc_wpend.v:180``, ``wreq_len`` loaded in every cycle
     - proved
     - 244 s
   * - 97, ``hc_wpend.v:212``, ``left != 2'd0`` stuck at 0
     - difference found
     - 16 s

The first tries found counterexamples that the port cannot give: a stamp
without a promise being kept, a piece stamped with other fields than those
the hash register emitted, and a grant right after a reset in mid-run. The
miter now holds its inputs to the port's own rules, which the Verification
document lists.

Results
=======

``make mutants`` on commit 8beb9dc passed in 1,259 s::

  PASS  mutants      2 of 2 items passed, 1259 s

The whole run counts the three proved mutants as survivors still, because
its own proof runs on the whole design and does not finish there.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 03
     - Run 10
     - Bar
   * - All modules
     - 26 of 30
     - 27 of 30
     - 26 of 30
   * - Control logic
     - 14 of 20
     - 17 of 20
     - 14 of 20

.. list-table::
   :header-rows: 1

   * - Survivor of run 03
     - Outcome
   * - ``hc_req_xbar.v:142``
     - caught, ``return``
   * - ``hc_tracker.v:236``
     - caught, ``workload``
   * - ``hc_wpend.v:212``
     - equivalent, proved
   * - ``hc_wpend.v:187``
     - equivalent, proved
   * - ``hc_wpend.v:180``
     - equivalent, proved
   * - ``hc_resp_xbar.v:100``
     - caught, ``return``

``make bench`` passed all twelve runs on the RTL, and the return run printed
``FIGURE return_spread 6``. With the six-beat return buffer of the
throughput draft (its ``hc_channel.v`` in a scratch copy of the RTL) all
twelve runs passed as well, with ``beats_per_cycle`` 7.23,
``contention_latency`` 5 and ``return_spread`` 6. On that copy the hand
mutants of ``hc_req_xbar.v:142`` and ``hc_resp_xbar.v:100`` still failed
the order checks, on all 8 channels and in all 16 rounds (48 cycles apart in the first).

Not checked
===========

* The draw now holds ``hc_clock_mux.v:16`` (the clk_mc mux's select inverter
  input stuck at 0), which came in with the named AND-OR cell of the test
  clock mux after run 03. It survives and has no test yet.
  A later ``make mutants`` on commit d774333, after the test-mode hold was
  added to ``reset_both``, caught it there and passed with 28 of 30 and 17
  of 20 in 1,303 s.
* The bench runs took 46 s in all on a loaded machine, and the command
  notes that this is over 40 s. They were not timed on an idle one.
* The earlier, uncommitted form of the order checks passed all twelve runs
  here, so its null-pointer failure in the return run was not seen again
  and its cause is not known. The checks were rewritten.
* The proofs hold for ``hc_wpend`` with its inputs modeled as stated in the
  Verification document, not for the whole port. Coverage and the netlist
  runs were not repeated.
