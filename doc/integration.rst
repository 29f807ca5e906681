=======================
hagfish-chr integration
=======================

hagfish-chr is delivered as one hard block. The chip places four of them,
each serving eight LPDDR5X channels. The network-on-chip bridge connects to
the AXI ports on the north edge, the eight channel controllers abut the south
edge, and APB, scan, clocks and resets enter on the west edge. The bridge,
the controllers and the block share ``clk_mc``. The pins and their behavior
are specified in the Interface document.

Hand-off views
==============

``make views`` builds all views from the routed database into
``build/hagfish_chr/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Layout of the block with the macros merged in
   * - LEF
     - Abstract with pins, obstructions and the M7 supply straps
   * - Liberty, SS and FF
     - Timing models of the block at the slow and fast corners, made from
       the routed layout
   * - Netlist
     - Final Verilog netlist after routing, with the scan chains
   * - SPEF
     - Parasitics at maximum RC (for SS) and minimum RC (for FF)
   * - SDC
     - Constraints of the functional and the shift mode
   * - Clock latency table
     - Clock arrival at every port register, at SS and FF
   * - Skew plan
     - The Useful Skew Plan document, with its realized figures

The macros have a typical-only Liberty view, so every timing figure that
passes through them, including those of the block's Liberty models, is an
estimate. Sign-off derates the macros by 10% for that reason.

Port timing
===========

Every port is driven from or captured in a register next to its pin. Budgets
count from the mean clock arrival at the port registers, and the minimum
delay is 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``axi*``, north
     - clk_mc
     - 420 ps
     - 420 ps
     - 6 fF
   * - ``ch*``, south
     - clk_mc
     - 375 ps
     - 375 ps
     - 4 fF, because the controllers abut
   * - ``apb_*``, west
     - pclk
     - 5 ns
     - 5 ns
     - 6 fF
   * - all ports in the shift mode
     - scan_clk
     - 5 ns
     - 5 ns
     - 6 fF

Inputs are taken as driven by ``BUFx4_ASAP7_75t_R``. A neighbor's output to
the block must therefore arrive within 420 ps (AXI) or 375 ps (channels) of
the mean clock arrival at the block's port registers. It may spend the same
420 or 375 ps between an output pin of the block and its capturing
register.

Clock latency at the port registers
===================================

The block's port registers see clk_mc between 250 and 330 ps after the clock
pin at SS, so that they match the neighbors' trees. The clock latency table
gives the arrival at each port register at SS and FF. It is written by
``make pnr-check-clock`` from the routed database, and ``make views`` copies it
into the views. The summary below is taken from the same run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port registers
     - Window at SS
     - SS, minimum to maximum
     - FF, minimum to maximum
   * - AXI ports, ``axi0_`` to ``axi7_``
     - 250 to 330 ps
     - ``make pnr-check-clock``
     - ``make pnr-check-clock``
   * - Channel links, ``ch0_`` to ``ch7_``
     - 250 to 330 ps
     - ``make pnr-check-clock``
     - ``make pnr-check-clock``
   * - APB, on pclk
     - none
     - ``make pnr-check-clock``
     - ``make pnr-check-clock``

Resets
======

A clk_mc reset of the block drops every transaction in flight, so the
network-on-chip bridge and the channel controllers that share clk_mc must be
reset with it, from the same ``mc_rst_n`` assertion. The following rules
apply to them:

* ``mc_rst_n`` lasts at least 16 clk_mc cycles and at least 4 pclk cycles,
  and both clocks run during it.
* Each controller leaves reset within 3 cycles of the rising edge. The block
  leaves it 2 to 3 cycles after the edge.
* Each controller sends its initial command and write credits no earlier
  than 8 cycles after the rising edge. Pulses that arrive while the block is
  in reset are lost.
* After the reset the block uses the reset channel map until software
  applies a new one, and STATUS.LOADED reads 0 until then.

``presetn`` may be asserted alone at any time, for at least 4 pclk cycles.
Traffic and the active channel map are not affected. Both reset pins are
synchronized inside the block, so you can drive them from any domain.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Edge
     - Pins
     - Placement
   * - North
     - 3,344
     - Port p above column p, 418 pins in 44.5 um, on M5 and M7
   * - South
     - 2,880
     - Channel p under column p, 360 pins in 44.5 um, on M5 and M7, lined up
       with the abutting controller
   * - West
     - 120
     - APB, scan, ``test_mode``, ``scan_en``, clocks and resets, on M4 and M6

Column p spans 44.5p to 44.5(p + 1) um from the west edge of the core in
run 02. The outline follows each synthesis, so the LEF gives the final
positions.

Power
=====

The supply pins are the M7 straps. The block's static IR drop is held within
3% per rail measured from those pins, so the chip's grid must deliver the
supply to them within its share of the chip's limit, because the drops
add. The macros alone draw 52 mW (16 reorder macros at 2.5 mW and 8 queue
macros at 1.5 mW). The block's total power at the sustained workload is
reported by ``make signoff``.

Scan
====

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
One of them holds only the pclk registers. In the shift mode, ``test_mode``
and ``scan_en`` are 1 and ``scan_clk`` shifts at up to 100 MHz. Tie both to 0
for functional operation. The chain lengths come with the netlist.
