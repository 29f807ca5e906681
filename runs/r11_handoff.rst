=========================================
Run 11: hand-off views of a routed layout
=========================================

The layout came from a build of main at b747128 with flow settings that were not yet
committed (``flow/config.mk``, ``flow/pre_cts.tcl``, ``flow/post_cts.tcl`` and
``tools/pnr.mk`` changed). Its DEF, GDS, netlist and the flow's SPEF were copied into a
folder of their own, and ``make handoff`` ran on them at commit 051f79b:

.. code-block:: text

   make handoff HANDOFF_LAYOUT=<copy> HANDOFF_SPEF=<copy>/6_final.spef

It rebuilt every view from an empty hand-off folder in 2 min 13 s on 4 threads.
Run 12 repeats the hand-off on the later layout of the sign-off run of commit e46b8c6
(``r12_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - GDS, netlist, flow SPEF and constraints copied
     - under 1 s each
     - 179,656 nets in the SPEF
   * - Abstract LEF
     - 3 s
     - 6,344 signal pins and VDD and VSS, each on 34 M7 straps
   * - FF SPEF, extracted with the platform's rules
     - 23 s
     - 179,656 nets, 345.204 pF in all, as in the flow's SPEF
   * - SS model, port latency and check sample
     - 43 s
     - model written in 31 s
   * - FF model, port latency and check sample
     - 36 s
     -
   * - Propagated constraints, func and shift at SS
     - 14 s and 12 s
     - 12,610 and 12,686 port delays with a reference pin
   * - Port latency table
     - under 1 s
     - 6,018 port bits with registers, 287 without
   * - Model check, SS and FF
     - 1 s each
     - both pass within 5 ps

The sessions that wrote the propagated constraints also timed the layout at SS:

.. code-block:: text

   sdc: func at SS, setup: worst slack max 23.8
   sdc: func at SS, tns: tns max 0.0
   sdc: func at SS, hold: worst slack min 24.0
   sdc: shift at SS, setup: worst slack max 4274.0
   sdc: shift at SS, hold: worst slack min 22.1

The flow's own final report, with both corners loaded, gave +23.8 ps of setup and +8.7 ps
of hold.

Model check
===========

The first check of the clock to output failed by about 5% of the path. The timer keeps
the block's derates in the setup and hold arcs that it writes, but leaves them out of
the clock to output arcs, so the model was 30 ps early on the late edge at SS. A chip
derates the block's instance like any other cell, so the check now takes the SDC's
global derates into the model's session. The largest differences between model and
routed design over the 72 ports of the sample:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, model not derated
     - SS, derated
     - FF, model not derated
     - FF, derated
   * - Setup, 35 inputs
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Hold, 35 inputs
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Late clock to output, 36 outputs
     - 30.1 ps
     - 0.5 ps
     - 19.2 ps
     - 0.3 ps
   * - Early clock to output, 36 outputs
     - 27.9 ps
     - 0.3 ps
     - 17.8 ps
     - 0.3 ps

The sample is timed at the conditions that the models were written at (an ideal clock
edge at the pins and the SDC's loads), so the check does not test the tables at other
slews and loads. ``axi0_araddr[0]`` is unread and has no path.

Held to the routed design at FF, the SS model failed as it must:

.. code-block:: text

   make handoff-check HANDOFF_CHECK_FF=build/hagfish_chr/handoff/hagfish_chr_SS.lib
   FAIL  axi0_wdata[73]           setup                  slack 1014.906188 ps in the design, 991.070007 ps in the model
   FAIL  axi0_arready             clock_to_output        slack 639.635131 ps in the design, 455.312011 ps in the model
   FAIL  axi0_arready             early_clock_to_output  slack 255.558395 ps in the design, 398.830139 ps in the model
   FAIL  apb_psel                 setup                  slack 9943.216796 ps in the design, 9813.400390 ps in the model
   model_check: 139 figures outside 5 ps

Three figures stayed within 5 ps, the largest of them 3.8 ps on the hold of
``ch3_rdata[85]``.

Port latency
============

The latency is the midpoint of the early and late arrival at each port register, from
an ideal edge at the clock pin.

.. list-table::
   :header-rows: 1

   * - Port registers
     - SS
     - FF
   * - AXI ports, 826 registers each
     - 256.8 to 286.5 ps
     - 181.9 to 207.8 ps
   * - Channel links, 774 registers each
     - 254.9 to 288.1 ps
     - 180.5 to 209.8 ps
   * - APB outputs, 34 registers
     - 271.5 to 272.6 ps
     - 165.8 to 167.0 ps

The first table lost the register of nine AXI and channel bits, because repair had put
CKINVDC cells on their paths as data buffers. The trace now passes through them. For
comparison, ``scripts/check_clock.tcl`` on the same layout, which counts the SDC's
BUFx4 driver on the clock pin, put 12,779 port registers at 257.9 to 291.2 ps and the
register mean at 273.0 ps, all within the plan. It also reported three skew-plan groups
off their offsets (reorder read -41.1, queue read -36.9 and queue write -18.4 ps against
-60, -60 and -40 ps), which the hand-off does not judge.

Problems met
============

The earlier scripts read every Liberty file that matched the corner. At FF that took
the kit's second SIMPLE RVT file, and the count check failed. The files are now named
one by one, as the flow reads them.

Not run or not checked
======================

* No ``signoff`` check ran on this layout, and the layout's flow settings are not
  committed.
* The static IR drop was not analyzed.
* The LEF was not placed in a chip, the models were not read at a chip, and the
  propagated constraints were not read back into a session.
* The GDS and netlist were copied without a DRC, LVS or equivalence check.
* The check covers 72 of the 6,305 signal ports at each corner.
