=====================================================================
Run 18: the whole sign-off of the command-lanes layout, with --record
=====================================================================

Run 18 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` on a clean
clone of commit 7bfef85, built from an empty build folder. Its layout is the
ECO layout of run 17 (``runs/r17_signoff.rst``): the two fault repairs
(commits 12d8fe3 and 1f070c6), the clock tree that meets the skew plan at
every sink (513e603, 0ffdee3, 4f347e3) and the routed ECO step for clock pin
slew (16fcdfd). The commits after 4eda878 change only documents and run
records. It is the first run on this layout to include the four checks that
share the timing audit (clocks, sdc, constrained and exceptions) and record.

Its verdict is SIGNOFF PASS: 28 checks passed, the four audit checks among
them, with five not applicable, and record wrote the run's figures to
``runs/signoff.csv`` without comparing them, as ``--record`` rules. Every
project check beside the command passed, the per-sink clock check included,
and ``make signoff`` ended with ``8 passed, 0 failed`` and exit status 0. The
layout of commit 16fcdfd (with its routed ECO) is signed off.

How it ran
==========

The clone of 7bfef85 (``/work/rel18``) had its build folder linked to an empty
folder under ``/var/cache``. ``make pnr-final PNR_NUM_CORES=8`` built
synthesis and the layout from 20:16:12 to 20:27:46, and ``make signoff`` started
at 20:28 on the same build, alone on a machine of 15 cores and 47 GB. The
routed DEF has the MD5 sum ``79d04763...`` and the synthesized netlist
``9ea6b970...``, the sums of run 17's ECO layout and netlist: the clean build
gives that layout byte for byte for the third time.

The sign-off command ran with 6 jobs, and the project's own checks and the
hand-off views ran beside it. Memory in use, sampled every 20 seconds, peaked
at 34.0 GiB at 21:34, while the audit's two sessions ran beside the checks
that had not yet ended.

The command's results outside the audit
=======================================

The command's lines up to the audit, with the notes left out:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  placement    4 of 4 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  crossings    6 of 6 items passed, 672 s
   PASS  grid         7 of 7 items passed, 672 s
   PASS  coverage     3 of 3 items passed, 1161 s
   PASS  bench        17 of 17 items passed, 2004 s
   PASS  parasitics   3 of 3 items passed, 2664 s
   PASS  electrical   13 of 13 items passed, 2664 s
   PASS  slack        36 of 36 items passed, 2680 s
   PASS  corners      11 of 11 items passed, 2682 s
   PASS  macros       11 of 11 items passed, 2707 s
   PASS  rtl          7 of 7 items passed, 2792 s
   PASS  lvs          7 of 7 items passed, 2828 s
   PASS  power        4 of 4 items passed, 2974 s
   PASS  gatesim      24 of 24 items passed, 3191 s
   PASS  ir           2 of 2 items passed, 3647 s
   PASS  drc          3 of 3 items passed, 5122 s
   PASS  routing      5 of 5 items passed, 5202 s
   PASS  mutants      2 of 2 items passed, 5551 s

Notes of these checks that bound what they judged:

.. code-block:: text

   equiv   compared only with scan_en = 0; outputs not compared: scan_out[0] to
           scan_out[15]
   rtl     not a full proof: 46 of 131201 compare points rest on 20000 random cycles
           (the hash lanes' output pieces)
   drc     the deck ran on 141 of the die's 703 windows; --seed draws others;
           73244 markers lie in 14 rules that stock blocks break too, and are not judged
   mutants survivors 14, 29 (all) and 91, 99, 106 (control), the five of run 17

Worst slack in each mode and corner, from the slack check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run's folder), in ns:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       0.0211   0.0234
   func   TT       0.1650   0.0157
   func   FF       0.2314   0.0081
   shift  SS       4.3662   0.0234
   shift  TT       4.5464   0.0157
   shift  FF       4.6401   0.0085

These are run 17's figures on the same layout: setup +21.1 ps on a port's
AW/AR skid register (the burst-address step), hold +8.1 ps at FF.

The project's own checks
========================

Every step passed beside the command, by 20:32:

.. code-block:: text

   == scan-shift   passed (SCAN_SHIFT PASS 16 chains)
   == reset-x      passed (RESET_X PASS)
   == clock-tree   passed
      PASS  latest clk_mc sink 324.8 ps (limit 350)
      PASS  15040 port registers from 281.1 to 324.8 ps, 0 outside 250 to 330 ps
      PASS  port registers from -19.7 to +24.0 ps of the register mean (window 46.9 ps)
      PASS  reorder_read:  16 sinks, plan 240.8 ps, earliest -0.7 ps, latest +8.1 ps, 0 beyond 15 ps
      PASS  reorder_write: 16 sinks, plan 260.8 ps, earliest -10.0 ps, latest +6.4 ps, 0 beyond 15 ps
      PASS  queue_read:     8 sinks, plan 240.8 ps, earliest +0.7 ps, latest +7.3 ps, 0 beyond 15 ps
      PASS  queue_write:    8 sinks, plan 260.8 ps, earliest -6.8 ps, latest +7.0 ps, 0 beyond 15 ps
      PASS  head_loop:   1080 sinks, plan 300.8 ps, earliest -11.3 ps, latest +11.8 ps, 0 beyond 15 ps
   == clock-slew   passed: func and shift TT, registers 46.7 ps, clock_gates 50.5 ps,
                   register_files 44.9 ps (limit 60)
   == constraints  passed: 0 pins without a constraint in func; clk_mc to pclk 2 setup
                   ends and pclk to clk_mc 97, each bounded, 0 hold ends
   == cells        passed: hold-fix 17333 cells, 1286 um2, 4.4% of cell area (limit 10%);
                   SLVT 12181 cells, 6.5% (limit 35%); utilization 56.1% of 63626 um2 (limit 70%)
   == handoff      passed; both timing models' checks: every judged figure within 5 ps

The timing audit
================

The audit's sessions wrote their scripts at 21:11:57 and started at 21:14:40
(shift) and 21:17:19 (func), 47 and 49 minutes into the command. They trace
the ports one at a time, first in a census before the SDC's exceptions are
applied and then again after them. The table gives, every 30 minutes, the
distinct ports of the ``before-port`` rows (first pass) and ``after-port``
rows (second pass) of each mode's ``audit.tsv``, counted by a sampler beside
the run (written in blocks, so a count lags by a few ports), and the
machine's load:

.. list-table::
   :header-rows: 1

   * - Time
     - func
     - shift
     - Load
   * - 22:04:01
     - 1,368 (first pass)
     - 1,337 (first pass)
     - 2.09
   * - 22:34:01
     - 2,923 (first pass)
     - 2,786 (first pass)
     - 2.00
   * - 23:04:02
     - 4,565 (first pass)
     - 4,175 (first pass)
     - 2.04
   * - 23:34:02
     - 6,212 (first pass)
     - 5,919 (first pass)
     - 2.00
   * - 00:04:02
     - 6,217 + 799 (second pass)
     - 6,251 + 761 (second pass)
     - 2.01
   * - 00:34:03
     - 6,217 + 1,666 (second pass)
     - 6,251 + 1,710 (second pass)
     - 2.01
   * - 01:04:03
     - 6,217 + 2,534 (second pass)
     - 6,251 + 2,868 (second pass)
     - 2.06
   * - 01:34:03
     - 6,217 + 3,438 (second pass)
     - 6,251 + 4,211 (second pass)
     - 2.04

   * - 02:04:04
     - 6,217 + 4,849 (second pass)
     - 6,251 + 5,949 (second pass)
     - 2.08
   * - 02:34:04
     - 6,217 + 6,185 (second pass)
     - 6,251 + 6,251 (second pass)
     - 1.00

The first passes ran at about 50 ports a minute (run 16: 40 and 37), since
every other check had ended by 22:00, and ended near 23:35 (func) and 23:42
(shift). The verdict came at 02:37:40, 6 hours 10 minutes after the command
started and 6 hours 21 minutes after the build began (run 16, with no build:
6 hours 50 minutes); exceptions, clocks, constrained and sdc ended 22,182 to
22,190 s into the command. The func audit took about 320 minutes of its
480-minute time-out.

The command's remaining lines, with long notes cut:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 22182 s
   PASS  clocks       13 of 13 items passed, 22184 s
   PASS  constrained  19 of 19 items passed, 22185 s
   PASS  sdc          22 of 22 items passed, 22190 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (7.0) is not judged; this run gives 7.16
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   figures: bench_beats_per_cycle=7.16 bench_cycles=13692 bench_w_before_aw_latency=8 ...
   SIGNOFF PASS hagfish_chr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check's items, from the run's ``report.json`` (pins shortened):

.. code-block:: text

   pass tree/func: 41629 clock pins
   pass port_skew/func/SS/clk_mc: 0.023668 ns (at most 0.04685), latest
        g_port[5]...g_skid[0].spare[39] at 0.33, mean 0.3064; 0 of 16448 port registers over
   pass port_skew/func/SS/pclk: 0.0016646 ns (at most 0.5); 0 of 138 over
   pass slew/func/TT: 44.844 ps (at most 60), u_req_xbar.g_hold[37].command[30]; 0 of 41605 pins over
   pass port_skew/func/TT/clk_mc: 0.019202 ns (at most 0.04685)
   pass port_skew/func/FF/clk_mc: 0.0192 ns (at most 0.04685)
   pass port_skew/func/TT/pclk, FF/pclk: 0.0019488 and 0.002247 ns (at most 0.5)
   pass tree/shift: 41629 clock pins
   pass port_skew/shift/SS, TT, FF/scan_clk: 0.023719, 0.022622, 0.034202 ns (at most 0.5)
   pass slew/shift/TT: 44.844 ps (at most 60)

sdc passed its 22 items (read, no_help, derate, period, uncertainty, input
and output delay, driver and load in both modes at three corners, and the
targets 0.937, 10 and 10 ns); constrained its 19 (no input, output, clock or
endpoint without a constraint in either mode, no cut loop, every crossing
timed or bounded, no input cut in every mode, no held reset or enable, no
register clocked in no mode); exceptions its 3 (all 21 exceptions have
reasons and match a path; no blanket exception).

The record's figures that changed from release 1.0's (``runs/signoff.csv``):

.. code-block:: text

   figure                 release 1.0 (run 16)   run 18
   bench_beats_per_cycle  7.23                   7.16
   bench_cycles           13684                  13692
   cell_area_um2          28607.8                29355.6
   hold_slack_ns          0.008265               0.008135
   setup_slack_ns         0.048075               0.021111
   power_mw               197.047                197.731
   synth_cells            134091                 140602
   timed_endpoints        176007                 178791
   wire_length_um         1.89583e+06            1.9849e+06

What failed or went unchecked
=============================

* Nothing failed. record was not judged, as the run wrote the record
  (``--record``); its figures are committed in ``runs/signoff.csv`` with this
  record.
* drc ran its deck on 141 of the die's 703 windows, as the command draws
  them; 73,244 markers in the 14 stock rule classes are not judged. No other
  ``--seed`` draw was made in this run (none may run beside the audit); the
  three of run 17 (seeds 2, 3, 4) on this same layout passed, so at most 564
  windows have been judged.
* equivalence compares with ``scan_en = 0`` only and leaves out the 16 scan
  outputs; the RTL check rests on random simulation for 46 of 131,201
  compare points.
* No release run (``--release``) was made on this layout.
* The margins stay small: setup +21.1 ps, the latest port register 5.2 ps
  inside its 330 ps window at SS (project check), the latest head-loop sink
  3.2 ps inside its 15 ps limit.
