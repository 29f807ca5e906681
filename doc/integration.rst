=======================
hagfish-chr integration
=======================

hagfish-chr is delivered as one hard block. The chip places four of them,
each serving eight LPDDR5X channels. The network-on-chip bridge connects to
the AXI ports on the north edge, the eight channel controllers abut the south
edge, and APB, scan, clocks and resets enter on the west edge. The bridge,
the controllers and the block share ``clk_mc``. The pins and their behavior
are specified in the Interface document.

Measured figures below come from run 13, the sign-off run of commit 85b234b
(``runs/r13_signoff.rst``), unless another run is named. They were taken from
the layout's DEF and from the hand-off views that ``make handoff`` of commit
c90503b built from that layout, with the fast corner's parasitics taken from the
flow's extraction (the views that the run itself built still re-extracted them).
Run 14, the release run of commit 74cca87 (``runs/r14_release.rst``), built the
same layout byte for byte, and its ``make handoff`` built timing models, an
abstract, model checks and port latency tables byte for byte equal to these.
So did run 15, the whole sign-off run of commit 63d9576
(``runs/r15_signoff.rst``), whose merged GDS differs from the view of record
only in the dates of its headers.

The RTL and the clock tree have changed since (runs 17 to 21), so the views
of the current layout differ from those of run 13. On the current layout (run
21, commit fb497d5, ``runs/r21_layout.rst``) ``make handoff`` passed beside the
sign-off command's checks outside its timing audit, with both timing models'
checks passing, every judged figure within 5 ps of the routed design (on run
17's layout, signed off in run 18, within 0.5 ps at SS and 0.3 ps at FF). The
other figures below were not taken again on these layouts.

Hand-off views
==============

``make handoff`` writes the views from the routed layout in
``build/hagfish_chr/layout/`` and the flow's parasitics into
``build/hagfish_chr/handoff/``, and then checks the timing models. Set
``HANDOFF_LAYOUT`` and ``HANDOFF_SPEF`` to take a layout from another folder.
The views are generated and never committed. On the layout of run 13 the
whole target took 1 min 54 s, most of it in the SS and FF models with their
port latency and check samples (42 and 37 s).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``hagfish_chr.gds``
     - The flow's final GDS with the standard cells merged in. The register
       files are empty cells, because the kit ships no layout for them
   * - ``hagfish_chr.lef``
     - Abstract with the signal pins on their edges, the VDD and VSS pins on
       the M7 straps, and M1 to M7 blocked over the whole block
   * - ``hagfish_chr_SS.lib``, ``hagfish_chr_FF.lib``
     - Timing models in the functional mode, one written per session and corner
   * - ``hagfish_chr.v``
     - Final netlist after routing, with the scan chains
   * - ``hagfish_chr_SS.spef``, ``hagfish_chr_FF.spef``
     - Parasitics of the routed design for each corner
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints of both modes, as committed
   * - ``func_propagated.sdc``, ``shift_propagated.sdc``
     - The same constraints as the timer writes them after the tree at SS,
       with the clocks propagated and each port delay tied to its reference
       register
   * - ``port_latency.csv``, ``port_latency_summary.csv``
     - Clock latency at every port register at SS and FF, and its summary by
       interface
   * - ``model_check_SS.csv``, ``model_check_FF.csv``
     - Each model against the routed design on a sample of ports

The committed constraints source the sign-off command's own SDC procedures for
the mean clock arrival, so read the ``_propagated`` files if you do not have
them. The ASAP7 platform has one set of extraction rules, so both SPEF files
are the flow's one extraction of the routed design, as the sign-off command
also takes one extraction for every corner. An earlier hand-off extracted the
fast file again from the DEF in a session without the platform's layer and via
resistances; it had the same capacitance but a median 36% more resistance,
and its FF model and latency table came out 10 to 12 ps late.

Timing models
-------------

Each model is written from the extracted routed design at its corner, from
``func.sdc`` without ``set_driving_cell`` and without the port budgets. The
clocks are ideal edges at the block's pins, and ``test_mode``, ``scan_en`` and
``scan_clk`` are held at 0. A model holds:

* the clock pins ``clk_mc`` and ``pclk``, with the insertion delay of the block's
  tree and the minimum period and pulse width,
* setup and hold arcs of every input against its clock, by clock and data slew,
* early and late clock to output arcs of every output, by clock slew and load,
* the capacitance of every pin.

The setup and hold arcs include the block's own derates (5%, and 10% on the
register files). The clock to output arcs include none, so derate the block's
instances like any other cell (5% early and late on cell delays), and leave
its check arcs as they are. The models leave out every exception with
``-through`` or ``-to``, which is every exception of the block. The reset
pins, ``scan_in`` and ``scan_out`` therefore carry ordinary setup, hold and
clock to output arcs against their clocks. Time them at the chip as
the block does, with a one-period ``set_max_delay`` and no hold check,
because they are asynchronous or used in the shift mode only.

Model check
-----------

``make handoff-check`` (part of ``make handoff``) times 12 inputs and 12
outputs of each group (``axi*``, ``ch*``, ``apb_*``), evenly spaced in name
order, in each model and in the routed design at the same corner, from an
ideal clock edge at the pins with the SDC's loads and derates. It holds the
setup and hold slack of each input and the late and early clock to output of
each output to the routed design within 5 ps, and fails on any figure outside
that or on a group with fewer than four figures. ``axi0_araddr[0]`` is
unread and has no path, so the AXI group has 11 timed inputs.

Both models passed on run 13's layout. The table gives the largest difference between
model and routed design in each group, as ``model_check_SS.csv`` and
``model_check_FF.csv`` round it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group and corner
     - Setup
     - Hold
     - Late clock to output
     - Early clock to output
   * - ``axi*``, SS
     - 0.0 ps
     - 0.0 ps
     - 0.5 ps
     - 0.2 ps
   * - ``ch*``, SS
     - 0.0 ps
     - 0.0 ps
     - 0.6 ps
     - 0.4 ps
   * - ``apb_*``, SS
     - 0.0 ps
     - 0.0 ps
     - 0.5 ps
     - 0.3 ps
   * - ``axi*``, FF
     - 0.0 ps
     - 0.0 ps
     - 0.3 ps
     - 0.2 ps
   * - ``ch*``, FF
     - 0.0 ps
     - 0.0 ps
     - 0.3 ps
     - 0.3 ps
   * - ``apb_*``, FF
     - 0.0 ps
     - 0.0 ps
     - 0.1 ps
     - 0.2 ps

The check fails, as it must, when the SS model is held to the routed design at
FF: on the layout of run 13, 139 of the 142 judged figures lay outside 5 ps
(``make handoff-check HANDOFF_CHECK_FF=.../hagfish_chr_SS.lib``), as on the
layout of run 11.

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
register. The timing models replace these budgets by their own arcs.

Clocks and latency at the port registers
========================================

``clk_mc``, ``pclk`` and ``scan_clk`` enter on the west edge. In the timing
models, ``clk_mc`` loads 0.73 fF at SS and 0.85 fF at FF, and ``pclk`` 0.87 and
1.00 fF. The skew plan places the port registers 250 to 330 ps after the clock
pin at SS, so that they match the neighbors' trees.

The latency below is the midpoint of the early and late arrival at each port
register, from an ideal edge at the clock pin with no driving cell, as the
timing models count it. The project's clock check and the sign-off command
count from the SDC's ``BUFx4`` driver at the pin, which puts every register
about 3 ps later at SS and 1.3 ps later at FF than this table.
A port bit that loads several registers, such as the four beats of a W buffer
or the six beats of a return buffer, gives the whole range. The full table,
one row per port bit with its registers, is ``port_latency.csv``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port registers, run 13
     - Port bits
     - Registers
     - SS
     - FF
   * - AXI ports, ``axi0_`` to ``axi7_``
     - 394 each
     - 826 each
     - 273.0 to 311.7 ps
     - 188.1 to 216.3 ps
   * - Channel links, ``ch0_`` to ``ch7_``
     - 354 each
     - 1,054 each
     - 259.7 to 312.7 ps
     - 178.8 to 215.5 ps
   * - APB outputs, on pclk
     - 34
     - 34
     - 291.4 to 292.2 ps
     - 175.6 to 176.5 ps

Every interface lies within the plan's window at SS. The widest interface is
``ch3_``, which spreads over 48.6 ps at SS and 33.6 ps at FF.
``port_latency_summary.csv`` gives the range of each interface. The 287 port
bits without a register are inputs. They are the unread bits (``araddr[3:0]``,
``awaddr[3:0]``, ``wlast`` and ``btag[6:5]``) and the inputs that pass through
logic before their register: the valids, readies and credits, the burst types
and sizes, and the APB inputs. Their timing is in the models.

Resets
======

A clk_mc reset of the block drops every transaction in flight, so the
network-on-chip bridge and the channel controllers that share clk_mc must be
reset with it, from the same ``mc_rst_n`` assertion. Bring the block up in
this order:

#. Start ``clk_mc`` and ``pclk``, with ``test_mode`` and ``scan_en`` at 0.
#. Assert ``mc_rst_n`` and ``presetn``. Hold ``mc_rst_n`` low for at least 16
   clk_mc cycles and at least 4 pclk cycles, and ``presetn`` for at least 4
   pclk cycles, with both clocks running.
#. Release both. The block leaves reset 2 to 3 cycles after each rising edge.
   Each controller must leave reset within 3 cycles of the rising edge of
   ``mc_rst_n``.
#. Each controller sends its initial command and write credits no earlier
   than 8 cycles after that edge. Pulses that arrive while the block is in
   reset are lost.
#. Program the channel map over APB as described below. Until then the block
   uses the reset channel map, and STATUS.LOADED reads 0.

``presetn`` may be asserted alone at any time, for at least 4 pclk cycles.
Traffic and the active channel map are not affected. Both reset pins are
synchronized inside the block, so you can drive them from any domain.

APB programming
===============

The APB port has no wait states, and ``apb_pready`` is 0 while the pclk domain
is in reset. To load a channel map:

#. Write GRANULE (0x008) and MASK0 to MASK2 (0x00C to 0x014).
#. Write 1 to CTRL.APPLY (0x000).
#. Poll STATUS (0x004) until BUSY (bit 0) reads 0.
#. Check that LOADED (bit 1) reads 1.

Traffic may keep flowing during an apply. Each hash lane of each port takes
the new map at its next burst boundary, so the apply waits for any long burst
in progress. A write of 1 to CTRL.APPLY while BUSY is 1, a write of 7 to
GRANULE and any access to another offset get PSLVERR and change nothing.
After a clk_mc reset alone, LOADED reads 0 and you must apply again. If
``presetn`` cuts an apply short, apply again as well.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Edge
     - Pins
     - Placement in run 13
   * - North
     - 3,344
     - 1,912 on M5 and 1,432 on M7. Port p above column p, 418 pins in
       44.5 um
   * - South
     - 2,880
     - 1,616 on M5 and 1,264 on M7. Channel p under column p, 360 pins in
       44.5 um, lined up with the abutting controller
   * - West
     - 120
     - 88 on M4 and 32 on M6. APB, scan, ``test_mode``, ``scan_en``, clocks and
       resets

The die is 360.288 x 183.060 um, and the core is 355.968 x 178.740 um with a
margin of 2.16 um on each side. The floorplan keeps this outline whatever the
netlist. Column p spans 44.496p to 44.496(p + 1) um from the west edge of the
core, and every AXI and channel pin lies within the column of its port. In
run 13 the cells and macros fill 55.0% of the core (181,496 standard cells of
28,608 um2 and 24 macros, without taps and fill). The abstract
blocks M1 to M7 over the whole block, so route over it on M8 and M9 and reach
the pins from outside the edges.

Power
=====

The supply pins are the block's M7 straps. In run 13 the LEF has 33 VDD and 33
VSS straps, each 0.544 um wide, running north to south over the core at a
pitch of 10.8 um per net. Each VSS strap lies 0.8 um west of its VDD strap,
edge to edge. The first VSS strap starts 3.888 um and the first VDD strap
5.232 um from the west edge of the die. Lay the chip's horizontal M8 straps
across the block and connect them to the M7 straps with vias at every
crossing, for example as a macro grid with ``add_pdn_connect -layers {M7 M8}``
on the block's instances. The ASAP7 platform gives M8 and M9 no resistance, so
set their layer RC before you analyze the chip's drop.

The block's static IR drop budget is 3% per rail (21 mV at the typical
corner's 0.7 V), measured from its M7 pins. The drops add, so the chip's grid
must bring the supply to those pins within the chip's limit less that 3%.
The macros alone draw 52 mW (16 reorder macros at 2.5 mW and 8 queue macros
at 1.5 mW), three quarters of it in the reorder row under the north edge.
The sign-off command's IR drop check passed on the layout of runs 13 and 14
(``runs/r13_signoff.rst``, ``runs/r14_release.rst``), static, with ideal supplies at the 33 VDD and 33
VSS pin shapes on M7; the macros' share of it is an estimate, from the
power figures above and what their Liberty view states.

Register-file timing
====================

The register files have a typical-only Liberty view, so every timing figure
that passes through them is an estimate, and the block's timing derates them
by 10%. The port arcs of the timing models start and end at port registers,
so they pass through no register file. The block's own slack, the read and
write paths of the register files, the skew plan's offsets and the hold
margins at FF rest on that view and are estimates.

Scan
====

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
One of them holds only the pclk registers. In the shift mode, ``test_mode``
and ``scan_en`` are 1 and ``scan_clk`` shifts at up to 100 MHz. Tie both to 0
for functional operation. The chain lengths come with the netlist.

Open items
==========

* The current layout passed the whole sign-off (run 22,
  ``runs/r22_signoff.rst``, SIGNOFF PASS), but no release run has been made
  since release 1.0's, run 14 (``runs/r14_release.rst``), which failed on the
  four checks of the timing audit. The README gives the state of each check.
* The timing models carry no arc for the functional mode's exceptions at the
  reset and scan pins. Those pins must be constrained at the chip by hand.
* Both SPEF files carry the one RC corner of the ASAP7 rules, with no maximum
  or minimum RC.
