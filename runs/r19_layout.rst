========================================================
Run 19: the layouts of the tracker's two-lane allocation
========================================================

Run 19 lays out the RTL of commit d07e0e4, whose tracker lets a port's read and
write lanes take a new tracker entry in the same cycle, so that a write whose
AW meets an AR of its port keeps its 8-cycle request bound. The RTL change
moved the placement enough that the clock tree, with the flow unchanged, missed
the skew plan; two flow changes (commits 125584d and 9007c8a) brought every
sink back inside it, and that layout passed the project's own checks and every
check of the sign-off command outside its timing audit.

The mutation check of that run left three mutants of the new tracker logic
alive, and reading them showed a fault of d07e0e4: the lanes' turn changed
while both waited at a full tracker, so one lane could take entry after entry.
Commit f8d9189 mends it, with bench cases that kill those mutants. Its
placement gave a different clock tree again, and the best layout found for it
(commit 1ef02b7, the builder's skew bound at 25 ps) misses the skew plan by
0.1 ps at one register-file clock pin. The whole sign-off has been run on
neither layout.

How it ran
==========

Synthesis and the layout ran in the working checkout with ``make pnr-final
PNR_NUM_CORES=8``, and each change restarted the flow at the stage whose input
changed: the clock tree stage for the builder's option and the clock tree hook,
the routing stage for the repair hook. The builder was also run alone on the
placed design, stopped after the tree by a hook that printed the register mean
and spread, to compare its options. Every figure below is at SS, from the
project's clock check (``make pnr-check-clock``) on the routed DEF and its
SPEF, unless the clock tree stage's log is named.

First layout: the flow unchanged
================================

Synthesis gave 140,210 logic cells (140,336 in run 18). The routed layout had no
routing violations and setup +14.1 ps at the flow's own SS estimate, but the
clock check failed:

.. code-block:: text

   PASS  latest clk_mc sink 338.2 ps (limit 350)
   FAIL  15040 port registers from 273.7 to 338.2 ps, 484 outside 250 to 330 ps
   FAIL  head_loop: 1080 sinks, plan 309.8 ps (offset +0), mean offset +10.3 ps,
         earliest -8.2 ps, latest +25.3 ps, 285 beyond 15 ps

The builder's tree was 28 ps later than run 18's on the same flow (latency
311.5 to 347.9 ps against 283.9 to 313.0 ps, skew 36.4 against 29.0 ps), so the
registers were at 298.5 ps before the clock tree hook added any delay, and it
added none. Clock paths read on the placed tree showed why: the second level
was one buffer with eight branches on 65.7 fF (70.7 ps), and the third level
buffers had ten or eleven on 55 to 60 fF (54 to 67 ps), where run 18's tree had
seven on 53 fF (56 ps) and five on 29 to 38 fF (43 to 50 ps).

The builder alone on the same placement
=======================================

.. list-table::
   :header-rows: 1

   * - Builder options (beside -useful_skew 0 -max_slew 60 -clone_clock_gates)
     - Builder latency and skew
     - Registers after the front buffers are removed
   * - -max_skew 40 (the flow's)
     - 311.5 to 347.9 ps, 36.4 ps
     - mean 298.5 ps, 278.3 to 314.3 ps
   * - -max_skew 40 -load_ratio 0.45
     - 302.0 to 326.1 ps, 24.1 ps
     - mean 279.9 ps, 268.1 to 292.6 ps
   * - -max_skew 25
     - 298.3 to 322.7 ps, 24.3 ps
     - mean 276.8 ps, 265.0 to 290.0 ps
   * - -max_skew 25 -load_ratio 0.45
     - 358.1 to 384.8 ps, 26.8 ps
     - mean 340.8 ps, 324.5 to 352.4 ps

The bound of 25 ps went into the flow (commit 125584d). Two other changes were
tried at the clock tree stage and taken out again: halving the buffers of the
second and third level that had eight or more branches (the mean stayed at
298.0 ps), and moving the clock cells of late port and head loop registers up
one level (the head loop then reached 83.6 ps after the mean).

Second layout: the bound of 25 ps
=================================

The clock tree stage added one root delay buffer again, as in run 18, and the
routed layout came close:

.. code-block:: text

   PASS  latest clk_mc sink 333.9 ps (limit 350)
   FAIL  15040 port registers from 279.5 to 333.9 ps, 237 outside 250 to 330 ps
   FAIL  head_loop: 1080 sinks, plan 302.7 ps (offset +0), mean offset -4.8 ps,
         earliest -15.6 ps, latest +5.5 ps, 3 beyond 15 ps

The late port registers were port 6's W buffer words behind their beat gates
and the channels' write data and command registers. Their clock paths ran
through nets of the fifth and sixth levels of 25 to 37 fF that took 43 to 45 ps
each, with slews of 32 to 43 ps, where the same levels over the earliest
registers took 20 to 26 ps. The third level of this tree has one or two
branches a buffer, so the hook's split of late branches, which looked only at
the third level, moved one branch.

A step in the routed repair hook was tried on the extracted routed tree, three
rounds each, and every way of speeding up the late port registers there made
them later:

.. list-table::
   :header-rows: 1

   * - Change in each round
     - Latest port register after rounds 1, 2 and 3
   * - Upsize the clock gate or leaf that feeds a late port register
     - 333.8, 338.3, 346.1 ps
   * - Give the far half of that leaf's loads to a copy
     - 333.8, 342.9, 346.0 ps
   * - Upsize every tree buffer on the late register's path with a slew over 30 ps
     - 333.8, 340.2, 343.1 ps

The larger cells were slower at these loads, and their inputs, or the new
branches, loaded the level above; the delay of those levels lies in their
wires. Downsizing the early head loop leaves worked (-15.6 to -13.4 ps in the
first round), and that part stays.

Layout A: commit 9007c8a, the RTL of d07e0e4
=============================================

Commit 9007c8a splits the late branches on the third to the sixth level in
turn and keeps the routed head loop step. The clock tree stage split four
buffers (levels 3, 4, 4 and 5) and left the head loop at -8.4 to +7.2 ps of its
mean estimate; the routed step's first round found nothing to change (mean
298.8 ps, latest port register 319.0 ps, head loop -12.0 to +5.3 ps). The
routed design has no routing violations, 80 tracks of global-route overflow
on 80 edges before detailed routing, and setup +33.0 ps at the flow's SS
estimate. The routed DEF has the MD5 sum ``cb92a4a7...`` and the synthesized
netlist ``39d20974...``. A clean clone of commit 9007c8a with an empty build
folder under ``/var/cache`` rebuilt both byte for byte with ``make pnr-final
PNR_NUM_CORES=8`` (05:48:54 to 06:06:36, beside the sign-off run below).

The project's own checks, each run alone on the routed layout:

.. code-block:: text

   == clock-tree   passed
      PASS  latest clk_mc sink 320.9 ps (limit 350)
      PASS  15040 port registers from 263.8 to 319.0 ps, 0 outside 250 to 330 ps
      PASS  port registers from -35.1 to +20.2 ps of the register mean (window 46.9 ps)
      PASS  reorder_read:  16 sinks, plan 238.8 ps, earliest -1.4 ps, latest +11.5 ps, 0 beyond 15 ps
      PASS  reorder_write: 16 sinks, plan 258.8 ps, earliest -5.3 ps, latest +11.3 ps, 0 beyond 15 ps
      PASS  queue_read:     8 sinks, plan 238.8 ps, earliest -8.7 ps, latest +10.2 ps, 0 beyond 15 ps
      PASS  queue_write:    8 sinks, plan 258.8 ps, earliest -4.9 ps, latest +7.6 ps, 0 beyond 15 ps
      PASS  head_loop:   1080 sinks, plan 298.8 ps, earliest -12.0 ps, latest +5.3 ps, 0 beyond 15 ps
   == clock-slew   passed: func and shift TT, registers 43.4 ps, clock_gates 54.8 ps,
                   register_files 50.9 ps (limit 60)
   == constraints  passed: 0 pins without a constraint in func; clk_mc to pclk 2 setup
                   ends and pclk to clk_mc 97, each bounded, 0 hold ends
   == cells        passed: hold-fix 17498 cells, 1325 um2, 4.5% of cell area (limit 10%);
                   SLVT 14688 cells, 7.9% (limit 35%); utilization 56.2% of 63626 um2 (limit 70%)
   == scan-shift   passed (SCAN_SHIFT PASS 16 chains)
   == reset-x      passed (RESET_X PASS)
   == handoff      passed; both timing models' checks: 142 figures each at SS and FF,
                   every one within 5 ps of the routed design

The sign-off command on layout A, every check outside the timing audit:
``signoff run signoff/hagfish_chr.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults -j 6``
from 05:43, with the project's checks, the clean-clone build and a run of the
four audit checks beside it (that run was stopped at 07:53, unfinished, when
layout A was replaced). Its verdict is SIGNOFF PARTIAL, with every check that
ran passing:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  grid         7 of 7 items passed, 621 s
   PASS  equiv        6 of 6 items passed, 802 s
   PASS  crossings    6 of 6 items passed, 907 s
   PASS  bench        17 of 17 items passed, 1432 s
   PASS  coverage     3 of 3 items passed, 2577 s
   PASS  rtl          7 of 7 items passed, 3217 s
   PASS  parasitics   3 of 3 items passed, 3305 s
   PASS  electrical   13 of 13 items passed, 3307 s
   PASS  slack        36 of 36 items passed, 3327 s
   PASS  corners      11 of 11 items passed, 3329 s
   PASS  lvs          7 of 7 items passed, 3480 s
   PASS  macros       11 of 11 items passed, 3699 s
   PASS  gatesim      24 of 24 items passed, 4022 s
   PASS  power        4 of 4 items passed, 4393 s
   PASS  ir           2 of 2 items passed, 5033 s
   PASS  routing      5 of 5 items passed, 5200 s
   PASS  drc          3 of 3 items passed, 5521 s
   PASS  mutants      2 of 2 items passed, 5913 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PARTIAL hagfish_chr (not signed off): 24 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

Worst slack in each mode and corner, from the slack check's reports, in ns:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       0.0389   0.0247
   func   TT       0.1786   0.0155
   func   FF       0.2401   0.0079
   shift  SS       4.4434   0.0167
   shift  TT       4.5951   0.0155
   shift  FF       4.6708   0.0045

The worst setup path is a port's AW/AR skid register (port 3, burst-address
step) as in run 18; hold is 4.5 ps in shift mode at FF. Other figures:
140,210 logic cells, 29,378 um2 of cells, IR drop 8.0 mV, 200.2 mW, drc on the
command's 141 windows. The notes that bound what the checks judged: equiv
compared only with scan_en = 0; rtl rests 38 of 131,201 compare points on
20,000 random cycles; drc ran on 141 of the die's 703 windows.

The mutation check passed its bars with 26 of 30 and 14 of 20. Its survivors:
14, 29 (all) and 91, 99, 107 (control), the five of runs 17 and 18 under new
numbers; 26 (all), write_priority stuck at 0, and 102 and 106 (control), the
turn and the one-entry test of the new contention logic; 4 (all) and 90
(control), the holding register's turn in ``hc_req_xbar.v``, which the
tracker's change moved out of reach of the earlier cases.

The tracker's turn and layout B
===============================

Reading survivors 26, 102 and 106 showed that d07e0e4's turn bit changed in
every cycle in which both lanes wanted a new entry with at most one shared
entry free, also while none was free and both waited, so which lane took a
freed entry followed the parity of the waiting cycles. Commit f8d9189 counts a
meeting only with exactly one shared entry free. Its bench cases, each run in
the simulator on hand-made copies of the RTL: ``lane_last_entry`` kills 102 and
106 (both lanes take the same entry); ``lane_turn`` fails on d07e0e4 (three of
four trials) and kills 26 (four of four). Commit ebdcfd2 adds the shared-channel
case, which kills 4 (a write behind a 13- to 16-beat read took 13 and 14
cycles) but not 90. The twelve bench runs took 32.4 s together in Verilator,
and ``make bench`` passes with them (7.30 beats a cycle).

The placement of f8d9189 changed the clock tree again. The builder alone on it:

.. list-table::
   :header-rows: 1

   * - Skew bound
     - Builder latency and skew
     - Registers after the front buffers are removed
   * - 20 or 25 ps
     - 312.0 to 342.3 ps, 30.3 ps
     - mean 293.8 ps, 279.5 to 309.5 ps
   * - 30 or 35 ps
     - 285.5 to 317.8 ps, 32.3 ps
     - mean 266.3 ps, 252.9 to 285.3 ps

Routed, with the head loop step's first-round figures:

.. list-table::
   :header-rows: 1

   * - Bound
     - Mean
     - Latest port register
     - Head loop
     - Register files
   * - 25 ps (no root delay buffer; spine taps 70.3 to 178.8 ps)
     - 303.8 ps
     - 328.8 ps
     - -9.8 to +7.1 ps
     - up to +15.1 ps of plan
   * - 30 ps (two root delay buffers; taps 62.7 to 171.2 ps)
     - 308.7 ps
     - 333.4 ps
     - -9.1 to +24.1 ps
     - 

With 25 ps, ``make pnr-check-clock`` passed every group but one:

.. code-block:: text

   PASS  latest clk_mc sink 328.9 ps (limit 350)
   PASS  15040 port registers from 268.4 to 328.8 ps, 0 outside 250 to 330 ps
   FAIL  reorder_read: 16 sinks, plan 243.9 ps (offset -60), mean offset -54.8 ps,
         earliest -6.9 ps, latest +15.1 ps at g_port[5].u_port.u_rob.u_ram_high.u_macro/rclk
   PASS  reorder_write: earliest -2.4 ps, latest +7.8 ps
   PASS  queue_read:    earliest -6.1 ps, latest +11.2 ps
   PASS  queue_write:   earliest -0.6 ps, latest +12.4 ps
   PASS  head_loop:     earliest -9.8 ps, latest +7.1 ps

That pin's gate hangs 147 um from its spine tap, and the clock tree stage had
left it 9.8 ps after its target already, with no delay buffer to take out. A
routed step that changed the size of its branch buffer and last repeater was
tried three times: upsizing (+19.4 ps after the first round), downsizing
(+18.8 ps) and upsizing with the global router's layer ranges read again in
the repair hook (+19.4 ps); none is kept. Commit 1ef02b7 sets the bound back to
25 ps, so the committed flow builds this layout, layout B, which misses the
skew plan by 0.1 ps at that one pin.

Layout B was built in a clone at commit 1ef02b7 (clean working tree), each stage
restarted where its inputs changed since layout A's build there; it has not been
rebuilt from an empty build folder. The routed DEF has the MD5 sum
``edc6c881...`` and the synthesized netlist (141,755 logic cells, 22,575 um2)
``9f2e413a...``; detailed routing left no violations, and the flow's own SS
estimate gave setup +12.9 ps. The project's checks on it:

.. code-block:: text

   == clock-tree   FAILED (reorder_read, above); every other line passed
   == clock-slew   passed: func and shift TT, registers 47.1 ps, clock_gates 49.9 ps,
                   register_files 49.3 ps (limit 60)
   == constraints  passed: 0 pins without a constraint in func
   == cells        passed: hold-fix 22833 cells, 1769 um2, 5.9% of cell area (limit 10%);
                   SLVT 12601 cells, 6.4% (limit 35%); utilization 57.3% of 63626 um2 (limit 70%)
   == scan-shift   passed (SCAN_SHIFT PASS 16 chains)
   == reset-x      passed (RESET_X PASS)

``signoff run signoff/hagfish_chr.toml --only slack,electrical -j 6`` on layout
B (08:39 to 09:04): electrical 13 of 13 and slack 36 of 36 passed. Worst slack
in ns:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       0.0182   0.0251
   func   TT       0.1709   0.0150
   func   FF       0.2463   0.0072
   shift  SS       4.2978   0.0250
   shift  TT       4.5045   0.0150
   shift  FF       4.6101   0.0082

The hand-off views, and every other check of the sign-off command, have not
been run on layout B.
