=====================================================
Run 14: the release run of commit 74cca87
=====================================================

Run 14 is the release run of release 1.0, commit 74cca87: ``make signoff``
from a clean clone, started at the beginning of a session with nothing else
on the machine, with the sign-off command's release bars. A whole run of this
design takes over four hours, so the release run and the whole run are the
same run. Its verdict is SIGNOFF FAIL: 25 checks passed, and the four that
failed are the four ``tool:`` rows of ``signoff/pending``, which the release
bars do not let stand.

How it ran
==========

``make signoff SIGNOFF_ARGS="--record --release" PNR_NUM_CORES=8`` started at
05:44 on a clean clone with an empty build folder. Synthesis and the layout
took 25 minutes. The routed DEF and the synthesized netlist have the same MD5
sums as run 13's (``6417c5dd...`` and ``b0453e9e...``): the commits after
85b234b change no input of the layout. The sign-off command then stopped at
once with::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so one run cannot both write ``runs/signoff.csv`` and apply the release bars.
The record that a release compares with is the one of run 13's layout
(commit 00f1ebf), which is this layout. ``make signoff SIGNOFF_ARGS=--release
PNR_NUM_CORES=8`` started again at 06:09 on the same build: make found the
layout up to date and went straight to the sign-off command, 4 jobs, with the
project's own checks beside it. The machine had 15 cores and 47 GB; the run
used about 15 GB and 4 to 5 busy cores.

The command's results
=====================

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  size         2 of 2 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 223 s
   PASS  placement    4 of 4 items passed, 453 s
   PASS  grid         7 of 7 items passed, 1404 s
   PASS  coverage     3 of 3 items passed, 1408 s
   PASS  crossings    6 of 6 items passed, 3014 s
   PASS  bench        17 of 17 items passed, 3255 s
   PASS  rtl          7 of 7 items passed, 4548 s
   PASS  equiv        6 of 6 items passed, 4873 s
   PASS  lvs          7 of 7 items passed, 4902 s
   PASS  parasitics   3 of 3 items passed, 5280 s
   PASS  electrical   13 of 13 items passed, 5281 s
   PASS  slack        36 of 36 items passed, 5296 s
   PASS  corners      11 of 11 items passed, 5296 s
   PASS  macros       11 of 11 items passed, 5762 s
   PASS  power        4 of 4 items passed, 5807 s
   PASS  ir           2 of 2 items passed, 6893 s
   PASS  gatesim      24 of 24 items passed, 7410 s
   PASS  routing      5 of 5 items passed, 8986 s
   PASS  drc          3 of 3 items passed, 11770 s
         note: the deck ran on 141 of the die's 703 windows; --seed draws others
         note: 73254 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 12457 s
   ERROR sdc          0 of 1 items passed, 16479 s
         error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out) [open: tool: ...]
   ERROR exceptions   0 of 1 items passed, 16479 s     (the same error)
   ERROR constrained  0 of 1 items passed, 16479 s     (the same error)
   ERROR clocks       0 of 1 items passed, 16479 s     (the same error)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
         note: the design's goal.claimed (7.0) is not judged; this run gives 7.23
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL hagfish_chr (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict came at 10:44, 4 hours 35 minutes after the command started.
Every check but the four that share the timing audit (clocks, sdc,
constrained and exceptions) passed on this layout, goals and record included;
the four failed because the audit was stopped at its time-out, and each
error carries its ``tool:`` row as open. Without the release bars the same
results would give SIGNOFF OPEN by the command's rule, as every failed check is on the pending list;
no run without them was made on this commit. On this layout drc ran on all
141 of its windows for the first time and passed, and the mutation check ran
in a whole run and passed: 28 of 30 (27 caught and one that hung the bench;
a 31st drawn was found equivalent and left out; two survivors) and 17 of 20
in control logic, with the same five survivors as run 10
(``doc/verification.rst``, Mutants); the tracker mutant of
``hc_tracker.v:236`` was caught.

The slack check's reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the run's folder) give setup +48.1 ps (func, SS) and hold
+8.3 ps (func and shift, FF) at worst, as in run 13's record.

The timing audit
================

The audit that clocks, sdc, constrained and exceptions share ran in both
modes at SS, in one single-threaded timing session a mode, from 07:41, 1 hour
32 minutes after the command started. The script that the command writes for
it (``timing/MODE/SS/audit.tcl`` in the run's folder) traces every port on its
own, with no grouping of a bus's bits in a whole run (``--early`` groups
them), in a census before the SDC's exceptions are applied and again in one
after, so each mode makes two passes over the 6,346 ports. The command stops the audit at 180 minutes (a time-out of 60 minutes,
tripled by ``patience = 3``), which it reached at 10:44 in the first pass of
both modes. The ports traced in the first pass, counted in ``audit.tsv``
(written in blocks, so a count lags by a few ports):

.. list-table::
   :header-rows: 1

   * - Time
     - func
     - shift
     - Pace, ports a minute
   * - 08:19:46
     - 801
     - 797
     - 
   * - 08:29:46
     - 1,171
     - 1,142
     - 37, 35
   * - 09:00:35
     - 2,022
     - 1,799
     - 28, 21
   * - 09:25:53
     - 2,800
     - 2,524
     - 31, 29
   * - 09:57:43
     - 3,693
     - 3,283
     - 28, 24
   * - 10:23:00
     - 4,553
     - 4,050
     - 34, 30
   * - 10:44 (time-out)
     - 5,527
     - 4,851
     - 37, 31

The machine was otherwise idle beyond the run's own 4 to 5 busy cores of 15
from 08:00 on, and from 09:56 only the two audit sessions ran, so the pace is
the timer's, not the load's: 30.5 ports a minute in func mode and 26.4 in
shift mode on average from 08:19:46 to 10:23:00. One pass takes 3.5 to 4 hours
a mode at that pace, and the two passes 7 to 8 hours, against the 3 hours
that ``patience = 3`` gives. A patience of 9 would let it end, but with the
1 hour 50 minutes before the first port is traced a whole run would then need
9 to 10 hours, beyond the build machine's eight-hour limit on one job. The
audit therefore could not end on this design at that pace, and the four checks stay
``tool:`` rows; the project's own checks stand in for them and pass.

The project's own checks
========================

All seven steps passed beside the command, in the first start at 05:44 (the
second start found their results current). Their figures equal run 13's:

.. code-block:: text

   == scan-shift      passed in 7 s (SCAN_SHIFT PASS 16 chains)
   == reset-x         passed in 1 s (RESET_X PASS)
   == clock-tree      passed in 17 s
      PASS  latest clk_mc sink 315.7 ps (limit 350)
      PASS  15040 port registers from 262.7 to 315.7 ps, 0 outside 250 to 330 ps
      PASS  port registers from -35.6 to +17.4 ps of the register mean (window 46.9 ps)
      PASS  reorder_read: 16 sinks, offset -56.6 ps against -60 ps planned
      PASS  reorder_write: 16 sinks, offset -40.3 ps against -40 ps planned
      PASS  queue_read: 8 sinks, offset -52.4 ps against -60 ps planned
      PASS  queue_write: 8 sinks, offset -37.2 ps against -40 ps planned
      PASS  head_loop: 1080 sinks, offset -3.6 ps against 0 ps planned
   == clock-slew      passed in 45 s
      PASS  func TT: registers 43.5 ps, clock_gates 52.9 ps, register_files 44.6 ps (limit 60)
      PASS  shift TT: the same
   == constraints     passed in 257 s
      PASS  func: unconstrained 0 pins (18 bounded by set_max_delay, left out)
      PASS  func: clk_mc to pclk, 2 setup ends, 0 without a bound, 0 hold ends
      PASS  func: pclk to clk_mc, 97 setup ends, 0 without a bound, 0 hold ends
   == cells           passed in 5 s
      PASS  hold-fix cells 17683, 1335 um2, 4.7% of cell area (limit 10%)
      PASS  SLVT cells 8771, 4.8% of cells (limit 35%)
      PASS  core utilization 55.0% of 63626 um2 (limit 70%)
   == handoff         passed in 119 s
      model_check: PASS at SS and FF, every judged figure within 5 ps

Hand-off views
==============

``make handoff`` built the views from this run's layout in its first start.
The timing models, the abstract LEF, the model checks and the port latency
tables are byte for byte those of the views of record built from run 13's
layout, so the figures of ``doc/integration.rst`` are this run's too.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 13
     - Run 14
   * - Register mean at SS
     - 382.6 ps
     - 298.3 ps
     - 298.3 ps
   * - Latest clk_mc sink at SS
     - 408.2 ps
     - 315.7 ps
     - 315.7 ps
   * - Port registers at SS
     - 366.2 to 407.8 ps
     - 262.7 to 315.7 ps
     - 262.7 to 315.7 ps
   * - Longest clock-pin slew at TT
     - 80.7 ps
     - 52.9 ps
     - 52.9 ps
   * - Hold-fix cells
     - 33,574 (9.0%)
     - 17,683 (4.7%)
     - 17,683 (4.7%)
   * - Setup, hold (worst, sign-off)
     - met
     - +48.1, +8.3 ps
     - +48.1, +8.3 ps
   * - drc
     - passed
     - 79 of 141 windows run
     - passed, 141 windows
   * - mutants (whole run)
     - not run
     - not finished
     - 28 of 30, 17 of 20
   * - Checks passed
     - 22
     - 21
     - 25
   * - Verdict
     - FAIL (drc row, audit)
     - none (killed)
     - FAIL under the release bars: clocks, sdc, constrained, exceptions

What failed or went unchecked
=============================

* clocks, sdc, constrained, exceptions: failed, their audit stopped at the
  180-minute time-out with 5,527 (func) and 4,851 (shift) of the 6,346 ports
  traced in its first pass of two. They are the four ``tool:`` rows; the own
  checks that stand in for them passed.
* The release verdict is FAIL, so release 1.0 is not made.
* ``runs/signoff.csv`` was not renewed: the release bars and ``--record``
  exclude each other. The record check compared this run's figures with the
  record of run 13's layout, byte for byte this one, and passed 22 of 22.
* No run without the release bars was made on this commit.
