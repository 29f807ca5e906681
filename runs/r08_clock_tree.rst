===========================================
Run 08: the clock tree to the skew plan
===========================================

Run 07 left the frozen netlist routed with its registers at a mean insertion delay of
382.6 ps, its latest sink at 408.2 ps and all 12,603 port registers between 366 and
408 ps, against a plan of 290 ps, a cap of 350 ps and a window of 250 to 330 ps. The
clock-pin slew at TT reached 80.7 ps against 60 ps, and hold repair needed 33,574 cells.
Run 08 rebuilt the tree on the same netlist in four trials, a to d, each from the placed
database through routing in 13 to 17 minutes on 8 threads. The figures come from the
flow's own report after routing (setup at SS) and from ``make pnr-check-clock``,
``pnr-check-clock-slew`` and ``pnr-check-cells`` on the extracted routed design.

Cause
=====

The path to a register crossed a port buffer, the test mux, the tree root and five or
six LVT buffer levels of 45 to 65 ps each at SS. The register files' gates, which had
been hung on taps of the register tree, loaded those taps, and one gate drove the two
clock pins of a reorder buffer. The slew misses sat at leaf nets of the tree builder
that collect up to 38 clock gates over 40 um or more, where the builder's estimate,
made with M6 wire, is far below the routed slew.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register mean
     - Latest sink
     - Port registers
     - Group offsets (R, W, QR, QW)
     - Slew at TT
     - Hold cells
     - Setup
   * - run 07
     - LVT tree, port buffers on the clock pins
     - 382.6
     - 408.2
     - 366.2 to 407.8
     - -62, -51, -67, -52
     - 80.7
     - 33,574 (9.0%)
     - +43.8
   * - a
     - SLVT tree, gates and muxes; no buffer ahead of the muxes; a gate for each
       register file; the register files' gates on a spine of their own
     - 273.0
     - 291.9
     - 257.9 to 291.2
     - -41, -26, -37, -18
     - 82.2
     - 15,965 (4.4%)
     - +23.8
   * - b
     - a delay buffer at the root of the register tree; leaves with over 12 gates
       cut into strips
     - 296.2
     - 321.2
     - 275.5 to 320.6
     - -49, -33, -45, -24
     - 79.8
     - 17,455 (4.7%)
     - +33.7
   * - c
     - a delay buffer that overshoots is taken out; every net that drives a gate cut
       at 12 loads and 40 um
     - 296.2
     - 335.0
     - 269.4 to 331.9 (25 late)
     - -52, -40, -49, -33
     - 43.3
     - 17,168 (4.8%)
     - +11.4
   * - d
     - only nets over 22 loads or 70 um cut, at 16 loads and 60 um
     - 297.5
     - 327.5
     - 272.1 to 326.4
     - -53, -40, -50, -34
     - 58.1
     - 15,870 (4.3%)
     - +23.2

Times are in ps at SS, slew at TT. The offsets are planned at -60, -40, -60 and -40 ps
and pass within 15 ps.

What decided it
===============

SLVT buffers, gates and muxes took about 90 ps off every sink, and the spine moved the
register files' branches off the register tree (trial a). The registers then arrived
at 273 ps, earlier than the plan, and the macros of the east quarter could not land 60
ps before that: the spine reaches three quarters of the core width at 184 ps, and a
branch from there to a macro at the north-east corner adds about 90 ps. One delay
buffer at the root of the register tree, ahead of the spine's tap, gave back the
plan's 290 ps (297.5 ps routed) and let every group mean meet its offset (trials b to
d). The macro branches' delay buffers add 18 to 30 ps each, which overshot the targets
of the south-west macros by up to 20 ps until the last one was taken out wherever it
left the pin further from the target (trial c).

In trial b the leaf nets with over 12 gates were cut into strips, but the worst slew
then sat on nets that also drive buffers. Trial c cut every net that drives a gate,
which fixed the slew (43.3 ps) but hung 126 copies of leaf buffers on the levels above,
and 25 port registers came in up to 1.9 ps late. In trial a's routed tree, the nine
leaves over 60 ps all had more than 22 loads or over 70 um of span, and no smaller
leaf with a gate passed 56 ps. Trial d cuts only those, 40 nets with 43 copies, and
meets every limit. Its slew of 58.1 ps at TT leaves 1.9 ps of margin.

Hold repair needed half the cells of run 07, since a shorter tree leaves less
uncommon path for the 5% derate to act on. The SLVT share rose from 4.2% to 5.1% of
cells.

Lines from the reports (trial d)
================================

::

  check_clock: 38132 clk_mc registers, mean arrival 297.5 ps
  PASS  latest clk_mc sink 327.5 ps (limit 350) at g_port[5].u_port.u_hash.g_lane[1].out_piece[41]$_DFF_P_
  PASS  12800 port registers from 272.1 to 326.4 ps, 0 outside 250 to 330 ps
  PASS  reorder_read: 16 sinks, offset -53.0 ps against -60 ps planned (226.4 to 275.7 ps)
  PASS  queue_write: 8 sinks, offset -34.0 ps against -40 ps planned (254.3 to 272.9 ps)
  PASS  func TT: clock_gates, 1456 pins, longest slew 58.1 ps (limit 60) at g_port[4].u_port.u_rob.g_piece[20].u_piece_gate.u_cell/CLK
  INFO  func SS: clock_gates, 1456 pins, longest slew 70.8 ps at g_port[4].u_port.u_wtable.g_entry[25].u_entry_gate.u_cell/CLK
  PASS  hold-fix cells 15870, 1197 um2, 4.3% of cell area (limit 10%)

The clock check counts 12,800 port registers where run 07 counted 12,603, because it
now also follows the clock inverters that repair uses as data buffers.

What was not run
================

No trial ran the whole sign-off command; the whole run on the flow of trial d is
recorded separately. The clock check at FF and the slew check at SS and FF report
figures against no limit. The stage-by-stage budget is in the Useful Skew Plan
document.
