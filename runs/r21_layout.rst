==============================================================================
Run 21: the layout of the tracker's stamped-only contention, outside the audit
==============================================================================

Run 21 lays out the RTL of commit dfb248f, whose tracker counts a new burst
against the other lane only in a cycle in which it is stamped, and runs the
project's checks and every check of the sign-off command outside its timing
audit on that layout. The whole sign-off, whose timing audit alone takes about
six hours, was not run on it.

The fault and its case
======================

A write on a new ID that needed the last free shared tracker entry reached its
channel 9 or 10 cycles after the handshake that completed its piece (bound 8)
while a read of its port on a new ID waited at the tracker behind two reads in
the read lane's command registers. The tracker counted that read against the
write although the read could not be stamped: the write's early data request
was not made, and in its stamp cycle the write met a contention without the
turn and waited a cycle while the read took nothing. A write that could not be
stamped (write table or pending FIFO full) held a read back in the same way.

Commit ba0d230 adds the case to ``lanes``: port p holds one free shared entry
and the reserved entry of the probe's lane is busy, requests of the other lane
fill that lane's command registers (and, for writes, the pending FIFO) for a
frozen, full channel, and a request of that lane on a new ID waits behind them
at the tracker. Single runs of ``+test=lanes`` in the simulator (seed 1)
gave:

.. code-block:: text

   probe                           RTL of 6363fa9    RTL of dfb248f
   write, AW at W beat 2           9 cycles, fails   8
   write, AW with the last beat    10 cycles, fails  8
   write, AW after the last beat   9 cycles, fails   8
   read, first of two on one port  5                 5
   read, second                    6                 5

The read trials keep their bound of 8 on both RTLs: on the earlier one the
second read waited one cycle for the write's turn. ``make bench`` on commit
dfb248f passed all twelve runs (27.2 s of simulation, 7.30 beats a cycle), and
``make mutants`` on it gave 28 of 30 and 17 of 20 with only the five known
survivors (14, 29, 91, 99 and 106).

Reads ahead of a write
======================

The Interface counts the reads of a port that reach a channel ahead of a
write's piece from the handshake that completes the piece. A sweep outside the
project's bench, on the RTL of commit dfb248f with ``TRACKED_IDS`` at 16 and at
32 (400 trials each: one read burst and one write burst of 1 to 16 pieces of one
port to one channel, the AR from 12 cycles before to 11 after the first W beat,
the AW after 0 to 4 W beats and 0 to 10 cycles late), saw at most five such
reads before a piece's command, counted from that handshake or from the port's
previous write command if later.

The clock tree
==============

Synthesis gives 140,590 logic cells and 22,524.8 um2 of cells (141,755 and
22,575 before the change). On the new placement the builder's skew bound of
25 ps, which gave layout C of run 20, made a deeper tree, and the routed
port registers came after their window. Each bound below was tried from the
placement of commit dfb248f (the clock tree stage, 3 threads; the figures are
the builder's own report and the clock tree hook's lines):

.. list-table::
   :header-rows: 1

   * - Skew bound
     - Builder's tree
     - After the hook
   * - 20 and 25 ps
     - 11 levels, 350.9 to 387.0 ps
     - registers at 353.2 ps; routed (25 ps): port registers 303.9 to 373.5
       ps, 13,788 outside 250 to 330 ps, latest sink 377.5 ps
   * - 26, 27 and 28 ps
     - one tree, 313.3 to 336.7 ps, skew 23.4 ps
     - registers at 303.6 ps, head loop -6.1 to +8.6 ps, no leaf trimmed
       and no upper buffer split
   * - 29, 30, 35 and 40 ps
     - one tree, 9 levels, 304.6 to 340.3 ps
     - registers at 318.1 ps; head loop -9.1 to +35.6 ps after 10 leaves
       were trimmed: port 7's east leaves hang from one fifth-level buffer
       that lands 69 ps after its third-level parent

Commit bc634e3 sets the bound to 27 ps. The tree at 8 threads is the one at 3.

The layouts
===========

Layout D is commit bc634e3's. ``make pnr-final PNR_NUM_CORES=8`` in a clean
clone with an empty build folder under ``/var/cache`` built synthesis and the
layout in 13 minutes (17:40 to 17:53). The synthesized netlist
(``58973b2e...``), the routed DEF (``d9e524f8...``) and the final netlist are
byte for byte those of the working build, which had restarted at the clock tree
stage; the GDS differs in 1,156 bytes of the stream. Every project check passed
on it, and ``make signoff SIGNOFF_CORES=8`` with every check of the command but
the four of the timing audit (the list of run 17, ``--out build/signoff/run21``)
ran from 17:53 to 18:36 and gave SIGNOFF FAIL: 23 passed and electrical failed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1593 s
           fail slew/func/SS: 44 pins over; worst rebuffer50607/A 0.4528 ns (at most 0.32)
           fail slew/shift/SS: 44 pins over; worst rebuffer50607/A 0.4528 ns (at most 0.32)

All 44 pins lie in the scan_en network. Under the case analysis of both modes
its nets carry no slew in the flow's timing, so the setup repair after the
tree, which sizes every cell for slack and area, had rebuilt the hook's scan_en
tree as chains of INVx1 and INVx2 pairs up to 26 deep, and the flow's final
report saw no slew violation. On layout C the same repair had left that network
at 275.7 ps, 4,389 cells deep in 7 levels. Commit fb497d5 has the clock tree
hook lift the case analysis on scan_en and test_mode, run repair_design with a
fifth of each slew limit in hand (it mended 97 slew and 12 capacitance
violations), set the case analysis again and mark the trees' 4,384 cells and
4,386 nets do-not-touch.

Layout E is commit fb497d5's, from the same placement (the clock tree stage
restarted). The builder's tree is layout D's. The hook's register mean after
repair came to 304.1 ps (303.6 on D), with the head loop within -6.1 to +8.6 ps.
The flow's SS estimate after the routed repair gave setup +15.6 ps (+50.6 on
D), and detailed routing left no violations. ``signoff run --only
slack,electrical -j 8`` on it passed in 949 s: worst slew 312.4 ps at SS (an
output buffer, shift mode), setup +20.5 ps, hold +8.3 ps.

The project's clock check on the routed DEF and its SPEF of layout E:

.. list-table::
   :header-rows: 1

   * - Group
     - At SS
     - Against plan at SS
     - Against plan at FF
   * - Register mean
     - 298.9 ps
     -
     - 208.3 ps
   * - Latest sink (limit 350 ps)
     - 316.6 ps
     - met
     - 227.0 ps
   * - Port registers (250 to 330 ps)
     - 285.7 to 315.1 ps
     - -13.2 to +16.2 ps of the mean
     - 192.9 to 221.7 ps
   * - Reorder read clocks (plan -60 ps)
     - 231.4 to 251.6 ps
     - -7.5 to +12.7 ps
     - -5.9 to +28.2 ps
   * - Reorder write clocks (plan -40 ps)
     - 257.3 to 263.4 ps
     - -1.6 to +4.5 ps
     - -13.1 to +17.9 ps
   * - Queue read clocks (plan -60 ps)
     - 233.1 to 245.2 ps
     - -5.8 to +6.3 ps
     - -4.5 to +18.4 ps
   * - Queue write clocks (plan -40 ps)
     - 255.6 to 265.9 ps
     - -3.3 to +7.0 ps
     - -13.0 to +11.0 ps
   * - Head loop, 1,080 sinks (plan 0 ps)
     - 287.8 to 304.2 ps
     - -11.1 to +5.3 ps
     - -6.8 to +8.7 ps

The latest reorder read clock is port 7's, which hangs from the east read tap
with no delay buffer, 2.3 ps inside the plan. The clock pin slew at TT is at
most 43.7 ps at registers, 52.7 ps at clock gates and 44.8 ps at register files
(limit 60). Hold-fix cells are 16,163 (1,217 um2, 4.1% of cell area), SLVT
cells 7,723 (4.1%), and the core is 56.6% full.

The command's checks on layout E
================================

The clean clone, pulled to fb497d5, rebuilt from the clock tree stage (the
content stamps left synthesis and placement as they were); its routed DEF
(``b3a42b60...``) and final netlist are byte for byte those of the working
build, and the GDS differs in 1,674 bytes of the stream. ``make signoff
SIGNOFF_CORES=8`` with every check of the command but the four of the timing
audit, as in run 17 (``--out build/signoff/run21e``), ran from 19:09 to 20:05;
two drc draws ran beside it. The command's summary, notes left out:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  grid         7 of 7 items passed, 465 s
   PASS  crossings    6 of 6 items passed, 484 s
   PASS  bench        17 of 17 items passed, 1128 s
   PASS  rtl          7 of 7 items passed, 1409 s
   PASS  coverage     3 of 3 items passed, 1627 s
   PASS  macros       11 of 11 items passed, 1722 s
   PASS  parasitics   3 of 3 items passed, 2100 s
   PASS  electrical   13 of 13 items passed, 2102 s
   PASS  slack        36 of 36 items passed, 2112 s
   PASS  corners      11 of 11 items passed, 2112 s
   PASS  gatesim      24 of 24 items passed, 2177 s
   PASS  power        4 of 4 items passed, 2239 s
   PASS  lvs          7 of 7 items passed, 2245 s
   PASS  ir           2 of 2 items passed, 2767 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  routing      5 of 5 items passed, 3198 s
   PASS  mutants      2 of 2 items passed, 3357 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PARTIAL hagfish_chr (not signed off): 24 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

Every project check beside it passed (clock-tree, clock-slew, constraints,
cells, scan-shift, reset-x and handoff, both timing models' checks within 5 ps);
``make signoff`` ended with ``7 passed, 1 failed``, the failed step being the
command's own, whose verdict can only be PARTIAL with the audit left out.

Worst slack in each mode and corner, from the slack check, in ns (layout D in
brackets):

.. code-block:: text

   mode   corner   setup             hold
   func   SS       0.0205 (0.0559)   0.0232 (0.0238)
   func   TT       0.1638 (0.1910)   0.0150 (0.0157)
   func   FF       0.2420 (0.2514)   0.0083 (0.0076)
   shift  SS       4.4397 (4.4377)   0.0232 (0.0238)
   shift  TT       4.5930 (4.5910)   0.0150 (0.0157)
   shift  FF       4.6724 (4.6699)   0.0083 (0.0069)

The worst setup path is again a port's AW/AR skid register (burst-address
step, port 2's on E, port 5's on D), through 23 gates of the address carry.
The repair of the test control trees, the only change from D, changed the
course of the setup repair that follows it, which left that path 35 ps nearer
its limit; no path was examined further. Power is 199.6 mW (199.8 on D), the worst static IR drop 7.7 mV
(1.10%), coverage 100% of 899 lines and 346 branches, and the mutation check
28 of 30 and 17 of 20 with the five known survivors. The worst slew is 312.4
ps (limit 320) at an output buffer in shift at SS.

The notes that bound what the checks judged: equiv and rtl compared only with
scan_en = 0; rtl rests 40 of 131,201 compare points on 20,000 random cycles;
drc ran on 141 of the die's 703 windows; power and IR drop take the register
files' power from their Liberty alone.

Other drc draws
===============

``signoff run signoff/hagfish_chr.toml --only drc --seed 2 -j 4`` (and
``--seed 3``) on the working build of layout E passed, 3 of 3 items each (1,421
s and 1,558 s); their markers all lie in the 13 rules that the command does not
judge (77,129 and 74,148). The same draw with ``--seed 2`` passed on layout D.

What was not checked
====================

* The timing audit (clocks, sdc, constrained and exceptions) did not run on
  layout D or E, so the command's clk_mc port skew, register clock pin slew,
  constraint and exception items are open, and so is the verdict; record was
  not run, and ``runs/signoff.csv`` still holds run 20's figures.
* No whole sign-off and no release run (``--release``) was made on this layout.
* The scan shift path is compared by neither equivalence check (scan_en = 0
  only); the scan shift simulation of the final netlist stands in for it.
* drc judged three draws of 141 windows, not the whole die.
* The tracker cases of ``lanes`` are built for 16 tracked IDs; a run with
  ``TRACKED_IDS`` at 32 could not reach their setting.
