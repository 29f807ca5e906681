==============================================================================
Run 20: the layout of the tracker's two-lane allocation and its whole sign-off
==============================================================================

Run 20 lays out the current RTL (the tracker of commit f8d9189) with one
change of the clock tree hook, commit c3b68d7, and runs the whole sign-off on
it with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``. Layout B of run
19 (``runs/r19_layout.rst``), the same RTL on the flow before c3b68d7, missed
the skew plan by 0.1 ps at one register-file clock pin. The layout of this run,
layout C, meets the plan at every sink.

Its verdict is SIGNOFF PASS: 28 checks passed, the four that share the timing
audit among them, with five not applicable, and record wrote the run's figures
to ``runs/signoff.csv`` without comparing them, as ``--record`` rules. Every
project check beside the command passed, and ``make signoff`` ended with ``8
passed, 0 failed`` and exit status 0. The layout of commit c3b68d7 is signed
off.

Cause and fix
=============

The clock tree hook hangs each register-file clock gate from a spine tap and
adds delay buffers ahead of its branch buffer until the gate's pins land within
4 ps of their target. Only the last delay buffer was sized, and only among the
small buffers of the three threshold voltages, whose steps are about 20 ps. On
layout B's tree, port 5's reorder read gate landed 9.8 ps early without a delay
buffer and 10 ps late with the fastest small one, so the hook kept it late
(260.8 ps against 251.0 ps after repair), and it routed 15.1 ps after its plan.

Read on the clock tree stage's database with placement parasitics, the same
delay buffer swapped through 18 buffers of the library put those pins at
these times, among others (target 251.0 ps):

.. code-block:: text

   none                 241.2 ps
   BUFx12f SLVT         254.8 ps
   BUFx6f SLVT          255.2 ps
   BUFx4f SLVT          256.9 ps
   BUFx2 SLVT           261.3 ps
   BUFx2 LVT            266.2 ps
   BUFx2 RVT            274.1 ps

A stronger buffer drives the branch buffer's input faster than a BUFx2 does.
Commit c3b68d7 lets the last delay buffer also be a BUFx4f, BUFx6f or BUFx12f
(SLVT). Nothing else in the flow changed, so the builder's tree is layout B's,
and only the macro gates' delay buffers differ: 14 of the 75 delay buffers
ended as one of the stronger cells.

.. list-table::
   :header-rows: 1

   * - Reorder read gate, after repair (target 251 ps)
     - Layout B
     - Layout C
   * - Port 1
     - 244.8 ps
     - 252.9 ps
   * - Port 2
     - 241.6 ps
     - 254.8 ps
   * - Port 5
     - 260.8 ps
     - 254.5 ps
   * - Port 6 (no delay buffer)
     - 262.3 ps
     - 261.7 ps
   * - Port 7 (no delay buffer)
     - 263.6 ps
     - 262.7 ps

Ports 6 and 7 hang from the east read tap with no delay buffer and cannot
land earlier on this tree; both stay within the plan once routed.

The layout
==========

The clone ``/work/rel19`` was moved from commit 1ef02b7 to c3b68d7 and ``make
pnr-final PNR_NUM_CORES=8`` restarted at the clock tree stage (11 min). The
synthesized netlist is layout B's (``9f2e413a...``, 141,755 logic cells); the
routed DEF has the MD5 sum ``a32a61d8...``. A clean clone of c3b68d7 with an
empty build folder under ``/var/cache`` rebuilt the synthesized netlist, the
routed DEF and the final netlist byte for byte (11:15:26 to 11:29:58, beside
the sign-off run). Its GDS differs in 1,722 bytes of the stream, and a layout
comparison in KLayout finds the same 288 cells with the same shapes. Detailed routing left no
violations, and the flow's SS estimate gave setup +26.2 ps after the routed
repair. The routed head loop step found nothing to change (mean 306.2 ps,
latest port register 328.7 ps, head loop -9.5 to +9.6 ps).

The project's clock check on the routed DEF and its SPEF, against layout B:

.. list-table::
   :header-rows: 1

   * - Group at SS
     - Layout B
     - Layout C
   * - Register mean
     - 303.8 ps
     - 306.3 ps
   * - Latest sink (limit 350 ps)
     - 328.9 ps
     - 330.1 ps
   * - Port registers (250 to 330 ps)
     - 268.4 to 328.8 ps
     - 269.1 to 328.7 ps
   * - Reorder read clocks (plan -60 ps)
     - -6.9 to +15.1 ps, failed
     - -5.7 to +9.1 ps
   * - Reorder write clocks (plan -40 ps)
     - -2.4 to +7.8 ps
     - -7.3 to +1.4 ps
   * - Queue read clocks (plan -60 ps)
     - -6.1 to +11.2 ps
     - -10.0 to +3.8 ps
   * - Queue write clocks (plan -40 ps)
     - -0.6 to +12.4 ps
     - -6.8 to +4.5 ps
   * - Head loop (plan 0 ps)
     - -9.8 to +7.1 ps
     - -9.5 to +9.6 ps

The project's checks, as ``make signoff`` ran them beside the command:

.. code-block:: text

   == clock-tree   passed (every group, above)
   == clock-slew   passed: func and shift TT, registers 45.7 ps, clock_gates 50.6 ps,
                   register_files 50.0 ps (limit 60)
   == constraints  passed: 0 pins without a constraint in func; clk_mc to pclk 2 setup
                   ends and pclk to clk_mc 97, each bounded, 0 hold ends
   == cells        passed: hold-fix 22474 cells, 1738 um2, 5.8% of cell area (limit 10%);
                   SLVT 15882 cells, 8.1% (limit 35%); utilization 57.3% of 63626 um2 (limit 70%)
   == scan-shift   passed (SCAN_SHIFT PASS 16 chains)
   == reset-x      passed (RESET_X PASS)
   == handoff      passed; both timing models' checks, every judged figure within 5 ps
                   of the routed design

The whole sign-off
==================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` started at 10:04 in
``/work/rel19`` (clean working tree at c3b68d7) on the layout above. Beside it
ran the clean-clone rebuild, a drc run on another draw of windows and, from
11:27, the mutation check alone on the later bench (below); memory in use,
sampled every 20 seconds, peaked at 38.2 GiB at 11:20.

The command's lines up to the audit, with the notes left out:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  placement    4 of 4 items passed, 393 s
   PASS  grid         7 of 7 items passed, 488 s
   PASS  coverage     3 of 3 items passed, 526 s
   PASS  bench        17 of 17 items passed, 527 s
   PASS  crossings    6 of 6 items passed, 708 s
   PASS  parasitics   3 of 3 items passed, 2152 s
   PASS  electrical   13 of 13 items passed, 2153 s
   PASS  slack        36 of 36 items passed, 2168 s
   PASS  corners      11 of 11 items passed, 2169 s
   PASS  rtl          7 of 7 items passed, 2187 s
   PASS  lvs          7 of 7 items passed, 2539 s
   PASS  macros       11 of 11 items passed, 2604 s
   PASS  gatesim      24 of 24 items passed, 3072 s
   PASS  power        4 of 4 items passed, 3288 s
   PASS  ir           2 of 2 items passed, 3948 s
   PASS  drc          3 of 3 items passed, 3990 s
   PASS  mutants      2 of 2 items passed, 4580 s
   PASS  routing      5 of 5 items passed, 4754 s

The timing audit shared by clocks, sdc, constrained and exceptions started at
10:42 (func) and 10:49 (shift). Its first passes (6,217 ports in func, 6,251 in
shift) ended near 13:40, slower than in run 18 because the rebuild, the
mutation check and the drc draws ran beside them in the first two hours. The
second passes traced 23 to 57 ports a minute on an otherwise idle machine. The
verdict came at 16:09:16, 6 hours 5 minutes after the command started; the
four audit checks ended 21,893 to 21,899 s into the command, and the func audit
took about 327 minutes of its 480-minute time-out.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 21893 s
   PASS  clocks       13 of 13 items passed, 21895 s
   PASS  constrained  19 of 19 items passed, 21896 s
   PASS  sdc          22 of 22 items passed, 21899 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (7.0) is not judged; this run gives 7.3
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hagfish_chr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check's items, from the run's ``report.json`` (pins shortened):

.. code-block:: text

   pass tree/func: 41629 clock pins
   pass port_skew/func/SS/clk_mc: 0.03863 ns (at most 0.04685),
        g_port[1]...g_beat[2].word[118] at 0.2704, mean 0.309; 0 of 16448 port registers over
   pass port_skew/func/SS/pclk: 0.00065124 ns (at most 0.5); 0 of 138 over
   pass slew/func/TT: 43.616 ps (at most 60), u_req_xbar.g_hold[29].command[5]; 0 of 41605 pins over
   pass port_skew/func/TT/clk_mc, FF/clk_mc: 0.033545 and 0.031555 ns (at most 0.04685)
   pass port_skew/func/TT/pclk, FF/pclk: 0.00056088 and 0.00065952 ns (at most 0.5)
   pass tree/shift: 41629 clock pins
   pass port_skew/shift/SS, TT, FF/scan_clk: 0.038563, 0.033389, 0.040296 ns (at most 0.5)
   pass slew/shift/TT: 43.616 ps (at most 60)

The command's port skew counts from the mean of its own set of 16,448 port
registers, and its widest is now the earliest one, 38.6 ps before that mean,
8.2 ps inside its limit (run 18: 23.7 ps). sdc, constrained and exceptions
passed the same items as in run 18, the 21 exceptions each with a reason and a
path.

The record's figures that changed from run 18's (``runs/signoff.csv``):

.. code-block:: text

   figure                 run 18        run 20
   bench_beats_per_cycle  7.16          7.3
   bench_cycles           13692         13673
   cell_area_um2          29355.6       30089.9
   hold_slack_ns          0.008135      0.007524
   setup_slack_ns         0.021111      0.030432
   power_mw               197.731       200.931
   synth_cells            140602        141993
   wire_length_um         1.9849e+06    1.99991e+06

The notes that bound what the checks judged: equiv and rtl compared only with
scan_en = 0; rtl rests 44 of 131,201 compare points on 20,000 random cycles;
drc ran on 141 of the die's 703 windows; power and IR drop take the register
files' power from their Liberty alone (worst static IR drop 7.0 mV).

Worst slack in each mode and corner, from the slack check's reports, in ns:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       0.0304   0.0243
   func   TT       0.1765   0.0147
   func   FF       0.2413   0.0075
   shift  SS       4.2955   0.0243
   shift  TT       4.5032   0.0147
   shift  FF       4.6093   0.0081

The worst setup path is port 0's AW/AR skid register (burst-address step), as
in runs 18 and 19; the worst hold path is an APB write data input to a mask
register, at FF.

Other drc draws
===============

The command's drc check judges 141 of the die's 703 windows of 10 um, drawn
by its seed. On the clean clone of c3b68d7, whose GDS holds the same shapes,
``signoff run signoff/hagfish_chr.toml --only drc --seed 2`` (and ``--seed 3``)
ran two other draws beside the sign-off run; both passed, 3 of 3 items each
(2,448 s and 1,806 s). Their markers all lie in the 13 rules that stock blocks
break too, which the command does not judge (75,707 and 72,463 markers).

Mutation check
==============

The command's mutation check ran on the bench of commit c3b68d7 and passed its
bars with 27 of 30 and 16 of 20. Its survivors were the five known ones (14,
29, 91, 99 and 106, unreachable or proved equivalent) and two of the holding
register's turn: 4 (the turn never changes) and 90 (port 6's turn also changes
while the holding register is busy). The shared-channel case of ``lanes``
catches 4 in the simulator but did not in this build, whose random trials
differ. Commit d9fae61 adds ``lane_alternate``, in which the reads of up to
eight ports and the writes of two keep both lanes of the writing ports waiting
behind their holding register; it fails on a copy of the RTL with mutant 90 and
passes on the current RTL. The check run alone on commit b5df8f4
(``signoff run signoff/hagfish_chr.toml --only mutants -j 4``, 18 min) gave 28
of 30 and 17 of 20 with the same draw, and only the five known survivors.
``make bench`` on that commit passed all twelve runs in 33.3 s of simulation,
with 7.30 beats a cycle.

What was not checked
====================

* Nothing failed. record was not judged, as the run wrote the record
  (``--record``); its figures are committed in ``runs/signoff.csv`` with this
  record.
* The scan shift path is compared by neither equivalence check (scan_en = 0
  only); the scan shift simulation of the final netlist stands in for it.
* drc judged three draws of 141 windows, not the whole die.
* The mutation check of the whole sign-off ran on the bench before
  ``lane_alternate``; the bench with it was run through the mutation check
  alone, not through a whole sign-off.
* No release run (``--release``) was made on this layout.
