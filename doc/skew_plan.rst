============================
hagfish-chr useful skew plan
============================

clk_mc enters the block at the west edge. A trunk carries it to the center,
and a balanced tree serves the registers at a mean insertion delay near
290 ps at SS. The macro clocks are then hung on separate branches, so
that they arrive earlier than the mean by the offsets below. The offsets buy
time on the macro paths, and each of them has a cost in setup on the paths
into the macro and in hold elsewhere. pclk and scan_clk have no offsets.

Limits
======

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Limit
   * - Insertion delay at every clk_mc sink, offsets included, at SS
     - at most 350 ps
   * - Insertion delay at every port register, at SS
     - 250 to 330 ps
   * - Realized offset of each group against plan, at SS
     - within 15 ps

Offsets are measured against the mean insertion delay of the clk_mc
registers at SS. The port registers must match the trees of the neighbors,
which is why their window is fixed, and the port budgets count from the mean
arrival at those registers.

Groups
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 10 10 24

   * - Group
     - Sinks
     - Count
     - Offset
     - Planned insertion
     - Reason
   * - Reorder read clock
     - ``rclk`` of ``g_port[*].u_port.u_rob.u_ram_*.u_macro``
     - 16
     - -60 ps
     - 230 ps
     - More time from the macro read to the R register. The head
       pointer's path to the read address is short.
   * - Reorder write clock
     - ``wclk`` of the same macros
     - 16
     - -40 ps
     - 250 ps
     - The input registers sit beside the macro, and an early clock cuts
       its 50 ps hold need.
   * - Queue read clock
     - ``rclk`` of ``g_channel[*].u_channel.u_queue_ram.u_macro``
     - 8
     - -60 ps
     - 230 ps
     - More time from the macro read to the channel register.
   * - Queue write clock
     - ``wclk`` of the same macros
     - 8
     - -40 ps
     - 250 ps
     - As for the reorder write clock.
   * - Reorder head loop
     - head pointers and valid bitmaps in ``hc_rob``
     - 8 ports
     - 0
     - 290 ps
     - A one-cycle loop gains nothing from skew.
   * - Port and core registers
     - all other clk_mc flops
     -
     - 0
     - 290 ps
     - The port budgets count from the mean.

Each macro clock passes through its clock gate (``u_read_gate`` or
``u_write_gate``) on the way, and the offset is taken at the macro pin. The
final offsets are set from the slack of the trial placement. If one of them
changes, this table is updated with the new value and its reason.

What the offsets buy and cost
=============================

The macros have a typical-only Liberty view with 218 ps clock to output and
50 ps setup and hold, and timing derates them by 10%. The figures below are
estimates for that reason.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Group
     - Gain
     - Setup cost
     - Hold effect
   * - Read clocks, -60 ps
     - 60 ps more on the read data path, which starts with 240 ps of
       derated clock to output
     - 60 ps less on the read address and enable, which come from a
       register beside the macro
     - None at the address pins (50 + 8 - 60 < 0). The read data paths
       need 68 ps plus the flop's hold.
   * - Write clocks, -40 ps
     - The hold need at the write pins falls from 58 to 18 ps
     - 40 ps less on the write data, address and enable, which come from
       registers beside the macro
     - Fewer hold buffers on the 71 or 72 write pins of each macro

The head loop reads the valid bit of the head slot from a 128-bit bitmap and
steps the pointer in one cycle. Its flops stay at the mean, and the skew plan
does not touch it.

Insertion headroom
==================

The 350 ps cap leaves 60 ps above the 290 ps mean. The early groups sit at
230 and 250 ps, well inside it. The port registers can spread by 40 ps on
either side of the mean. A core register at the 0 offset may arrive at most
60 ps after the mean.

Hold exposure at FF
===================

Each clock that arrives early is a hold exposure at the fast corner, and so
is each register that arrives late.

* The read data paths launched by an early read clock need 60 ps more hold
  than a path between registers at the mean. The macro's clock to output
  covers this by about 120 ps, but that figure comes from the typical-only
  model derated early by 10% (196 ps).
* Inputs have a minimum delay of 0 ps counted from the mean. A port register
  whose clock arrives d ps after the mean needs d + 8 ps plus its hold time
  of delay from the pin at FF. At the top of the window (330 ps) that is
  at least 48 ps on each of the 3,392 clk_mc inputs, and the halos at the pin
  edges leave room for those buffers.
* Paths from a late register to an early one inside the core need the
  skew of the tree at FF.

The hold-fix cells must stay under 10% of the standard-cell area. On the
20,532 um2 of cells in run 02 that is 2,053 um2, or about 28,000 ``BUFx2``
cells of 0.073 um2, which is about eight for each clk_mc input.

The trial layouts used the stock clock tree, which puts the macros and the
flops on one tree. In run 02 it gave 502 ps of skew and 31,314 hold buffers,
more than that allowance. Run 06 built the tree of this plan, with the results below.

Realized arrivals
=================

The realized figures come from the routed database with ``make pnr-check-clock``,
which fails when a group misses its plan by more than 15 ps at SS or a sink exceeds a
limit. The table gives run 07 (the first full pass, ``runs/r07_full_pass.rst``), where
the register mean was 382.6 ps instead of 290 ps. Offsets are against that mean. The
FF corner was not measured by this check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Plan at SS
     - Realized at SS
     - Realized offset
   * - Reorder read clock
     - 230 ps (-60)
     - 321 ps
     - -61.7 ps, met
   * - Reorder write clock
     - 250 ps (-40)
     - 332 ps
     - -50.5 ps, met
   * - Queue read clock
     - 230 ps (-60)
     - 316 ps
     - -67.0 ps, met
   * - Queue write clock
     - 250 ps (-40)
     - 331 ps
     - -51.9 ps, met
   * - Reorder head loop
     - 290 ps (0)
     - 384 ps
     - +1.1 ps, met
   * - Port registers, range
     - 250 to 330 ps
     - 366 to 408 ps
     - 12,603 of 12,603 outside, missed
   * - All sinks, maximum
     - at most 350 ps
     - 408 ps
     - missed

Each macro clock gate hangs on a branch buffer of its own, placed at the tap of the
register tree that feeds it, with repeaters every 90 um on a long branch. The tap is
chosen from an estimate that the timer then corrects, and delay buffers in front of
the gate make up the rest, so every group now lands within 15 ps of its offset.

The offsets are met, but the tree as a whole is about 90 ps later than planned. The
path to a gated register crosses five levels of buffers and the clock gate, each of 40
to 80 ps at SS, from the west edge to the far side of a 356 um core. Splitting every
clock gate with over 32 flops into copies that stand at the leaf level, and routing the
clock on M6 and M7 instead of M5, brought the mean from 379 ps to 349 ps. Marking the
gates as leaves of the tree and laying an own trunk to the middle of the core made it
later (skew of 106 ps, and a mean of 368 ps). The strong buffers that the clock ports
now carry, which sign-off asks for at every port, made the whole tree 26 ps later
(356.8 ps before them). Meeting 290 ps needs a different tree, such as an H-tree from
the middle of the core, and is open.

