==============================================================================
Run 22: the whole sign-off of layout E
==============================================================================

Run 22 is the whole sign-off of layout E of run 21 (``runs/r21_layout.rst``),
the layout of the RTL of commit dfb248f on the flow of commit fb497d5: ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` in a clean clone of commit
43f34c0 whose build folder held layout E. The content stamps left every stage
of the layout as it was (routed DEF ``b3a42b60...``), so the command judged the
layout that run 21 rebuilt byte for byte from a clean clone.

Its verdict is SIGNOFF PASS: 28 checks passed, the four that share the timing
audit (clocks, sdc, constrained and exceptions) among them, with five not
applicable, and record wrote the run's figures to ``runs/signoff.csv`` without
comparing them, as ``--record`` rules. Every project check beside the command
passed, and ``make signoff`` ended with ``8 passed, 0 failed`` and no error
from make. Layout E, the layout of the current RTL, is signed off.

The run
=======

The command started at 21:06:50. Only the project's checks ran beside it (in
the first three minutes; the hand-off step kept the views of run 21's build), and
nothing else ran on the machine. The command's lines up to the audit, with the notes left out:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  placement    4 of 4 items passed, 101 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  coverage     3 of 3 items passed, 455 s
   PASS  bench        17 of 17 items passed, 467 s
   PASS  grid         7 of 7 items passed, 520 s
   PASS  crossings    6 of 6 items passed, 584 s
   PASS  rtl          7 of 7 items passed, 2019 s
   PASS  parasitics   3 of 3 items passed, 2116 s
   PASS  electrical   13 of 13 items passed, 2117 s
   PASS  slack        36 of 36 items passed, 2127 s
   PASS  corners      11 of 11 items passed, 2127 s
   PASS  macros       11 of 11 items passed, 2150 s
   PASS  power        4 of 4 items passed, 2410 s
   PASS  gatesim      24 of 24 items passed, 2447 s
   PASS  lvs          7 of 7 items passed, 2745 s
   PASS  ir           2 of 2 items passed, 2889 s
   PASS  drc          3 of 3 items passed, 3221 s
   PASS  routing      5 of 5 items passed, 3642 s
   PASS  mutants      2 of 2 items passed, 3712 s

The timing audit shared by clocks, sdc, constrained and exceptions started at
21:42 (func) and 21:43 (shift), each on one thread. Their first passes
covered 6,217 ports in func and 6,251 in shift; the second passes traced 29 to 34 ports a minute in
func. The verdict came at 03:00, 5 hours 54 minutes after the command started:
the four audit checks ended 21,199 to 21,208 s into the command, and the func
audit took about 318 minutes of its 480-minute time-out.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 21199 s
   PASS  clocks       13 of 13 items passed, 21202 s
   PASS  constrained  19 of 19 items passed, 21203 s
   PASS  sdc          22 of 22 items passed, 21208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (7.0) is not judged; this run gives 7.3
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hagfish_chr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check's items, from the run's ``report.json`` (pins shortened):

.. code-block:: text

   pass tree/func: 41629 clock pins
   pass port_skew/func/SS/clk_mc: 0.017008 ns (at most 0.04685),
        g_channel[2]...ch_wdata[87] at 0.3214, mean 0.3044; 0 of 16448 port registers over
   pass port_skew/func/SS/pclk: 0.00074989 ns (at most 0.5); 0 of 138 over
   pass slew/func/TT: 42.271 ps (at most 60), u_req_xbar.g_hold[36].command[36]; 0 of 41605 pins over
   pass port_skew/func/TT/clk_mc, FF/clk_mc: 0.015313 and 0.016448 ns (at most 0.04685)
   pass port_skew/func/TT/pclk, FF/pclk: 0.00069859 and 0.00070511 ns (at most 0.5)
   pass tree/shift: 41629 clock pins
   pass port_skew/shift/SS, TT, FF/scan_clk: 0.017042, 0.021814, 0.035305 ns (at most 0.5)
   pass slew/shift/TT: 42.271 ps (at most 60)

The command's port skew counts from the mean of its own set of 16,448 port
registers (304.4 ps at SS); its widest is now a channel register 17.0 ps after
that mean, 29.8 ps inside its limit (run 20: 38.6 ps). Its clock slew covers
the registers' clock pins; the project's check, which also judges the clock
gates and register files, gave 52.7 ps at TT beside it (below). sdc, constrained and
exceptions passed the same items as in run 20: no input, output, register or
endpoint without a constraint in either mode, every path between clocks timed
or bounded, and the 21 exceptions each with a reason and a path.

The record's figures that changed from run 20's (``runs/signoff.csv``):

.. code-block:: text

   figure            run 20        run 22
   cell_area_um2     30089.9       29663.1
   hold_slack_ns     0.007524      0.008291
   power_mw          200.931       199.62
   setup_slack_ns    0.030432      0.02052
   synth_cells       141993        140832
   wire_length_um    1.99991e+06   1.98669e+06

Worst slack in each mode and corner, from the slack check's reports, in ns:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       0.0205   0.0232
   func   TT       0.1638   0.0150
   func   FF       0.2420   0.0083
   shift  SS       4.4397   0.0232
   shift  TT       4.5930   0.0150
   shift  FF       4.6724   0.0083

These are run 21's figures on the same layout. The worst setup path is port
2's AW/AR skid register (burst-address step); the worst hold path ends at the scan
input of a channel unit's ``entry_older`` register, at FF.

The project's checks, as ``make signoff`` ran them beside the command:

.. code-block:: text

   == clock-tree   passed: latest clk_mc sink 316.6 ps (limit 350); port registers
                   285.7 to 315.1 ps; register files -7.5 to +12.7 ps and head loop
                   -11.1 to +5.3 ps of their plans (limit 15)
   == clock-slew   passed: func and shift TT, registers 43.7 ps, clock gates 52.7 ps,
                   register files 44.8 ps (limit 60)
   == constraints  passed: 0 pins without a constraint in func; clk_mc to pclk 2 setup
                   ends and pclk to clk_mc 97, each bounded, 0 hold ends
   == cells        passed: hold-fix 16163 cells, 1217 um2, 4.1% of cell area (limit 10%);
                   SLVT 7723 cells, 4.1% (limit 35%); utilization 56.6% of 63626 um2 (limit 70%)
   == scan-shift   passed (SCAN_SHIFT PASS 16 chains)
   == reset-x      passed (RESET_X PASS)
   == handoff      passed; the views of run 21's build were kept (their inputs
                   had not changed) and both timing models' checks ran again,
                   every judged figure within 5 ps of the routed design

The notes that bound what the checks judged: equiv and rtl compared only with
scan_en = 0; rtl rests 40 of 131,201 compare points on 20,000 random cycles;
drc ran on 141 of the die's 703 windows; power and IR drop take the register
files' power from their Liberty alone (worst static IR drop 7.7 mV, 1.10%, on VSS).

What was not checked
====================

* Nothing failed. record was not judged, as the run wrote the record
  (``--record``); its figures are committed in ``runs/signoff.csv`` with this
  record.
* No release run (``--release``) was made on this layout.
* The scan shift path is compared by neither equivalence check (scan_en = 0
  only); the scan shift simulation of the final netlist stands in for it.
* drc judged three draws of 141 windows (this run's, and ``--seed`` 2 and 3 in
  run 21), not the whole die.
* The tracker cases of ``lanes`` are built for 16 tracked IDs; a run with
  ``TRACKED_IDS`` at 32 could not reach their setting.
