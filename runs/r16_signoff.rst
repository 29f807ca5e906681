=====================================================================
Run 16: the whole sign-off run of commit 049e064, with patience 8
=====================================================================

Run 16 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` on commit
049e064, the first whole run in which the sign-off command's timing audit
was given time to end: ``patience = 8`` in ``signoff/hagfish_chr.toml``
raises its time-out from 180 to 480 minutes and moves no bar. The
commits after 74cca87 change only the documents, the run records and that
setting, so the run judged the layout of release 1.0.

Its verdict is SIGNOFF PASS: 28 checks passed, among them clocks, sdc,
constrained and exceptions, whose shared timing audit ran to its end for the
first time (in runs 12 to 15 the command stopped it at its 180-minute
time-out). record wrote the run's figures to ``runs/signoff.csv`` and was not
compared, as ``--record`` rules. Every project check beside the command passed.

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

The command's remaining lines, with long notes cut at 110 characters:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 24603 s
           note: nothing fails under the pending row hagfish_chr:exceptions in signoff 1.6d: remove the row i ...
   PASS  clocks       13 of 13 items passed, 24606 s
           note: nothing fails under the pending row hagfish_chr:clocks in signoff 1.6d: remove the row if it ...
   PASS  constrained  19 of 19 items passed, 24608 s
           note: nothing fails under the pending row hagfish_chr:constrained in signoff 1.6d: remove the row  ...
   PASS  sdc          22 of 22 items passed, 24613 s
           note: nothing fails under the pending row hagfish_chr:sdc in signoff 1.6d: remove the row if its f ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (7.0) is not judged; this run gives 7.23
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   figures: bench_beats_per_cycle=7.23 bench_cycles=13684 bench_w_before_aw_latency=8 bench_read_latency_w_he ...
   SIGNOFF PASS hagfish_chr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict came at 06:06, 6 hours 50 minutes after the run started, and
``make signoff`` ended with ``8 passed, 0 failed`` and exit status 0. The four
audit checks passed with their ``tool:`` rows still in that commit's
``signoff/pending``, and each printed that nothing failed under its row; the
rows are removed with this record.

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
   * - 05:06:30
     - 6,217 + 4,059 (second pass)
     - 6,251 + 4,528 (second pass)
     - 2.00
   * - 05:36:31
     - 6,217 + 5,239 (second pass)
     - 6,251 + 5,983 (second pass)
     - 2.02
   * - 06:06:32
     - 6,217 + 6,251 (second pass)
     - 6,251 + 6,251 (second pass)
     - 1.00

The first pass took about 154 minutes in func mode (00:07 to about 02:41,
6,217 ports, 40 ports a minute) and about 167 minutes in shift mode (00:10 to
about 02:58, 6,251 ports, 37 a minute). The second pass took about 205
minutes in func mode (to 06:06, 30 ports a minute) and about 169 in
shift mode (to 05:47, 37 a minute); the times are the last writes of
each mode's ``audit.tsv``. The whole audit took 371 minutes (func) and
348 (shift) of its 480-minute time-out, and the whole run 6 hours 50 minutes,
within the build machine's eight-hour limit on one job with little to spare.

The four checks' items, from the run's ``report.json`` (texts cut at 150
characters):

clocks (pass, 13 items):

.. code-block:: text

   pass   tree/func: 40941 clock pins
   pass   port_skew/func/SS/clk_mc: 0.036124 ns (at most 0.04685), g_channel[3].u_channel.g_entry[3].data[91]$_DFF_P_/CLK at 0.2648, mean 0.3009; 0 of 16448 port registers over
   pass   port_skew/func/SS/pclk: 0.00070223 ns (at most 0.5), u_apb.mask1[15]$_DFFE_PP_/CLK at 0.2941, mean 0.2948; 0 of 138 port registers over
   pass   slew/func/TT: 41.365 ps (at most 60), u_req_xbar.g_hold[41].command[12]$_DFF_P_/CLK; 0 of 40917 pins over
   pass   port_skew/func/TT/clk_mc: 0.027937 ns (at most 0.04685), g_channel[3].u_channel.g_entry[3].data[91]$_DFF_P_/CLK at 0.2108, mean 0.2387; 0 of 16448 port registers over
   pass   port_skew/func/TT/pclk: 0.00077513 ns (at most 0.5), u_apb.mask1[15]$_DFFE_PP_/CLK at 0.2198, mean 0.2205; 0 of 138 port registers over
   pass   port_skew/func/FF/clk_mc: 0.024077 ns (at most 0.04685), g_channel[3].u_channel.g_entry[2].data[86]$_DFF_P_/CLK at 0.1828, mean 0.2069; 0 of 16448 port registers over
   pass   port_skew/func/FF/pclk: 0.00086501 ns (at most 0.5), u_apb.mask1[15]$_DFFE_PP_/CLK at 0.1766, mean 0.1774; 0 of 138 port registers over
   pass   tree/shift: 40941 clock pins
   pass   port_skew/shift/SS/scan_clk: 0.036086 ns (at most 0.5), g_channel[3].u_channel.g_entry[3].data[91]$_DFF_P_/CLK at 0.2865, mean 0.3226; 0 of 16608 port registers over
   pass   slew/shift/TT: 41.365 ps (at most 60), u_req_xbar.g_hold[41].command[12]$_DFF_P_/CLK; 0 of 40917 pins over
   pass   port_skew/shift/TT/scan_clk: 0.027829 ns (at most 0.5), g_channel[3].u_channel.g_entry[3].data[91]$_DFF_P_/CLK at 0.2262, mean 0.254; 0 of 16608 port registers over
   pass   port_skew/shift/FF/scan_clk: 0.030187 ns (at most 0.5), u_apb.mask1[15]$_DFFE_PP_/CLK at 0.1886, mean 0.2188; 0 of 16608 port registers over
   note: nothing fails under the pending row hagfish_chr:clocks in signoff 1.6d: remove the row if its fault is mended

sdc (pass, 22 items):

.. code-block:: text

   pass   read/func: holds at 3 corners
   pass   no_help/func: holds at 3 corners
   pass   derate/func: holds at 3 corners
   pass   period/func: holds at 3 corners
   pass   uncertainty/func: holds at 3 corners
   pass   input_delay/func: holds at 3 corners
   pass   output_delay/func: holds at 3 corners
   pass   driver/func: holds at 3 corners
   pass   load/func: holds at 3 corners
   pass   read/shift: holds at 3 corners
   pass   no_help/shift: holds at 3 corners
   pass   derate/shift: holds at 3 corners
   pass   period/shift: holds at 3 corners
   pass   uncertainty/shift: holds at 3 corners
   pass   input_delay/shift: holds at 3 corners
   pass   output_delay/shift: holds at 3 corners
   pass   driver/shift: holds at 3 corners
   pass   load/shift: holds at 3 corners
   pass   target/clk_mc: 0.937 ns (at most 0.937), the shortest period of any mode, against the design's target_ns
   pass   target/pclk: 10 ns (at most 10), the shortest period of any mode, against the design's target_ns
   pass   target/scan_clk: 10 ns (at most 10), the shortest period of any mode, against the design's target_ns
   pass   unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
   note: nothing fails under the pending row hagfish_chr:sdc in signoff 1.6d: remove the row if its fault is mended

constrained (pass, 19 items):

.. code-block:: text

   pass   views: 0 cells or macros on signal nets have no Liberty view
   pass   input_delay/func: 0 inputs have no set_input_delay
   pass   output_delay/func: 0 outputs have no set_output_delay
   pass   clock/func: 0 register clock pins have no clock
   pass   endpoints/func: 0 endpoints are unconstrained
   pass   loops/func: 0 arcs, at which the timer cuts a loop, have no set_disable_timing
   pass   generated_clocks/func: 0 generated clocks don't reach their master
   pass   crossings/func: every path between clocks is timed or bounded
   pass   input_delay/shift: 0 inputs have no set_input_delay
   pass   output_delay/shift: 0 outputs have no set_output_delay
   pass   clock/shift: 0 register clock pins have no clock
   pass   endpoints/shift: 0 endpoints are unconstrained
   pass   loops/shift: 0 arcs, at which the timer cuts a loop, have no set_disable_timing
   pass   generated_clocks/shift: 0 generated clocks don't reach their master
   pass   crossings/shift: every path between clocks is timed or bounded
   pass   inputs: 0 inputs are cut in every mode (give an asynchronous one a set_max_delay)
   pass   port_hold: 0 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)
   pass   held: 0 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]])
   pass   registers: 0 registers are clocked in no mode
   note: nothing fails under the pending row hagfish_chr:constrained in signoff 1.6d: remove the row if its fault is mended

exceptions (pass, 3 items):

.. code-block:: text

   pass   reasons: 0 of 21 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   pass   paths: 0 of 21 exceptions match no path in any mode
   pass   blanket: none
   note: nothing fails under the pending row hagfish_chr:exceptions in signoff 1.6d: remove the row if its fault is mended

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

* Nothing failed. record was not judged, as the run wrote the record
  (``--record``); its figures, the audit's four among them, are committed in
  ``runs/signoff.csv`` with this record.
* drc ran its deck on 141 of the die's 703 windows, as the command draws
  them; 73,254 markers in the 13 stock rule classes are not judged. No run
  with another ``--seed`` was made: none may run beside the audit, and the
  job's time was spent when the verdict came.
* equivalence rests on random simulation for 44 of 129,137 compare points
  (the hash lanes' output pieces) and compares with ``scan_en = 0`` only.
* The layout was not rebuilt in this run; its clean rebuild is run 15's.
* No release run (``--release``) was made on this commit: release 1.0's
  release verdict stays run 14's FAIL.
