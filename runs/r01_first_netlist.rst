==========================================
Run 01: first full synthesis and placement
==========================================

The whole RTL was synthesized at full size for the first time, with registers kept by name
and polarity, at the SS corner with ``constraints/func.sdc``, and placed on the designed
floorplan through global placement, the stock clock tree and global routing.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells (buffers and ties aside)
     - 166,093
   * - Flops
     - 39,222
   * - Cell area, macro area
     - 24,322 um2, 6,238 um2
   * - Outline (die)
     - 381.0 x 193.3 um, eight columns of 47.1 um
   * - Utilization when sized, after placement
     - 47.2%, 49.6%
   * - Placed WNS / TNS at SS (ideal clocks)
     - -38.4 ps / -262.5 ps
   * - Clock insertion after the stock tree
     - 3 to 449 ps
   * - Hold buffers (tree, global route)
     - 22,149, 4,876
   * - Global-route overflow
     - 1,542 gcell edges, 0.8% of the die above 100%

Diagnosis
=========

The cell count is over the ceiling of 156,000 (1.5 times the planned 104,000). Every flop
costs a flop, an inverter (the ASAP7 scan flop has only QN, and registers keep their
polarity) and an enable multiplexer, so about three cells a flop. The fabric held about
50,000 cells, the eight ports about 106,000.

The overflow lies in the lower third of the die in columns 2 to 5, not in the crossbar band
between the macro rows, because placement pulls each channel's return buffer and each port's
W buffer toward the middle. The crossbar band itself has spare tracks, so the data crossbars
stay whole (the review's fallback split into 4x4 halves is not needed). The worst paths
were a channel credit counter and the write table's head.

The stock tree put the macros and flops on one tree (446 ps of skew), which brought the hold
buffers. That is the clock plan's work and belongs to the full layout pass.

Fixes that followed
===================

- Fabric: write-data grant from the ports' request registers, read beats straight into the
  return buffer, shared head copies, clock gates on wide holding registers (run 02).
- Ports: the write path, the apply without a drain, the tracker's reserved entries, and size
  (run 03).
