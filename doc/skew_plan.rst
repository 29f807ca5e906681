============================
hagfish-chr useful skew plan
============================

clk_mc enters the block at the west edge, where its test clock mux is the
root of two trees. The register tree serves the registers at a mean insertion
delay near 300 ps at SS (290 ps planned, 301 ps routed, as the insertion
budget below explains). A spine along the middle of the core feeds the
register files' clock gates on branches of their own, so that the macro clocks
arrive earlier than the mean by the offsets below. The offsets buy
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
   * - Arrival at every sink of each group against its plan, at SS
     - within 15 ps

Offsets are measured against the mean insertion delay of the clk_mc registers
at SS, and the plan of a sink is that mean plus its group's offset. The port
registers must match the trees of the neighbors, which is why their window is
fixed, and the port budgets count from the mean arrival at those registers.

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
steps the pointer in one cycle. Its flops stay at the mean, and the flow
delays the early leaves among them (see Balancing the register tree).

Insertion headroom
==================

The 350 ps cap leaves 60 ps above the 290 ps mean. The early groups sit at
230 and 250 ps, well inside it. The port registers can spread by 40 ps on
either side of the mean. A core register at the 0 offset may arrive at most
60 ps after the mean. At the routed mean of 298.9 ps (run 21) the cap leaves
51.1 ps, and the latest sink uses 17.7 of them.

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
more than that allowance. Run 07 built a tree of this plan whose registers sat
90 ps later than planned, and repair then added 33,574 hold cells (9.0% of cell
area). With the tree of run 08d, 297.5 ps at the mean, repair added 15,870
(4.3%), because the uncommon part of each path, which the 5% derate acts on,
is shorter. The layout of run 12 needed 17,804 (4.6%), that of run 13, with
one gate for both register files of a reorder buffer, 17,683 (4.7%), and that
of run 17, with the command lanes and the balanced tree, 17,333 (4.4%).

Insertion budget
================

The table follows two paths of the routed design at SS, from the clock pin to
a register at the mean and to the latest register, on the layout of the
sign-off run of commit e46b8c6 (``runs/r12_signoff.rst``). Each row gives the
stage's cell and the arrival at its output, so the difference between rows is
the cell's delay with the wire ahead of it. The farthest corner of the core
lies about 450 um of Manhattan wire from the clock pin, and the tree reaches
it in five buffer levels.

.. list-table::
   :header-rows: 1
   :widths: 30 24 16 16

   * - Stage
     - Cell
     - Register at the mean (ps)
     - Latest register (ps)
   * - Clock pin and test clock mux
     - AO22x2 (SLVT)
     - 30
     - 30
   * - Root delay buffer
     - BUFx16f (SLVT)
     - 51
     - 51
   * - Tree root at the mux
     - BUFx24 (SLVT)
     - 73
     - 73
   * - Trunk to x = 162 um
     - BUFx16f
     - 138
     - 138
   * - Distribution, level 3
     - BUFx24 or BUFx12f
     - 192
     - 194
   * - Distribution, level 4
     - BUFx12f or BUFx16f
     - 233
     - 234
   * - Leaf buffer
     - BUFx12f
     - 269
     - 282
   * - Clock gate
     - ICGx5 (SLVT)
     - 308
     - 322
   * - Register clock pin
     -
     - 308
     - 327

Each level costs 35 to 65 ps at SS, of which the wire to it is 5 to 30 ps; the
trunk's 160 um cost 30 ps of wire alone. Without the root delay buffer the
tree gave a register mean of 273 ps on the frozen netlist (run 08) and 286 ps
on the netlist of run 09, which leaves the register files' gates too little
time: a branch from the spine of that layout to a register file at the east
end took about 240 ps however it was buffered, since the spine itself reached
three quarters of the core width only at 184 ps. The flow therefore aims the
register tree at 295 ps after the tree, which came to 307.2 ps once routed in
run 12, 298.3 ps in run 13 and, with the far leg of the spine on the test
clock mux, 300.8 ps in run 17 and 298.8 ps on layout A of run 19. The
register mean moves from the plan's 290 ps to about 300 ps, within the limits:
on layout A the latest sink is 320.9 ps against 350 ps, and the port registers
lie from 263.8 to 319.0 ps against 250 to 330 ps, 11.0 ps inside the window.
On the current layout (run 21), whose tree needed no root delay buffer, the
mean is 298.9 ps and the latest port register 14.9 ps inside the window. The register files' clocks ran as follows on the layout of run 12,
where each register file had a copy of its gate; in run 13 one ICGx8DC, placed
midway between the two register files of its reorder buffer, drives both clock
pins, which put 44.6 ps of slew on them at TT (25.0 ps with the copies, limit
60):

.. list-table::
   :header-rows: 1
   :widths: 30 24 16 16

   * - Stage
     - Cell
     - West reorder macro (ps)
     - East reorder macro (ps)
   * - Test clock mux
     - AO22x2 (SLVT)
     - 30
     - 30
   * - Spine, west, middle and east taps
     - BUFx24 (SLVT)
     - 68
     - 68, 138, 184
   * - Branch buffer at the tap
     - BUFx12f (SLVT)
     - 92
     - 204
   * - Repeater on the branch
     - BUFx16f (SLVT)
     - 114
     - 234
   * - Delay buffers before the gate
     - BUFx2
     - 217 after five
     - none
   * - Clock gate
     - ICGx8DC (SLVT)
     - 245
     - 269
   * - Macro clock pin
     -
     - 247
     - 272

On the spine of one leg the macros of the east quarter arrived up to 25 ps
(run 12) and 39 ps (run 13) after their targets. The flow now lays the spine
in two legs from the test clock mux. The near leg has taps at the clock entry
and the middle of the core. The far leg drives nothing else on its way to two
taps at 0.85 of the core width, and one of them feeds only the read gates of
the east reorder buffers, which have the earliest targets and the longest way.
On these two taps the branch buffer stands one repeater step toward its gate,
to save a stage.

Each gate is hung from every tap in turn and keeps the nearest one that
reaches its target, or the earliest where none does. Delay buffers ahead of
its branch buffer then add what is left, and the last of them is given the
cell, or is taken out, whichever lands the macro pins nearest the target. The
cells are a BUFx2 of each threshold voltage and an SLVT BUFx4f, BUFx6f or
BUFx12f. The BUFx2 alone steps about 20 ps, five times the tolerance of 4 ps,
and the stronger buffers, which drive the branch buffer's input faster, fill
the step. The targets count from the register mean measured once the spine is
laid, because the spine loads the mux. Repair and legal placement then move
the pins by up to 11 ps, so after repair every pin is measured again and its
delay is trimmed. Every macro pin, the east quarter included, is thus aimed at
its own plan rather than at its group's mean. Note that the far leg's first
buffer is one more load on the test clock mux, which delays the register tree
and its mean as well.

Balancing the register tree
===========================

The tree builder holds the skew of the register tree within 27 ps. The bound
also shapes the upper levels, and the flow works best with a tree well before
its aim of 295 ps, so that a delay buffer stands between the test clock mux and
the root. With a bound of 40 ps, the placement of commit d07e0e4 gave a tree
whose second and third levels hung eight to eleven branches on a buffer (55 to
66 fF, 54 to 71 ps a level at SS), with the registers at a mean of 298 ps and
36 ps of skew before any delay was added; routed, 484 port registers landed
after 330 ps and head loop sinks up to 25 ps after the mean. With 25 ps the
builder gave a mean of 277 ps on that placement, but 294 ps on the placement
of commit f8d9189, so the mux drives the root there and the spine taps come
about 8 ps later. On that placement 30 ps gave 266 ps, but its routed tree put
head loop sinks 24 ps after the mean. On the placement of commit dfb248f, 20
and 25 ps gave a tree of 11 levels whose registers came to 353 ps after the
hook, 29 ps and more one with an east branch 35 ps after the mean, and 26 to 28
ps one tree at 304 ps with the head loop within 9 ps. The builder's tree thus
changes much with small changes of the placement, and a bound near 25 ps is
already more than the head loop and the port window allow. The late branches are those
that reach the east edge of the core, and a stronger buffer does not bring
them in, because their delay lies in the wires of the upper levels. Once the
tree is built, the flow reshapes it in three steps, and the log of the clock
tree stage reports the register mean after each of them.

* The root delay buffer on the mux output is a BUFx6f. The mux also drives
  both legs of the spine, and the small input of this buffer makes the mux,
  and with it both trees, a few picoseconds faster.
* Each buffer of the third to the sixth level, taken level by level from the
  top, whose branches hold registers more than 20 ps after the mean gives its
  two latest branches to a copy of itself. The copy is fed from the same net
  and stands halfway toward those branches, so both nets are lighter. Moving
  more branches made the copy as slow as the original and loaded the level
  above. The third level alone served the trees built with a bound of 40 ps;
  with 25 ps the third level has one or two branches a buffer, and the late
  port registers sat under long nets of the fifth and sixth levels.
* Each leaf buffer that drives head loop registers more than 7 ps before the
  mean gets a delay buffer beside it, of the threshold voltage that leaves
  the least error. The leaves are measured again after repair, and a delay
  whose leaf has become late is taken out where that lands it nearer the
  mean.

Note that the branches moved to a copy arrive earlier than their former
neighbors, which costs setup on the paths from those neighbors into them.

The routed design gets one more step, in the repair hook after detailed
routing. The head loop sinks came out up to 5 ps earlier against the mean on
the extracted wires than the clock tree stage had estimated, so each head loop
leaf with a sink more than 13 ps before the mean is downsized one step, with
the wires extracted again after each round, unless its latest sink is already
6 ps after the mean or its clock pin slew 50 ps. The same hook reports the
latest port register in each round. Upsizing the buffers and clock gates over
late port registers, or splitting their leaves, was tried there and made those
registers later each time, since their delay lies in the wires and the larger
inputs load the level above.

The far leg of the spine stays on the mux. Fed from the west tap instead, it
took about 7 ps off the register mean at the clock tree stage but put the east
taps 2 ps later, so the east reorder read clocks landed 15 ps after their
targets.

Realized arrivals
=================

The realized figures come from the routed database with
``make pnr-check-clock``, which fails when any sink of a group lands more than
15 ps from its plan at SS or a sink exceeds a limit, and reports the same
figures at FF. For each group it gives the earliest and the latest sink
against plan, with their pins, and the number of sinks beyond 15 ps. The table
gives the current layout, run 21 (commit fb497d5), with the spine of two legs,
the tree built with a skew bound of 27 ps, on which the hook found no upper
branch to split and no head loop leaf to trim, and the last macro delay buffer
chosen among seven cells. Plans are against the register mean of each corner,
298.9 ps at SS and 208.3 ps at FF. On the same placement the bound of 25 ps made
a deeper tree whose port registers came up to 43.5 ps after their window. The
layout of the RTL before commit dfb248f (run 20, layout C) met the plan with its
reorder read clocks from 5.7 ps early to 9.1 ps late, its head loop within 9.6
ps and its port registers from 269.1 to 328.7 ps on a mean of 306.3 ps.
The sign-off command's clocks check, which counts port skew from the mean of
its own set of port registers, gave 17.0 ps at SS on the current layout (run
22), against its limit of 46.85 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 22 20

   * - Group
     - Plan at SS
     - Realized at SS
     - Against plan at SS
     - Against plan at FF
   * - Reorder read clock
     - 238.9 ps
     - 231.4 to 251.6 ps
     - -7.5 to +12.7 ps, met
     - -5.9 to +28.2 ps
   * - Reorder write clock
     - 258.9 ps
     - 257.3 to 263.4 ps
     - -1.6 to +4.5 ps, met
     - -13.1 to +17.9 ps
   * - Queue read clock
     - 238.9 ps
     - 233.1 to 245.2 ps
     - -5.8 to +6.3 ps, met
     - -4.5 to +18.4 ps
   * - Queue write clock
     - 258.9 ps
     - 255.6 to 265.9 ps
     - -3.3 to +7.0 ps, met
     - -13.0 to +11.0 ps
   * - Reorder head loop, 1,080 sinks
     - 298.9 ps
     - 287.8 to 304.2 ps
     - -11.1 to +5.3 ps, met
     - -6.8 to +8.7 ps
   * - Port registers
     - 250 to 330 ps
     - 285.7 to 315.1 ps
     - -13.2 to +16.2 ps of the mean, met
     - 192.9 to 221.7 ps
   * - All sinks, maximum
     - at most 350 ps
     - 316.6 ps
     - met
     - 227.0 ps

The layout of the command lanes (commit 16fcdfd, runs 17 and 18, whose whole
sign-off passed with a clk_mc port skew of 23.7 ps at SS against 46.85 ps) had
its port registers from 281.1 to 324.8 ps and its head loop from 11.3 ps early
to 11.8 ps late, on a register mean of 300.8 ps.

The layout of release 1.0 (runs 13 to 16), with the spine of one leg, met
the plan on each group's mean but not at every sink: its reorder read clocks
lay from 18.5 ps early to 39.0 ps late and its reorder write clocks from 20.6
ps early to 20.1 ps late.

At FF every delay shrinks by about a third, and the offsets less so, so the
read clocks still land about 50 ps early on their means there. The spread
within a group is wider at FF, up to 28.2 ps after the plan scaled to FF in run 21,
because the delay buffers that place each macro at SS do not scale like the
wires they stand in for. The limit applies at SS only, and the sign-off slack
check at FF covers the paths at those pins. On the spine of one leg the
spread within a group came from the distance to the clock entry, because the
spine and its branches cost about 0.4 ps a micron at SS, and a macro of the
east quarter gained less than its planned offset. The spine of two legs aims
every macro pin at its own plan.