==================================================
Run 12: whole sign-off run of the closure layout
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit e46b8c6, with its
build folder empty, 4 sign-off jobs and 8 layout threads. It synthesized the RTL with
the six-beat return buffer of run 09 (133,855 logic cells, 21,783 um2 of cells), laid
it out with the clock tree of run 08 in the outline fixed at RTL freeze, ran the whole
``signoff`` command in the func and shift modes at SS, TT and FF, then the project's
own checks, and built the hand-off views from the same layout. The layout's DEF is
identical to that of run 09's trial f, built in another folder from the same files.
The run started at 18:16 and the layout was routed at 18:42.

The whole run
=============

The command ran from 18:42 and was stopped by hand at 22:26, after 3 hours and 44
minutes, so that the session could record it; it wrote no verdict line, no
``report.json`` and no ``runs/signoff.csv`` rows. By then it had printed these results:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   FAIL  equiv        5 of 6 items passed
         fail macros: 16 of 3488 macro inputs differ from the synthesised netlist:
         g_port[7].u_port.u_rob.u_ram_high.u_macro/rclk, ...wclk, g_port[6]...
         note: 16 registers of the final netlist have no partner:
         g_port[0].u_port.u_rob.u_read_gate.u_cell_copy1, ...
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 141 of the die's 703 windows
         note: 74017 markers lie in 13 rules that stock blocks break too, and are not judged

Not finished when it was stopped: mutants, the timing audit of clocks, sdc, constrained
and exceptions, goals and record.

Equivalence fails
=================

The equivalence check fails on the clock pins of the 16 ``u_ram_high`` reorder
macros. Run 08 gave each register file its own copy of its clock gate
(``u_read_gate.u_cell_copy1``, ``u_write_gate.u_cell_copy1``), created in the layout
with the enable of the original. The check pairs the final netlist's registers and
clock gates with the synthesized netlist's by name, finds no partner for the 16
copies, and so cannot show that the macros' clock inputs are unchanged. Run 07, which
shared one gate between both register files, passed this check. The copies made by the
earlier split of the wide register gates are not affected. The check was not rerun
after a fix: either the copies must be instantiated in the RTL wrapper, which is an RTL
change, or the slew that they cured (80.7 ps at TT) must be fixed at the one gate's
drive and load instead. It is open.

The timing audit
================

The audit that clocks, sdc, constrained and exceptions share traced the ports one at a
time in both modes at SS. It started at about 19:50 in shift mode and 19:54 in func
mode. In 12 minutes from 20:17 it went from 106 to 477 ports in func mode and from 156
to 536 in shift mode, about 31 ports a minute, and when the run was stopped it had
traced 3,290 and 3,262 of the 6,346 ports. A pass of one mode therefore takes about
3.4 hours at SS on this layout. The four checks stay ``tool:`` rows in
``signoff/pending``.

The project's own checks
========================

The clock, slew and cell checks passed on this layout (run directly on the routed
design before the sign-off command ended), with these lines::

   check_clock: 40676 clk_mc registers, mean arrival 307.2 ps
   PASS  latest clk_mc sink 326.8 ps (limit 350) at g_port[5].u_port.u_axi_in.g_skid[0].spare[41]$_DFF_P_
   PASS  15040 port registers from 278.5 to 326.8 ps, 0 outside 250 to 330 ps
   PASS  reorder_read: 16 sinks, offset -60.7 ps against -60 ps planned (227.4 to 272.4 ps)
   PASS  queue_read: 8 sinks, offset -51.4 ps against -60 ps planned (251.3 to 263.9 ps)
   PASS  queue_write: 8 sinks, offset -30.7 ps against -40 ps planned (269.5 to 293.2 ps)
   PASS  hold-fix cells 17804, 1340 um2, 4.6% of cell area (limit 10%)
   PASS  func TT: clock_gates, 1584 pins, longest slew 55.6 ps (limit 60) (run 09 trial f, same DEF)

``make signoff`` went on to its own checks after the command was stopped and ended
``6 passed, 2 failed`` (the sign-off command and the constraint check):

.. code-block:: text

   == scan-shift      passed (SCAN_SHIFT PASS 16 chains)
   == reset-x         passed (RESET_X PASS)
   == clock-tree      passed, the lines above
   == clock-slew      passed
      PASS  func TT: registers, 40917 pins, longest slew 44.8 ps (limit 60)
      PASS  func TT: clock_gates, 1584 pins, longest slew 55.6 ps (limit 60)
      PASS  func TT: register_files, 48 pins, longest slew 25.0 ps (limit 60)
      (the same in shift mode)
   == constraints     FAILED: invalid command name "sta::check_timing_cmd"
   == cells           passed
   == handoff         passed (model_check: PASS, every judged figure within 5 ps, SS and FF)

The constraint check failed because run 08 moved the layout checks into the router,
which has no ``sta::check_timing_cmd``. It runs in OpenROAD again since commit 9260f16,
and was run that way on this layout after the sign-off run: it passed, with no unconstrained
endpoint, no port without a delay and no unbounded crossing in functional mode::

   PASS  func: unconstrained 0 pins (0 constant and 18 bounded by set_max_delay, left out)
   PASS  func: pclk to clk_mc, 97 setup ends, 0 without a bound, 0 hold ends

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 12
   * - Register mean at SS
     - 382.6 ps
     - 307.2 ps
   * - Latest clk_mc sink at SS
     - 408.2 ps
     - 326.8 ps
   * - Port registers at SS
     - 366.2 to 407.8 ps
     - 278.5 to 326.8 ps
   * - Longest clock-pin slew at TT
     - 80.7 ps
     - 55.6 ps
   * - Hold-fix cells
     - 33,574 (9.0%)
     - 17,804 (4.6%)
   * - SLVT share
     - 4.2%
     - 4.0%
   * - Utilization of the core
     - 55.5%
     - 55.5%
   * - Setup at SS, flow's report
     - +43.8 ps
     - +9.9 ps
   * - Throughput (bench)
     - 6.88 beats a cycle
     - 7.23 beats a cycle
