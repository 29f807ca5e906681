==========================================================
Run 03: bench at both tracker sizes, and the first mutants
==========================================================

With the second port rework (commit 2d1883f) all twelve bench runs passed, and the
mutation check was run for the first time.

Tracker size
============

The bench was run with ``TRACKED_IDS`` at 8 and at 16 on the same RTL (commit 2d1883f plus
the one-line change of the parameter).

.. list-table::
   :header-rows: 1

   * - TRACKED_IDS
     - Bench runs passing
     - FIGURE beats_per_cycle
   * - 16
     - 12 of 12
     - 6.70
   * - 8
     - 12 of 12
     - 6.51

Eight entries cost 0.19 beats a cycle against a goal that is already missed, and they would
save only about 2,000 flops of 38,373. No value from 8 to 32 brings the cell count near the
plan's 52,000, so ``TRACKED_IDS`` stays at 16 and the plan's estimate is corrected in the
specification instead.

Mutants
=======

The first mutation run stopped before drawing any mutant::

  error run: with no mutant on, run test=errors of hc_tb does not pass on the RTL as
  Yosys reads it: BENCH FAIL ... check read_resp failed: read 2229 port 0 id 6 ...
  beat 0 resp 00, channel returned 10

Every SLVERR beat came out as OKAY in the mutation flow's reading of the RTL, in the errors
and random runs alike, while the same runs passed in the simulator. Keeping ``hc_rob`` out of
the mutation (a diagnosis run) made the runs pass, which put the fault in the reorder
buffer. Its per-slot responses were a 256-bit vector written with a part-select at a
variable offset (``slot_resp[rbeat_slot*2 +: 2]``), which that reading took as zero. They
are now an array of 128 two-bit words (commit 0fac45c), and the second R entry loads
through an enable rather than a clock gate, since its data come from a register on the same
edge.

After the fix the mutation check passed in 313 s::

  PASS  mutants      2 of 2 items passed, 313 s

with ten survivors, four of the 30 drawn over all modules and six of the 20 in control logic.
Each survivor was given to the bench as a case to catch (doc/verification.rst lists them).
