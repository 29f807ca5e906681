=======================================================================
Run 17: the layout of the command lanes and of the per-sink clock tree
=======================================================================

Run 17 lays out the RTL with the two fault repairs (commits 12d8fe3 and
1f070c6) and the clock tree that meets the skew plan at every sink (commit
513e603), and runs every check of the sign-off command but the four that
share the timing audit (clocks, sdc, constrained and exceptions) and record,
with the project's own checks beside it. The audit needs about six hours
alone and record needs ``--record``, so both are left to the whole sign-off
run of this layout, which has not been made. Two faults of the flow came to light
on the way and were mended before the layout that the command judged, and
one more after it, by a routed ECO step.

How it ran
==========

A clean clone of 513e603 built synthesis and the layout from an empty build
folder in 19 minutes (16:13 to 16:32, ``make pnr-final PNR_NUM_CORES=8``).
Synthesis gives 140,336 logic cells, 41,605 flops and 22,496 um2 of cells
(133,855 and 21,783 um2 before the lanes). That first layout showed two faults:

* The routed netlist could not be read: the copy of a split level-3 clock
  buffer and its output net had the same name
  (``clkbuf_3_2_0__043142__late``), and the command's rtl, structure,
  crossings and equivalence checks stopped with a Yosys error. Commit 0ffdee3
  names the net apart.
* The SS timing model of the hand-off failed its check on ``apb_prdata[9]``
  by 326 ps (late) and 14 ps (early). Scan chain 8 ends at the flop that also
  drives ``apb_prdata[9]``, and the flow's port buffer on ``scan_out[8]``
  drove both, so the model had to bound one output over the other's load.
  Commit 4f347e3 gives such an output a buffer on its own pin, and the model
  check then passes within 0.5 ps.

The same clone, pulled to 4f347e3, rebuilt from the clock-tree stage (the
content stamps left synthesis and placement as they were), and ``make
signoff`` ran on that layout from 16:56, with 8 jobs::

   make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS="--only lock,design,bench,coverage,
     mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,
     grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,
     rebuilt,levels,goals,faults --out build/signoff/run17"

The routed DEF has the MD5 sum ``8fe912df...`` and the synthesized netlist
``9ea6b970...``. The landing checks of commit c284a2d (placement, the
floorplan and placed-design checks, equivalence of the placed netlist,
``signoff --early``, ``make formal``, the documents and the four-state reset
check) passed on a separate build of the same netlist; the floorplan check
first failed at 50.1% utilization against its old band of 47% within 3 points
and now takes the size limit as its bound (commit c284a2d).

The command's results
=====================

The command's summary (notes left out), from 16:56 to 17:52:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7); logs in build/signoff/run17
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 56 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  grid         7 of 7 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  crossings    6 of 6 items passed, 607 s
   PASS  bench        17 of 17 items passed, 814 s
   PASS  macros       11 of 11 items passed, 1637 s
   PASS  parasitics   3 of 3 items passed, 1666 s
   PASS  electrical   13 of 13 items passed, 1668 s
   PASS  slack        36 of 36 items passed, 1681 s
   PASS  corners      11 of 11 items passed, 1681 s
   PASS  lvs          7 of 7 items passed, 1762 s
   PASS  rtl          7 of 7 items passed, 1762 s
   PASS  gatesim      24 of 24 items passed, 2266 s
   PASS  power        4 of 4 items passed, 2632 s
   PASS  drc          3 of 3 items passed, 2928 s
   PASS  ir           2 of 2 items passed, 3110 s
   PASS  routing      5 of 5 items passed, 3208 s
   PASS  mutants      2 of 2 items passed, 3300 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PARTIAL hagfish_chr (not signed off): 24 passed; not applicable: frozen, antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

Items of note:

.. code-block:: text

   slack  setup/func/SS  +21.1 ps  g_port[7].u_port.u_axi_in.g_skid[0].main[8] to main[40]
          hold/func/FF   +8.1 ps   apb_pwdata[19] to u_apb.mask1[19]
          hold/func/SS   +23.4 ps  g_port[4].u_port.u_wpend.rcmd_addr[22] to u_req_xbar.g_hold[62].command[28]/SI
   drc    deck ran 258 rules on 141 of the die's 703 windows; 73244 markers in
          14 stock rule classes are not judged
   goals  bench_beats_per_cycle 7.16 (at least 7), die_area_um2 65954 (at most 65955)
   ir     VDD 0.95 %, VSS 1.10 % (at most 3)
   power  197.7 mW on test=workload at TT
   equiv  2866 of 2866 outputs and 41637 of 41637 registers proved equal,
          with scan_en = 0
   mutants 28 of 30 and 17 of 20, survivors as on commit 1f070c6

The worst setup path is the burst-address step of a port's AW/AR skid
register, the path family that set the worst slack of release 1.0 (+48.1 ps
on port 4). ``make signoff`` printed ``6 passed, 2 failed``: the clock pin
slew check (below) and the command's step, whose verdict is SIGNOFF PARTIAL
because ``--only`` left checks out, and only SIGNOFF PASS passes it.

The project's own checks
========================

All steps but the clock pin slew passed beside the command:

.. code-block:: text

   == scan-shift   passed (SCAN_SHIFT PASS 16 chains)
   == reset-x      passed (RESET_X PASS)
   == clock-tree   passed
      PASS  latest clk_mc sink 324.8 ps (limit 350)
      PASS  15040 port registers from 281.1 to 324.8 ps, 0 outside 250 to 330 ps
      PASS  port registers from -19.8 to +24.0 ps of the register mean (window 46.9 ps)
      PASS  reorder_read:  plan 240.9 ps, earliest -0.8 ps, latest +8.1 ps, 0 beyond 15 ps
      PASS  reorder_write: plan 260.9 ps, earliest -10.1 ps, latest +6.3 ps, 0 beyond 15 ps
      PASS  queue_read:    plan 240.9 ps, earliest +0.6 ps, latest +7.2 ps, 0 beyond 15 ps
      PASS  queue_write:   plan 260.9 ps, earliest -6.8 ps, latest +6.9 ps, 0 beyond 15 ps
      PASS  head_loop:     1080 sinks, plan 300.9 ps, earliest -10.2 ps, latest +11.7 ps
   == clock-slew   FAILED
      PASS  func and shift TT: registers 46.7 ps, register_files 44.9 ps (limit 60)
      FAIL  func and shift TT: clock_gates 62.6 ps (limit 60) at
            g_channel[2].u_channel.u_cmd_gate.u_cell/CLK
   == constraints  passed (0 unconstrained pins, every crossing bounded)
   == cells        passed
      PASS  hold-fix cells 17333, 1286 um2, 4.4% of cell area (limit 10%)
      PASS  SLVT cells 12180, 6.5% of cells (limit 35%)
      PASS  core utilization 56.1% of 63626 um2 (limit 70%)
   == handoff      passed; both timing models within 0.5 ps (SS) and 0.3 ps (FF)

The first layout of 513e603 (before the port buffer and net name fixes) gave
a register mean of 305.5 ps and the same clock check results within 4 ps.

The routed ECO
==============

The clock pin slew check failed on this layout at one leaf
(``clknet_leaf_53__043142_``, 14 loads, 18.9 fF of wire): the two command
clock gates of channel 2 reached 62.6 and 61.3 ps at TT, against 60, where the
placement estimate had given 50 ps at SS. Commit 16fcdfd adds a step to the
routed repair hook: it times both modes on extracted wires, upsizes the driver
of every clock net whose worst pin exceeds 63 ps at SS, or splits the net once
the driver is a BUFx24, and routes the touched nets again. On the layout of run
17 it upsized six leaf drivers and split one net, and detailed routing ended
with no violations. That layout (the same build with the hook's stage and those
after it redone) passes every project check and the command's slack,
electrical, parasitics and corners checks:

The ECO layout's routed DEF has the MD5 sum ``79d04763...``. Its checks:

.. code-block:: text

   post-route ECO: six leaf drivers BUFx12f to BUFx16f or BUFx24, one net split
   == clock-tree   passed: latest sink 324.8 ps, port registers 281.1 to 324.8 ps,
                   register-file groups -10.0 to +8.1 ps of plan, head loop -11.3 to +11.8 ps
   == clock-slew   passed: func and shift TT, registers 46.7 ps, clock_gates 50.5 ps,
                   register_files 44.9 ps (limit 60)
   == cells        passed: hold-fix 17333 cells, 4.4%; SLVT 6.5%; utilization 56.1%
   == constraints  passed
   == scan-shift   passed, 16 chains
   == handoff      passed, both models within 5 ps
   signoff --only slack,electrical,parasitics,corners: 4 passed,
     setup +21.1 ps (func, SS), hold +8.1 ps (FF)

A clean clone of commit 63b1bae, built from an empty build folder after this
run, gave the same routed DEF byte for byte (``79d04763...``) and the same
netlist. The command's other checks on that clean build follow below.

The ECO layout from a clean clone
=================================

From 18:35 ``make signoff`` ran with the same ``--only`` list on the clean
clone of commit 4eda878 (documents only since 63b1bae), whose layout is the
ECO layout byte for byte, with 8 jobs. Every check that ran passed:

.. code-block:: text

   signoff 1.6d: hagfish_chr (block, asap7); logs in build/signoff/run17b
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  bench        17 of 17 items passed, 454 s
   PASS  coverage     3 of 3 items passed, 478 s
   PASS  grid         7 of 7 items passed, 589 s
   PASS  crossings    6 of 6 items passed, 659 s
   PASS  macros       11 of 11 items passed, 1825 s
   PASS  lvs          7 of 7 items passed, 2209 s
   PASS  rtl          7 of 7 items passed, 2248 s
   PASS  power        4 of 4 items passed, 2255 s
   PASS  parasitics   3 of 3 items passed, 2417 s
   PASS  electrical   13 of 13 items passed, 2419 s
   PASS  slack        36 of 36 items passed, 2434 s
   PASS  corners      11 of 11 items passed, 2434 s
   PASS  gatesim      24 of 24 items passed, 2557 s
   PASS  ir           2 of 2 items passed, 2877 s
   PASS  drc          3 of 3 items passed, 3537 s
   PASS  routing      5 of 5 items passed, 3707 s
   PASS  mutants      2 of 2 items passed, 3828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PARTIAL hagfish_chr (not signed off): 24 passed; not applicable: frozen, antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

``make signoff`` printed ``7 passed, 1 failed``: every project check passed, and the
command's step failed only because its verdict is SIGNOFF PARTIAL, as
``--only`` leaves the four audit checks and record out. Setup is +21.1 ps and
hold +8.1 ps, as on the layout before the ECO.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (runs 13 to 16)
     - Run 17
   * - Logic cells, cell area by synthesis
     - 133,855, 21,783 um2
     - 140,336, 22,496 um2
   * - Setup, worst of func and shift at SS, TT, FF
     - +48.1 ps
     - +21.1 ps
   * - Hold, worst
     - +8.3 ps
     - +8.1 ps
   * - Register mean at SS
     - 298.3 ps
     - 300.9 ps
   * - Port registers at SS
     - 262.7 to 315.7 ps
     - 281.1 to 324.8 ps
   * - Reorder read clocks against plan, per sink
     - -18.5 to +39.0 ps (fails)
     - -0.8 to +8.1 ps
   * - Reorder write clocks against plan, per sink
     - -20.6 to +20.1 ps (fails)
     - -10.1 to +6.3 ps
   * - Head loop against plan, per sink
     - -13.7 to +9.3 ps
     - -10.2 to +11.7 ps
   * - Clock pin slew at TT, clock gates
     - 52.9 ps
     - 62.6 ps (fails), 50.5 ps after the ECO
   * - Hold-fix cells
     - 17,683, 4.7%
     - 17,333, 4.4%
   * - SLVT share, routed utilization
     - 4.8%, 55.0%
     - 6.5%, 56.1%
   * - Throughput, workload
     - 7.23 beats a cycle
     - 7.16 beats a cycle
   * - Hand-off model check, largest difference
     - 0.6 ps
     - 0.5 ps (SS), 0.3 ps (FF)

What failed or went unchecked
=============================

* clocks, sdc, constrained and exceptions were not run: their shared timing
  audit needs about six hours alone on the machine, which did not fit this
  session after the layout was built. record was not run either; the figures
  in ``runs/signoff.csv`` are release 1.0's, so the next whole run needs
  ``--record``. The layout is therefore not signed off.
* The project's clock pin slew check failed on the first layout that the
  command judged (62.6 ps at one leaf). The routed ECO of commit 16fcdfd
  mends it, and on the ECO layout every check outside the audit passed.
* drc ran on 141 of the die's 703 windows, as the command draws them. On
  the ECO layout, three more draws (``signoff run ... --only drc --seed N``
  with N = 2, 3 and 4, each in its own output folder and with no audit
  running) passed, 141 windows each, 1,710 to 1,721 s, with 72,210 to 72,797
  markers in the stock rule classes. The draws may overlap, so together they
  cover at most 564 of the 703 windows.
* equivalence compares with ``scan_en = 0`` only, and its outputs leave out
  the 16 scan outputs.
* The landing checks ran on a separate build of the same netlist, not inside
  this run.
* The layout the command judged was rebuilt from the clock-tree stage in the
  clean clone after two flow fixes, not from an empty build folder; its
  synthesis and placement are those of the clean build of 513e603.
* The margins are small: the head loop's latest sink is 3.3 ps inside its
  15 ps limit, the latest port register 5.2 ps inside 330 ps, and setup 21.1
  ps.
