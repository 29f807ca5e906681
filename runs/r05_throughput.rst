=======================================
Run 05: attempts on the throughput goal
=======================================

The workload run gives 6.70 beats a cycle against the specification's 7.0 (commit 2d1883f
and later). Each attempt below was measured with the bench's workload run on the RTL of
that attempt; none was kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - beats_per_cycle
     - Other runs
   * - Committed design, TRACKED_IDS 16
     - 6.70
     - all pass
   * - TRACKED_IDS 8 (run 03)
     - 6.51
     - all pass
   * - W buffer of 8 beats, one piece offered
     - 6.71
     - write latency 9 to 11 cycles in five runs
   * - Two oldest pieces offered, the second held to another channel
     - 6.71 to 6.73
     - not all run
   * - As above, the second granted only while the first's channel has no write credit
     - 6.81
     - write latency 9 to 11 cycles in the three reset runs
   * - Pending FIFO of 8 pieces
     - 6.57
     - not all run

Diagnosis
=========

Head-of-line blocking at the port is not the limit, since offering a second piece gained
at most 0.11. A trace of the workload showed the load on the channels badly unbalanced over
time: at any moment one to three channels had 15 or 16 commands queued at the controller
and no write credits, while others sat empty. Every channel takes one beat a cycle for reads
and writes together, so at 7 of 8 beats the controllers' queues run long under evenly hashed
but random traffic, and each port's pending FIFO stays full behind its oldest piece. More
buffering let the ports take in more requests, which piled onto the busy channels and made
the figure worse.

The goal stays open with 6.70 as its best figure. The next attempt belongs on the read and
channel side, for example a bound on each port's outstanding reads per channel, so that a
busy channel does not collect every port's requests.
