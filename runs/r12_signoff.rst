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

The whole run had not finished when this record was first written. The layout figures
below come from the project's own checks run on the routed design of this build.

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
