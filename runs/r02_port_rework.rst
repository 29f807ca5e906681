=====================================================
Run 02: reworked ports and fabric, trial global route
=====================================================

The ports and the fabric were reworked after run 01 (commits e3ac469 and 530213d), and the
design was synthesized, placed and globally routed with the stock clock tree. This is the
trial placement that decides whether the data crossbars must be split.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Logic cells
     - 166,093
     - 128,255
   * - Flops
     - 39,222
     - 38,269
   * - Cell area
     - 24,322 um2
     - 20,532 um2
   * - Core
     - 376.7 x 189.0 um
     - 356.0 x 177.7 um
   * - Placed WNS / TNS at SS
     - -38.4 / -262.5 ps
     - -29.6 / -171.5 ps
   * - Global-route usage, overflow
     - 36.5%, 1,542
     - 37.6%, 1,280

The worst placed paths run from the write table's head pointer into the B ID register
(``g_port[7].u_port.u_wtable.head[2]`` to ``bid[5]``, -29.6 ps), which is within the 5% bar
(-47 ps) for the trial netlist. From the global route::

  Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Congestion
  M4      1546203    693317    44.84%      2 /  0 / 469
  M6      1026572    503809    49.08%      1 /  0 / 566
  Total   8600688    3232172   37.58%      5 /  3 / 1280
  Tightest area (230.3, 18.2) (232.6, 20.5) um: 110% of what detailed routing can fill;
  0.7% of the die is above 100%.

Diagnosis
=========

The crossbar band between the macro rows is not where the overflow lies. The tightest
gcells are beside the south register band, where each channel's return buffer and link
registers meet the queue macro's pins, and 31,314 hold buffers from the stock tree (its
repair limit) add to the demand there. The data crossbars therefore stay whole: the
fallback of two 4x4 halves joined by registered links is not needed. The overflow is left to
the clock plan, which removes most of those hold buffers, and to the full layout pass.

The stock tree gave 3 to 505 ps of insertion (502 ps of skew), because it puts the macros and
the flops on one tree and gated branches are balanced coarsely. The skew plan's own branches
are the next step.
