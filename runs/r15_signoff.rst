=====================================================
Run 15: the whole sign-off run of commit 63d9576
=====================================================

Run 15 is ``make signoff`` from a clean clone of commit 63d9576, with an
empty build folder, started at the beginning of a session with nothing else
on the machine, without the release bars and with ``--record``. Its verdict
is SIGNOFF OPEN: 24 checks passed, and the four open ones are the four
``tool:`` rows of ``signoff/pending``, which share the timing audit that was
stopped at its time-out. Every project check beside it passed.

How it ran
==========

``make signoff SIGNOFF_ARGS=--record PNR_NUM_CORES=8`` started at 12:10:22.
Synthesis and the layout took 20 minutes. The routed DEF and the synthesized
netlist have the MD5 sums of runs 13 and 14 (``6417c5dd...`` and
``b0453e9e...``): the commits after 74cca87 change only the documents and the
run records, so this is the layout of release 1.0. The sign-off command
started at 12:30:36 with 4 jobs, and the project's own checks and the hand-off
views ran beside it. The machine had 15 cores and 47 GB; the run used 20 to
26 GB and 4 busy cores until 15:47, then the two audit sessions alone.

The command's results
=====================

The command's summary, with its notes left out but for the ones quoted:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 224 s
   PASS  placement    4 of 4 items passed, 698 s
   PASS  grid         7 of 7 items passed, 918 s
   PASS  equiv        6 of 6 items passed, 980 s
   PASS  crossings    6 of 6 items passed, 1338 s
   PASS  lvs          7 of 7 items passed, 1475 s
   PASS  rtl          7 of 7 items passed, 3141 s
         note: not a full proof: 44 of 129137 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed, 3575 s
   PASS  bench        17 of 17 items passed, 3861 s
   PASS  macros       11 of 11 items passed, 3943 s
   PASS  parasitics   3 of 3 items passed, 4092 s
   PASS  electrical   13 of 13 items passed, 4092 s
   PASS  slack        36 of 36 items passed, 4110 s
   PASS  corners      11 of 11 items passed, 4110 s
   PASS  power        4 of 4 items passed, 6325 s
   PASS  gatesim      24 of 24 items passed, 7524 s
   PASS  ir           2 of 2 items passed, 7598 s
   PASS  routing      5 of 5 items passed, 9674 s
   PASS  drc          3 of 3 items passed, 11212 s
         note: the deck ran on 141 of the die's 703 windows; --seed draws others
         note: 73254 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 11787 s
   OPEN  sdc          0 of 1 items passed, 15427 s
         error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out) [open: tool: ...]
   OPEN  exceptions   0 of 1 items passed, 15427 s     (the same error)
   OPEN  constrained  0 of 1 items passed, 15427 s     (the same error)
   OPEN  clocks       0 of 1 items passed, 15427 s     (the same error)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
         note: the design's goal.claimed (7.0) is not judged; this run gives 7.23
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hagfish_chr (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict came at 16:48, 4 hours 18 minutes after the command started.
``make signoff`` then ended with ``7 passed, 1 failed`` and exit status 2,
as it passes only on SIGNOFF PASS. The four open checks carry their
``tool:`` rows; every other check passed or had nothing to judge. The
mutation check caught 28 of 30 (one more drawn was proved equivalent) and 17
of 20 in control logic, with the five survivors of runs 10 and 14
(``doc/verification.rst``, Mutants). The slack check gives setup +48.1 ps
(func, SS) and hold +8.3 ps (FF) at worst.

``--record`` wrote the 20 figures to ``runs/signoff.csv``; the file came out
byte for byte the committed one of run 13's layout, so the record now stands
on run 15 with no change to its content: power 197.05 mW, wire 1.896 m,
cell area 28,608 um2, setup slack 48.1 ps, hold slack 8.3 ps, 7.23 beats a
cycle.

The timing audit
================

The audit that clocks, sdc, constrained and exceptions share started at
13:38 (func) and 13:48 (shift), 68 and 77 minutes after the command, in one
single-threaded timing session a mode, and traces every port on its own in
a census before the SDC's exceptions are applied and again after, two passes
over the 6,346 ports a mode (``runs/r14_release.rst``, The timing audit).
The command stopped func at 16:38 and shift at 16:48, 180 minutes each. The
ports traced in the first pass, counted every ten minutes as the distinct
ports of the ``before-`` rows of ``audit.tsv`` (written in blocks, so a
count lags by a few ports):

.. list-table::
   :header-rows: 1

   * - Time
     - func
     - shift
     - Other checks running
   * - 14:07:05
     - 397
     - 108
     - yes
   * - 14:37:06
     - 1,360
     - 1,178
     - yes
   * - 15:07:06
     - 2,507
     - 2,076
     - yes
   * - 15:37:07
     - 3,470
     - 2,940
     - yes
   * - 16:07:08
     - 4,931
     - 3,877
     - no
   * - 16:37:08
     - 6,203
     - 5,272
     - no
   * - time-out
     - 6,217
     - 5,619
     - no

From 14:07 to the last count before each time-out the pace was 38.7 ports a
minute in func mode and 34.5 in shift mode, faster than run 14's 30.5 and
26.4 on the same layout. func had traced 6,217 ports in its first pass and
written the first row of its second (an ``after-`` row), so its first pass
had ended or nearly ended; shift had traced 5,619. Whether the first pass
leaves out some of the 6,346 ports (the script skips clock sources) was not
looked into.
At this run's pace the two passes take 5.5 hours (func) and 6.1 hours
(shift). With the 77 minutes before the shift audit starts and the 20
minutes of the layout, a whole ``make signoff`` that let the audit end would
need a patience of 7 and about 7.7 hours, close to the build machine's
eight-hour limit on one job; at run 14's pace it would need 9 to 10
hours, beyond that limit. The four checks therefore stay
``tool:`` rows, and the project's own checks stand in for them and pass.

Report excerpts
===============

Worst slack in each mode and corner, from the slack check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run's folder), in ns:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       0.0481   0.0274
   func   TT       0.1844   0.0160
   func   FF       0.2514   0.0083
   shift  SS       4.3994   0.0252
   shift  TT       4.5704   0.0160
   shift  FF       4.6598   0.0083

The worst setup path (func, SS) runs in port 4's input skid buffer, from
``g_skid[0].main[8]`` through a chain of 21 OR gates to ``main[40]``, both
registers behind the same clock gate:

.. code-block:: text

   0.3318 ^ g_port[4].u_port.u_axi_in.g_skid[0].main[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.1777 v g_port[4].u_port.u_axi_in.g_skid[0].main[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -0.0280   clock uncertainty
   0.0531   clock reconvergence pessimism
  -0.0150   library setup time
   1.2257   data required time
   0.0481   slack (MET)

The worst hold path (func and shift, FF) runs from
``g_port[0].u_port.u_axi_in.g_beat[0].word[13]`` to ``g_beat[1].word[13]``:
arrival 0.2106 ns, required 0.2023 ns, slack 0.0083 ns.

The project's own checks
========================

All seven steps passed beside the command, with the figures of runs 13 and
14:

.. code-block:: text

   == scan-shift      passed in 10 s (SCAN_SHIFT PASS 16 chains)
   == reset-x         passed in 1 s (RESET_X PASS)
   == clock-tree      passed in 27 s
      PASS  latest clk_mc sink 315.7 ps (limit 350)
      PASS  15040 port registers from 262.7 to 315.7 ps, 0 outside 250 to 330 ps
      PASS  port registers from -35.6 to +17.4 ps of the register mean (window 46.9 ps)
      PASS  reorder_read: 16 sinks, offset -56.6 ps against -60 ps planned
      PASS  reorder_write: 16 sinks, offset -40.3 ps against -40 ps planned
      PASS  queue_read: 8 sinks, offset -52.4 ps against -60 ps planned
      PASS  queue_write: 8 sinks, offset -37.2 ps against -40 ps planned
      PASS  head_loop: 1080 sinks, offset -3.6 ps against 0 ps planned
   == clock-slew      passed in 67 s
      PASS  func TT: registers 43.5 ps, clock_gates 52.9 ps, register_files 44.6 ps (limit 60)
      PASS  shift TT: the same
      INFO  SS: 57.4, 63.7, 61.7 ps; FF: 36.9, 49.5, 35.6 ps, both modes
   == constraints     passed in 259 s
      PASS  func: unconstrained 0 pins (18 bounded by set_max_delay, left out)
      PASS  func: clk_mc to pclk, 2 setup ends, 0 without a bound, 0 hold ends
      PASS  func: pclk to clk_mc, 97 setup ends, 0 without a bound, 0 hold ends
   == cells           passed in 6 s
      PASS  hold-fix cells 17683, 1335 um2, 4.7% of cell area (limit 10%)
      PASS  SLVT cells 8771, 4.8% of cells (limit 35%)
      PASS  core utilization 55.0% of 63626 um2 (limit 70%)
   == handoff         passed in 126 s

Hand-off views
==============

``make handoff`` built the views from this run's layout. Every view file
(timing models, abstract LEF, netlist, SPEF, constraints, model checks and
port latency tables) is byte for byte the view of record built from run 13's
layout, but the merged GDS, whose records were compared one by one with the
dates of the library and structure headers masked: they differ only in those
dates.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 14
     - Run 15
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
   * - Throughput (goal 7.0)
     - 6.88
     - 7.23
     - 7.23
   * - mutants (whole run)
     - not run
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Audit, ports of the first pass at the time-out
     - not measured
     - 5,527 and 4,851
     - 6,217 and 5,619
   * - Checks passed
     - 22
     - 25
     - 24 (record not judged: it was written)
   * - Verdict
     - FAIL (drc row, audit)
     - FAIL under the release bars
     - OPEN: clocks, sdc, constrained, exceptions

What failed or went unchecked
=============================

* clocks, sdc, constrained, exceptions: open, their audit stopped at the
  180-minute time-out in its first pass of two in both modes. They are the
  four ``tool:`` rows; the own checks that stand in for them passed.
* record: not judged, as the run wrote the record (``--record``).
* drc ran its deck on 141 of the die's 703 windows, as the command draws
  them; 73,254 markers in the 13 stock rule classes are not judged.
* equivalence rests on random simulation for 44 of 129,137 compare points
  (the hash lanes' output pieces) and compares with ``scan_en = 0`` only.
* No run with the release bars was made on this commit; release 1.0's
  release verdict stays run 14's FAIL.
