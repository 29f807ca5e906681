=====================================================================
Run 16: the whole sign-off run of commit 049e064, with patience 8
=====================================================================

Run 16 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` on commit
049e064, the first whole run in which the sign-off command's timing audit
was given time to end: ``patience = 8`` in ``signoff/hagfish_chr.toml``
raises its time-out from 180 to 480 minutes and moves no bar. The
commits after 74cca87 change only the documents, the run records and that
setting, so the run judged the layout of release 1.0.

This record was written at 04:40, while the run went on: every check but
the four that share the timing audit had passed, the project's own checks
had passed, and the audit was in its second pass in both modes. The
command's verdict is not part of this record, and the four checks keep their
``tool:`` rows in ``signoff/pending`` until a verdict shows them passing.

How it ran
==========

The run started at 23:16:17 from a clone of 049e064, alone on a machine of
15 cores and 47 GB. Its build folder was a copy of run 15's, with the
content stamps renamed to the clone's path: the routed DEF and the netlist
have run 15's MD5 sums (``6417c5dd...`` and ``b0453e9e...``), and ``make``
found every synthesis and layout stage up to date, so nothing was rebuilt.
The clean rebuild of this layout from an empty build folder is run 15's
(``runs/r15_signoff.rst``). The sign-off command ran with 6 jobs
(``SIGNOFF_CORES=6``, run 15 had 4), and the project's own checks and the
hand-off views ran beside it. Memory in use, sampled every 20 seconds, peaked
at 35.0 GiB at 23:52, while the timing, power and simulation checks ran
together; from 01:04, when every check but the audit had ended, the machine
held the two audit sessions alone (load 2.0, 22 to 23 GiB in use).

The command's results
=====================

The command's lines up to the audit, with the notes left out but for the
ones quoted:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 65 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 152 s
   PASS  placement    4 of 4 items passed, 272 s
   PASS  grid         7 of 7 items passed, 369 s
   PASS  bench        17 of 17 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 1104 s
   PASS  lvs          7 of 7 items passed, 1204 s
   PASS  coverage     3 of 3 items passed, 1210 s
   PASS  crossings    6 of 6 items passed, 1514 s
   PASS  electrical   13 of 13 items passed, 2370 s
   PASS  parasitics   3 of 3 items passed, 2375 s
   PASS  slack        36 of 36 items passed, 2390 s
   PASS  corners      11 of 11 items passed, 2390 s
   PASS  rtl          7 of 7 items passed, 2628 s
         note: not a full proof: 44 of 129137 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 3788 s
   PASS  macros       11 of 11 items passed, 3850 s
   PASS  gatesim      24 of 24 items passed, 3958 s
   PASS  ir           2 of 2 items passed, 4935 s
   PASS  drc          3 of 3 items passed, 6104 s
         note: the deck ran on 141 of the die's 703 windows; --seed draws others
         note: 73254 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 6188 s
   PASS  mutants      2 of 2 items passed, 6459 s

clocks, sdc, constrained and exceptions had no result when this record was
written, and the verdict had not come.

Every check but the four that share the audit passed, with the figures of
run 15: slack setup +48.1 ps (func, SS) and hold +8.3 ps (FF), drc on all of
its 141 windows with no marker beyond the 13 stock rule classes, and the
mutation check 28 of 30 and 17 of 20 in control logic with the same five
survivors (``doc/verification.rst``, Mutants). With 6 jobs the last of them,
mutants, ended 1 hour 48 minutes into the command (run 15: 3 hours 16 minutes
with 4).

The timing audit
================

The audit that clocks, sdc, constrained and exceptions share opened its
timing session at 23:55:48 (func) and 23:59:11 (shift), 39 and 43 minutes
into the command, wrote its working constraints at 00:07 and 00:10, and then
traced the ports one at a time, first in a census before the SDC's
exceptions are applied and then again after them. A pass is 6,217 ports in
func mode (run 15's count). The table gives, every 30 minutes, the distinct
ports of the ``before-port`` rows (first pass) and ``after-port`` rows
(second pass) of each mode's ``audit.tsv``, counted by a sampler beside the
run (written in blocks, so a count lags by a few ports), and the machine's
load:

.. list-table::
   :header-rows: 1

   * - Time
     - func
     - shift
     - Load
   * - 00:06:19
     - 0 (first pass)
     - 0 (first pass)
     - 5.48
   * - 00:36:20
     - 875 (first pass)
     - 762 (first pass)
     - 5.98
   * - 01:06:21
     - 2,022 (first pass)
     - 1,695 (first pass)
     - 2.17
   * - 01:36:22
     - 2,986 (first pass)
     - 2,627 (first pass)
     - 2.02
   * - 02:06:23
     - 4,553 (first pass)
     - 3,840 (first pass)
     - 2.05
   * - 02:36:24
     - 6,201 (first pass)
     - 5,480 (first pass)
     - 2.01
   * - 03:06:25
     - 6,217 + 507 (second pass)
     - 6,251 + 163 (second pass)
     - 2.00
   * - 03:36:26
     - 6,217 + 1,336 (second pass)
     - 6,251 + 1,251 (second pass)
     - 2.00
   * - 04:06:27
     - 6,217 + 2,166 (second pass)
     - 6,251 + 2,164 (second pass)
     - 2.01
   * - 04:36:28
     - 6,217 + 2,995 (second pass)
     - 6,251 + 3,217 (second pass)
     - 2.00

The first pass took about 154 minutes in func mode (00:07 to about 02:41,
6,217 ports, 40 ports a minute) and about 167 minutes in shift mode (00:10 to
about 02:58, 6,251 ports, 37 a minute), faster in its second half than its
first. The second pass is slower: by 04:36 func had traced 2,995 ports of it
in 115 minutes (26 a minute, about 0.7 times the first pass at the same
point) and shift 3,217 in 98 minutes (33 a minute). At those paces the
second passes end at about 06:05 (shift) and between 06:20 and 06:40 (func),
7 hours to 7 hours 25 minutes after the run started, against the 480-minute
time-outs at 07:55 and 07:59 and the build machine's eight-hour limit on the
job, which falls at 07:14.

Report excerpts
===============

Worst slack in each mode and corner, from the slack check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run's folder, the
same files as run 15's byte for byte for func at SS), in ns:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       0.0481   0.0274
   func   TT       0.1844   0.0160
   func   FF       0.2514   0.0083
   shift  SS       4.3994   0.0252
   shift  TT       4.5704   0.0160
   shift  FF       4.6598   0.0083

The worst setup path (func, SS) runs in port 4's input skid buffer
(``rtl/hc_axi_in.v``), from ``g_skid[0].main[8]`` through the chain of 21 OR
gates of the burst-address step, which moves a held burst to its next block,
to ``main[40]``. It is met with 48.1 ps to spare and needs no change. It is
the first path that a faster speed grade meets: at SS a clock period shorter
than about 889 ps (1.125 GHz), 48 ps under the 937 ps target, fails it
before any other path.

The project's own checks
========================

All seven steps passed beside the command, with the figures of runs 13 to
15:

.. code-block:: text

   == scan-shift      passed in 6 s (SCAN_SHIFT PASS 16 chains)
   == reset-x         passed in 0 s (RESET_X PASS)
   == clock-tree      passed in 18 s
      PASS  latest clk_mc sink 315.7 ps (limit 350)
      PASS  15040 port registers from 262.7 to 315.7 ps, 0 outside 250 to 330 ps
      PASS  port registers from -35.6 to +17.4 ps of the register mean (window 46.9 ps)
      PASS  reorder_read, reorder_write, queue_read, queue_write, head_loop:
            offsets -56.6, -40.3, -52.4, -37.2, -3.6 ps against -60, -40, -60, -40, 0 ps
   == clock-slew      passed in 46 s
      PASS  func and shift TT: registers 43.5 ps, clock_gates 52.9 ps, register_files 44.6 ps (limit 60)
   == constraints     passed in 173 s
      PASS  func: no_input_delay, no_output_delay, no_clock, unconstrained, loops,
            generated_clocks: 0 pins each
      PASS  func: clk_mc to pclk, 2 setup ends, 0 without a bound, 0 hold ends
      PASS  func: pclk to clk_mc, 97 setup ends, 0 without a bound, 0 hold ends
   == cells           passed in 3 s
      PASS  hold-fix cells 17683, 1335 um2, 4.7% of cell area (limit 10%)
      PASS  SLVT cells 8771, 4.8% of cells (limit 35%)
      PASS  core utilization 55.0% of 63626 um2 (limit 70%)
   == handoff         passed in 86 s

Hand-off views
==============

``make handoff`` rebuilt the timing models, checks and latency tables from
this run's layout; the merged GDS was up to date from run 15's build and was
not rebuilt. Every view file is byte for byte the view of record built from
run 13's layout, but the merged GDS, which run 15 showed to differ only in
the dates of its library and structure headers.

What failed or went unchecked
=============================

As of 04:40:

* clocks, sdc, constrained, exceptions: no result yet; the audit was in its
  second pass. Their ``tool:`` rows stand.
* record: not judged, as the run writes the record (``--record``); the
  audit's four figures (``excepted_endpoints``, ``exceptions``,
  ``max_delays_ns``, ``timed_endpoints``) reach ``runs/signoff.csv`` only if
  the audit ends.
* drc ran its deck on 141 of the die's 703 windows, as the command draws
  them; 73,254 markers in the 13 stock rule classes are not judged. No run
  with another ``--seed`` was made, as none may run beside the audit.
* equivalence rests on random simulation for 44 of 129,137 compare points
  (the hash lanes' output pieces) and compares with ``scan_en = 0`` only.
* The layout was not rebuilt in this run; its clean rebuild is run 15's.
