=================================================================
Run 13: whole sign-off run with one gate for both register files
=================================================================

Run 12 failed equivalence on the clock pins of the 16 upper reorder register
files, because the layout gave each register file a copy of its clock gate,
and the check pairs registers by name. Commit 9098c57 takes the copies out:
each reorder buffer's read and write gates, ICGx8DC in SLVT, stand midway
between the buffer's two register files and drive both clock pins, as in run
07 but with run 08's placement and cell. Commit 85b234b runs the project's own
checks and the hand-off views beside the sign-off command, so that their
results come early in a run that takes hours.

``make signoff SIGNOFF_ARGS=--record PNR_NUM_CORES=8`` ran on a clean clone of
commit 85b234b, with its build folder empty, 4 sign-off jobs and 8 layout
threads. It started at 23:27. Synthesis gave 133,855 logic cells and 21,783
um2 of cells, the same as run 12, and the layout was routed at 23:44, 17
minutes in. The sign-off command started then.

The whole run
=============

The sign-off command did not reach a verdict: the kernel's out-of-memory
killer stopped it at 03:13, 3 hours 29 minutes in. At 02:27 a second
``signoff run`` of six checks (``--only bench,size,placement,routing,slack,power
--record``, own output folder) was started beside it to renew
``runs/signoff.csv``, since the audit was not going to finish in the session;
its timing sessions of about 5 GB each, three at a time, with the whole run's
own 15 GB and its two audit sessions of 4 GB, used up the machine's 47 GB. Running that
second run beside a whole run was a mistake; the whole run must run alone.
``make signoff`` then ended with ``7 passed, 1 failed`` (the sign-off command).
By then the command had printed these results:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 93 s
   PASS  size         2 of 2 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 196 s
   PASS  placement    4 of 4 items passed, 561 s
   PASS  grid         7 of 7 items passed, 653 s
   PASS  crossings    6 of 6 items passed, 1102 s
   PASS  coverage     3 of 3 items passed, 1249 s
   PASS  equiv        6 of 6 items passed, 1265 s
   PASS  bench        17 of 17 items passed, 2070 s
   PASS  lvs          7 of 7 items passed, 2229 s
   PASS  electrical   13 of 13 items passed, 4092 s
   PASS  parasitics   3 of 3 items passed, 4098 s
   PASS  corners      11 of 11 items passed, 4120 s
   PASS  slack        36 of 36 items passed, 4122 s
   PASS  macros       11 of 11 items passed, 4229 s
   PASS  rtl          7 of 7 items passed, 5083 s
         note: not a full proof: 44 of 129137 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 5600 s
   PASS  ir           2 of 2 items passed, 7455 s
   PASS  gatesim      24 of 24 items passed, 10249 s
   PASS  routing      5 of 5 items passed, 10325 s

Not finished when it was killed: drc (79 of its 141 windows had run, against
all 141 and a pass in run 12), mutants, the timing audit of clocks, sdc,
constrained and exceptions, goals and record. The run wrote no verdict, no
``report.json`` and no ``runs/signoff.csv``. The checks that were run alone
beside it are given below with their own figures.

Equivalence passes
==================

Without the gate copies the check pairs every register and clock gate of the
final netlist and passes, 6 of 6 items. Run alone on the same layout
(``--only equiv``, its own output folder) it passed in 192 s before the whole
run reached it. The clock-pin slew that the copies had cured stays under the
bar: the two register-file pins of one gate see 44.6 ps at TT (limit 60), 61.7
ps at SS and 35.6 ps at FF, against 25.0 ps at TT with the copies in run 12.

Mutants
=======

Run alone on this commit (``--only mutants -j 2``, 30 minutes), the mutation
check passed with 28 of 30 and 16 of 20 caught. Beside the survivors that run
10 answered (``hc_sram_64x64.v:14`` and ``hc_rob.v:339`` not reachable, three
``hc_wpend`` mutants proved equivalent), the tracker mutant of
``hc_tracker.v:236`` survived again: run 10's ``workload`` had caught it near
its end, and the six-beat return buffer of run 09 changed that run's timing.
Commit d4583c8 adds the tracker turnover case to ``ordering``, which makes a
write and a B meet on every write entry of every port. Applied by hand to each
write entry of port 1 and to entries 0, 11 and 16 of the other ports, the
mutant fails it in its first pass::

  [560] check write_order_port failed: port 1 B for write 347 port 1 id 37 addr 2000411080 len 1 ahead of older write 297 port 1 id 31 addr 200040b100 len 1

The mutation check run alone on commit d4583c8 then caught 28 of 30 and 17 of
20, with the tracker mutant caught and the same five survivors as run 10. The
whole run on 85b234b predates that case.

The timing audit
================

The audit that clocks, sdc, constrained and exceptions share started at about
00:57 in both modes at SS, after the timing runs. Its sessions were left
without their parent by the kill and were stopped by hand at 03:35. By then
they had traced 3,244 of the 6,346 ports in func mode and 2,903 in shift mode
in 2 hours 37 minutes, about 21 and 18 ports a minute on average. The pace
varied with the load on the machine and the ports under trace: 30 and 31 a
minute from 01:24 to 01:34 with the machine half idle, 7 and 12 a minute from
02:47 to 03:12 with every core busy. At the best pace seen, one pass takes
about 3.4 hours a mode, as in run 12, so a whole run on this design needs
more than 4.5 hours alone on the machine. The four checks stay ``tool:`` rows
in ``signoff/pending`` with these figures.

The project's own checks
========================

All seven steps passed, beside the sign-off command, within 9 minutes of the
layout:

.. code-block:: text

   == scan-shift      passed in 8 s (SCAN_SHIFT PASS 16 chains)
   == reset-x         passed in 1 s (RESET_X PASS)
   == clock-tree      passed in 18 s
      check_clock: 40676 clk_mc registers, mean arrival 298.3 ps
      PASS  latest clk_mc sink 315.7 ps (limit 350) at g_channel[7].u_channel.ch_cmd_addr[32]$_DFF_P_
      PASS  15040 port registers from 262.7 to 315.7 ps, 0 outside 250 to 330 ps
      PASS  port registers from -35.6 to +17.4 ps of the register mean (window 46.9 ps)
      PASS  reorder_read: 16 sinks, offset -56.6 ps against -60 ps planned (219.8 to 277.3 ps)
      PASS  reorder_write: 16 sinks, offset -40.3 ps against -40 ps planned (237.7 to 278.4 ps)
      PASS  queue_read: 8 sinks, offset -52.4 ps against -60 ps planned (242.5 to 251.8 ps)
      PASS  queue_write: 8 sinks, offset -37.2 ps against -40 ps planned (251.4 to 266.3 ps)
      PASS  head_loop: 1080 sinks, offset -3.6 ps against 0 ps planned
   == clock-slew      passed in 67 s
      PASS  func TT: registers, 40917 pins, longest slew 43.5 ps (limit 60)
      PASS  func TT: clock_gates, 1568 pins, longest slew 52.9 ps (limit 60)
      PASS  func TT: register_files, 48 pins, longest slew 44.6 ps (limit 60)
      (the same in shift mode; at SS 57.4, 63.7 and 61.7 ps, at FF 36.9, 49.5 and 35.6 ps, reported only)
   == constraints     passed in 240 s
      PASS  func: unconstrained 0 pins (0 constant and 18 bounded by set_max_delay, left out)
      PASS  func: clk_mc to pclk, 2 setup ends, 0 without a bound, 0 hold ends
      PASS  func: pclk to clk_mc, 97 setup ends, 0 without a bound, 0 hold ends
   == cells           passed in 4 s
      PASS  hold-fix cells 17683, 1335 um2, 4.7% of cell area (limit 10%)
      PASS  SLVT cells 8771, 4.8% of cells (limit 35%)
      PASS  core utilization 55.0% of 63626 um2 (limit 70%)
   == handoff         passed in 149 s (model_check: PASS at SS and FF, within 5 ps)

The flow's own report on the extracted routed design ends with +43.6 ps of
setup at SS.

Hand-off views
==============

The views that the run built took the FF parasitics from a second extraction
of the DEF, made in a session without the platform's layer and via
resistances: the same capacitance as the flow's extraction, but a median 36%
more resistance. Their FF latency table lay 10 to 12 ps late against the
project's clock check; this was the open difference of run 12. Commit c90503b
copies the flow's SPEF for both corners, as the platform's rules hold one RC
model, and ``make handoff`` of that commit on this run's layout (1 min 54 s)
passed both model checks, with every judged figure within 0.6 ps. The SS
model held to the design at FF fails, as it must (139 of 142 figures outside
5 ps). What still separates the hand-off table from the clock check is the
SDC's ``BUFx4`` driver at the clock pin, which the models leave out: about 3
ps at SS and 1.3 ps at FF, probed on six registers.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 12
     - Run 13
   * - Register mean at SS
     - 382.6 ps
     - 307.2 ps
     - 298.3 ps
   * - Latest clk_mc sink at SS
     - 408.2 ps
     - 326.8 ps
     - 315.7 ps
   * - Port registers at SS
     - 366.2 to 407.8 ps
     - 278.5 to 326.8 ps
     - 262.7 to 315.7 ps
   * - Longest clock-pin slew at TT
     - 80.7 ps
     - 55.6 ps
     - 52.9 ps
   * - Hold-fix cells
     - 33,574 (9.0%)
     - 17,804 (4.6%)
     - 17,683 (4.7%)
   * - SLVT share of cells
     - 4.2%
     - 4.0%
     - 4.8%
   * - Utilization of the core
     - 55.5%
     - 55.5%
     - 55.0%
   * - Setup at SS, flow's report
     - +43.8 ps
     - +9.9 ps
     - +43.6 ps
   * - Throughput (bench)
     - 6.88 beats a cycle
     - 7.23 beats a cycle
     - 7.23 beats a cycle
   * - Equivalence
     - passed
     - failed, 16 macro clock inputs
     - passed

Checks run alone on this layout
===============================

The second run (``--only bench,size,placement,routing,slack,power --record``,
own output folder) finished at 03:57 after 89 minutes, with all six checks
passing, and renewed ``runs/signoff.csv``, which now holds its figures in place
of run 07's:

.. code-block:: text

   PASS  size         2 of 2 items passed, 97 s
   PASS  placement    4 of 4 items passed, 163 s
   PASS  bench        17 of 17 items passed, 211 s
   PASS  slack        36 of 36 items passed, 4104 s
   PASS  power        4 of 4 items passed, 4189 s
   PASS  routing      5 of 5 items passed, 5323 s
   figures: ... die_area_um2=65954 core_area_um2=63626 cell_area_um2=28608
   wire_length_um=1.8958e+06 power_mw=197.05 period_ns=0.937
   setup_slack_ns=0.048075 hold_slack_ns=0.008265

Before it, ``--only equiv`` passed (6 of 6, 192 s), ``--only mutants -j 2``
passed (28 of 30, 16 of 20) and ``--only bench,size,goals`` measured 7.23 beats
a cycle but could not judge the die-area goal, since neither of those checks
measures the die; goals were not judged in this run.

What failed or went unchecked
=============================

* The whole run reached no verdict (killed for want of memory, above), so
  nothing in it is signed off and ``report.json`` was not written.
* drc did not finish (79 of 141 windows); it has not been run in full on this
  layout.
* goals were not judged; the throughput figure (7.23 against 7.0) and the die
  area (65,954 against 65,955 um2) are measured but unjudged.
* clocks, sdc, constrained and exceptions: the audit did not finish; the own
  checks above stand in.
* ``make signoff`` counted the sign-off command as failed and its seven own
  steps as passed.
* The mutation check in the whole run did not finish; the check run alone on
  the same commit passed.


Landing check
=============

``make ci`` on a clean clone of commit 99effcd, with the tracker turnover case
and this record, ended ``10 passed, 0 failed`` in 52 minutes; its bench step,
which includes the mutation check, passed in 586 s.
