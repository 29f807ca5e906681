=========================
hagfish-chr specification
=========================

Design
======

hagfish-chr is the channel-hashing address router in front of an eight-channel
LPDDR5X controller. It takes AXI4 traffic from eight network-on-chip ports,
sends each request to one of eight channel controllers over a credit-based
link, and returns read data and write responses to the ports in the order
that AXI requires. The chip places four of these routers, one for each group
of eight of its 32 LPDDR5X x16 channels.

The block is one flat level, ``hagfish_chr``, in ASAP7. It closes at 937 ps
(1.067 GHz, which is the LPDDR5X clock of 8,533 MT/s divided by 8) at the SS
corner, 0.63 V and 100 C. RTL is plain Verilog-2005. Everything that you can
observe at the pins and registers is specified in the Interface document.

Data flow
=========

A request enters at an AXI port and is held in a two-entry skid register.
The port's hash unit splits the burst at 64-byte boundaries into pieces of one
to four beats and maps each piece to a channel and a channel-local address.
Reads and writes have separate lanes, so a write that waits for its data does not
hold up a read. Each lane keeps its own copy of the active channel map and
hashes every piece of a burst with the map it took the burst under. The
tracker counts the outstanding bursts of each AXI ID. Each piece is then
stamped with a tag. A read piece is stamped with the reorder slot of its
first beat and a write piece with its write-table entry.

Each lane offers its commands to the request crossbar through a command
register of its own, so a command that waits for a full channel holds up only
the later commands of its lane. The request crossbar holds one command
register for each port and channel pair beside the channel, which either lane
of the port can load, and it delivers one command a cycle to each channel. A command
that finds the channel's ingress queue empty goes straight to the link
register, and otherwise it waits in the queue, a 64x64 macro that absorbs
imbalance between channels.

Write data goes ahead of its command. The four-beat W buffer collects a whole
piece, and the piece asks the write-data crossbar for its channel in the
cycle after the handshake that completes it. It is granted one cycle later,
and only when the channel holds a write credit. The beats then leave at one a
cycle. The command is offered one cycle before the last beat and reaches the
channel pins in the same cycle as the last beat at the earliest, so a
controller always holds the data of any write command that it receives.

Read beats load from the channel pins straight into the channel's six-beat
return buffer and pass through the response crossbar into the port's reorder
buffer, which is two 128x64 macros holding 128 beats. Any of the six
buffered beats may bid. A beat that arrives for its port's reorder head bids
in the next cycle, ahead of every other beat. Otherwise beats for a reorder
head bid first and then the oldest, and a head-slot beat wins at its port.
The controller holds four read credits, and the block returns a credit as
soon as the buffer has room for every beat that the credits out allow, so it
does not wait for the response crossbar to take a beat. The head
pointer steps one slot a cycle and feeds the R output register, so reads
leave in the order they were stamped. A beat for the head slot that finds the
read stage and the R register empty goes straight into the R register, and
the macros are not read for it. Write acknowledgements go to the port's
write table, which sends B in AW order with the worst response of the
write's pieces.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Module
     - Count
     - Function
   * - ``hc_axi_in``
     - 8
     - Two-entry skid registers on AW and AR, and a four-beat W buffer that
       holds a whole piece.
   * - ``hc_hash``
     - 8
     - Read lane and write lane. Each splits bursts into pieces and maps them
       with its own copy of the masks and granule, which it loads at its next
       burst boundary after an apply.
   * - ``hc_tracker``
     - 8
     - ``TRACKED_IDS`` shared entries, one entry that only writes may take and
       one that only reads may take. An entry holds the AXI ID and the
       outstanding read and write bursts. The reserved entries count their
       own direction only. Both lanes can take a new entry in the same
       cycle; when only one shared entry is free, the lanes take turns for
       it and the other lane takes its reserved entry. A new burst holds
       back the other lane's entry, turn or early data request only in a
       cycle in which it is stamped.
   * - ``hc_wtable``
     - 8
     - 32 write pieces allocated in order, with the done bit, the worst
       response so far, the last-piece flag and the tracker index.
   * - ``hc_wpend``
     - 8
     - Four stamped write pieces waiting for their data. It steers the W
       buffer into the write-data crossbar and holds the port's two command
       registers, one for each lane, each with a spare.
   * - ``hc_rob``
     - 8
     - 128 beat slots in two 128x64 macros, valid and response bits in
       flops, a 32-entry piece FIFO, the head loop, the bypass for a
       head-slot beat and the R output register.
   * - ``hc_port``
     - 8
     - Groups one port's units so that the floorplan and the reports can
       name a port.
   * - ``hc_req_xbar``
     - 1
     - One 43-bit holding register per port and channel pair beside the
       channel, each loaded through its own clock gate from either lane of
       the port, the two lanes taking turns when both want it, and a
       round-robin pick of one command a cycle per channel.
   * - ``hc_wdata_xbar``
     - 1
     - Round-robin grant per channel among complete pieces, read directly
       from the ports' request registers and only with a write credit, then
       the granted port's beats into the write link register.
   * - ``hc_resp_xbar``
     - 1
     - Read beats from the return buffers to the register beside each
       port's reorder macros, with one copy of the reorder heads for each
       pair of channels, and write acknowledgements to the write tables.
   * - ``hc_channel``
     - 8
     - Link registers on all channel pins, the ingress queue with its
       bypass, command and write credit counters, and the six-beat return
       buffer with its four read credits. Each return-buffer entry loads from
       the pins through its own clock gate.
   * - ``hc_apb_regs``, ``hc_cfg_sync``
     - 1
     - APB registers in the pclk domain, and the apply handshake to clk_mc
       with a clk_mc copy of the staging values.
   * - ``hc_sram_64x64``, ``hc_sram_128x64``, ``hc_clock_gate``,
       ``hc_clock_mux``, ``hc_sync``, ``hc_reset_sync``
     -
     - Wrappers around the macros, the ICG cell, the test clock mux and the
       synchronizer flops.

Pipeline and latency
--------------------

The table lists the main stages of each path and the cycles that the bench
measured, on commit 2d1883f for the requests and with the reorder bypass for
read data. The bounds apply with an empty ingress queue and
no other traffic at the same resource, and they are given in the Interface
document under Latency and throughput.

.. list-table::
   :header-rows: 1
   :widths: 24 50 12 14

   * - Path
     - Stages
     - Cycles
     - Run
   * - Read request, AR handshake to channel pins
     - AR register, hash, tracker and stamp, crossbar register beside the
       channel, channel register through the queue bypass
     - 5
     - ``write_data``
   * - Write request, from the handshake that completes a four-beat piece
     - write request, grant, four beats through the write-data crossbar
       with the command offered beside the third, crossbar register beside
       the channel, channel register
     - 8
     - ``write_data``
   * - Read data, channel pins to AXI pins, with nothing ahead
     - return-buffer entry, bid and grant in the response crossbar,
       register beside the reorder macros, R register through the bypass
     - 5
     - ``return``

The write figure is the same whether the last W beat or the AW completes the
piece. When a piece's data are already buffered and its stamp cannot fail,
the request is raised from the hash stage in the cycle before the stamp. The
arbiter reads the ports' request registers directly, which is why the grant
follows the request by one cycle.

The oldest read beat competes only with beats already in its channel's
return buffer, because any of the six buffered beats may bid. It arrives as
a beat for its port's reorder head, and such a beat bids in the cycle after
it arrives, ahead of older head-slot beats of other ports, so it takes 5
cycles while that priority is on. A head-slot beat that was not at the head
when it arrived, or that lost a bid as an other beat, waits while new head
beats go ahead of it. The channel counts the cycles in which a new head beat
passes a waiting head-slot beat, and clears the count only when no head-slot
beat waits. After four such passes it turns the new-head priority off, so
the head-slot beats bid oldest first, one a cycle, until none waits. A
waiting head-slot beat is therefore passed at most four times, which the
proof of ``make formal`` shows. A new head beat that arrives while the
priority is off waits one cycle for each older head-slot beat. The previous
bid and the free entry that the beat takes leave room for at most three of
them, so it takes at most 8 cycles, which meets the bound. The proof of
``make formal`` shows that such a beat bids within three cycles of its
arrival, and the bench's pass limit rounds reach the limit (6 cycles at
most). The switch is a
register, but the check of whether a head-slot beat waits adds a path from
the reorder head copies to the pass count. With the four-beat
buffer of the RTL freeze, a beat for a reorder head waited behind up to three
older head-slot beats, one cycle each, which took 8 cycles with the reorder
bypass and 10 without it (Design Review document, SR-5).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 8 16 20

   * - Use
     - Macro
     - Count
     - Size (um)
     - Instance
   * - Ingress queue, 64 commands of 46 bits
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - ``g_channel[c].u_channel.u_queue_ram.u_macro``
   * - Reorder buffer, beats [63:0]
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - ``g_port[p].u_port.u_rob.u_ram_low.u_macro``
   * - Reorder buffer, beats [127:64]
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - ``g_port[p].u_port.u_rob.u_ram_high.u_macro``

Each macro has separate read and write clocks, read and write enables and a
bit mask. All pins sit on the left edge in M4. The kit ships a typical
Liberty view only (218 ps clock to output, 50 ps setup and hold, 0.7 V) and a
Verilog model with the wrong ports, so the project writes its models in
``macros/``. Each figure that depends on the macros is an estimate, and
timing derates them by 10%.

The design never reads and writes one address of a macro in the same cycle.
A read in the cycle after a write to the same word returns the new word.
Memory contents start unknown.

Each queue and each reorder buffer has two clock gates, one on the write
clock enabled by the write enable and one on the read clock enabled by the
read enable, which makes 32 gates on the macros.

Clock gates
-----------

ASAP7 has no scan flop with an enable, so a register that holds its value
would need a multiplexer in front of every flop. The wide registers that
load only now and then therefore load through ICGs instead:

* the skid entries, W buffer entries and pending entries of each port,
* the read piece FIFO and the write-table entries,
* the request holding registers and the return-buffer entries of the fabric,
* the fields of the command link register.

Every gate's test enable is tied to ``scan_en``, so the gated flops shift
in the shift mode. The gates took synthesis from 166,093 logic cells in run
01 to 128,255 in run 02.

Buffer and credit depths
========================

The depths follow from the throughput goal of 7 beats a cycle with evenly
hashed traffic, half reads and half writes. Each port then carries 7/16 of a
read beat and 7/16 of a write beat a cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Buffer
     - Depth
     - What it covers
   * - Reorder buffer
     - 128 beats
     - A read round trip, from stamping to the R beat leaving, of up to
       128 / (7/16) = 292 cycles at the goal rate.
   * - Read piece FIFO
     - 32 pieces
     - 128 beats of four-beat pieces. Shorter pieces reach this limit first.
   * - Write table
     - 32 pieces
     - A write round trip, from stamping to B, of up to 32 / (7/64) = 292
       cycles for four-beat pieces.
   * - Pending write FIFO
     - 4 pieces
     - Stamped pieces waiting for their data, so the write lane can run
       ahead of a slow W stream.
   * - W buffer
     - 4 beats
     - One whole piece, so a granted piece streams without a gap.
   * - Ingress queue
     - 64 commands
     - About 256 cycles of a channel's data bus with four-beat pieces.
   * - Return buffer
     - 6 beats
     - Four read credits and the beats that wait for the response crossbar,
       as derived below.

Return buffer and read credits
------------------------------

The controller can answer a credit with a beat two cycles at the earliest
after the block decides to send it, so a credit is out for two cycles. A beat
for a reorder head frees its entry as it bids and keeps it busy for two
cycles. Any other beat keeps its entry for four cycles, until the response
crossbar's grant comes back. The block sends a credit while fewer than four
are out and the credits out plus the busy entries are fewer than six. An entry
that frees in the same cycle is not counted. The next credit pulse and the next
count of credits out are both computed from registers, once for a cycle with
a beat and once without, and the ``rvalid`` pin only selects between them,
because it arrives 375 ps into the 937 ps cycle. Each beat thus holds one of the six places
for about seven cycles, and a stream of other beats runs at six beats in seven
cycles, while head-slot beats run at one a cycle. With four entries and a
credit returned only when an entry freed, other beats ran at four beats in six
cycles, and the controller held reads back for want of credits.

The bench's ``workload`` run counts the cycles in which a channel's data bus
moves no beat, by cause. In run 09, reads held at the controller for read
credits took 6,115 of the 96,000 channel cycles of the window with the
four-beat buffer, and 1,307 with six entries. The table of run 09 gives the
other causes. Eight entries gave 7.41 beats a cycle against 7.23 for six, with
twice the added entries, so the buffer stays at six.

Command credits stand for the controller's command queue and write credits
for its write-buffer entries, each holding one piece. Their depths are the
controller's, and each of the two depths is at most 255. The block sends a
command or grants a piece only while it holds a credit.

Tracker size
------------

``TRACKED_IDS`` sets the shared tracker entries of each port, and it is set
in ``rtl/hagfish_chr.v``. It is 16, and any value from 8 to 32 is allowed.
With fewer entries a port stalls sooner when masters spread their traffic
over many IDs. With 8 entries the bench's ``workload`` run fell from 6.70 to
6.51 beats a cycle on the same RTL. The value 16 fits within the size limit
below, so it is kept.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Run 01
     - Run 02
     - RTL freeze
     - Run 09
   * - Logic cells, buffers and ties aside
     - 166,093
     - 128,255
     - 132,416
     - 133,749
   * - Flops
     - 39,222
     - 38,269
     - 38,373
     - 40,885
   * - Cell area
     - 24,322 um2
     - 20,532 um2
     - 20,821 um2
     - 21,767 um2
   * - Macro area
     - 6,238 um2
     - 6,238 um2
     - 6,238 um2
     - 6,238 um2

The first estimate was 52,000 logic cells, and the netlist is about 2.5
times that. Most of the difference comes from the flops. Every ASAP7 scan flop has
only a QN output, and registers keep their polarity, so each flop brings an
inverter. ASAP7 also has no enable flop, so a register that holds its value
needs a multiplexer per bit, which the clock gates above removed from the
wide registers. No value of ``TRACKED_IDS`` from 8 to 32 brings the count near
52,000, so the synthesized count replaces that estimate.

The planned size in the sign-off limits is 104,000 cells, and the limits
allow 1.5 times that, which is 156,000 logic cells. Run 02, the frozen
netlist and the netlist of run 09 are within it.

Run 09 added two return-buffer entries to each channel, which account for
the 2,512 added flops. The outline below stays as frozen. By the same count
as in the Outline table, the cells and macros of run 09 fill 48.9% of the
core instead of 47.1%.

RTL freeze
----------

The RTL is frozen at commit f060fc9, whose synthesis gives the right-hand
column above. From then on, an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason. The
outline below is the one that the frozen netlist gives.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as tall, sized for 47% utilization
of the core by cells and macros. The utilization is low because the
crossbars are bound by wiring. It was sized from the frozen netlist, with
every flop counted as the scan flop that replaces it, and the floorplan keeps
it whatever the netlist, so a later change only raises the utilization. The
six-beat return buffer of run 09 raised it to 48.9%. The figures below are
those of the frozen netlist, and the die adds a margin of 2.16 um on each
side of the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - RTL freeze
   * - Standard cells
     - 20,821 um2
   * - Growth from the scan flops
     - 2,797 um2
   * - Macros, 8 x 234.1 + 16 x 280.9 um2
     - 6,367 um2
   * - Cells and macros
     - 29,985 um2
   * - Core at 47%
     - 63,798 um2
   * - Core outline, width = 2 x height, on the site grid
     - 355.968 x 178.740 um (63,626 um2, 47.1%)
   * - Die outline
     - 360.288 x 183.060 um (65,954 um2, 0.066 mm2)

Columns and bands
-----------------

The core is split into eight columns of 44.5 um. Port p and channel p share
column p, so traffic enters at the top of a column and leaves at the bottom.
From north to south the bands are as follows:

* The AXI pins and, under them, a band of AXI port registers across the full
  width, 6.5 um deep (418 flops of 0.365 um2 in each 44.5 um column at the
  placement density of 58%, rounded up to the 2.16 um macro pin step).
* The reorder macros, a row of 16. Each column holds its port's two macros at
  its left and right edges, mirrored so that both pin edges face the port
  logic between them. Neighboring columns' macros stand back to back, which
  leaves 27.8 um of rows between each pair.
* The middle band of about 100 um (177.7 - 6.5 - 33.6 - 28.0 - 6.5), which
  holds the three crossbars and the port logic.
* The queue macros, a row of eight, with their pins toward the channel logic.
  They stand back to back in pairs across alternate column boundaries, so
  that every row segment beside a macro is at least 14 um wide. Narrower
  segments would get no tap cells.
* A band of channel registers above the channel pins, also 6.5 um deep.

The APB registers, the synchronizers, the clock muxes and the clock entry
are placed at the west edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 16 28

   * - Edge
     - Pins
     - Length
     - Mean pitch
     - Layers
   * - North
     - 418 x 8 = 3,344
     - 356 um
     - 106 nm
     - M5 and M7
   * - South
     - 360 x 8 = 2,880
     - 356 um
     - 124 nm
     - M5 and M7
   * - West
     - 120
     - 178 um
     - 1.48 um
     - M4 and M6

M5 has a 48 nm pitch and M7 a 64 nm pitch, which gives 36.5 vertical tracks
per um. With a free track beside each pin, the two layers offer 18.2 pin
sites per um against the 9.4 needed on the north edge, which is 52% of the
sites. M5 alone would offer 10.4 sites per um and leave almost none free, so
both layers are used. The south edge needs 8.1 pins per um. The pins of port
p and channel p stay within column p.

Crossbar wiring
---------------

Every crossbar bus spans all eight columns, so each one crosses all seven column
boundaries.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Bus
     - Bits
     - Buses
     - Wires
   * - Read command (valid, channel, address, length, slot)
     - 46
     - 8 ports
     - 368
   * - Write command (valid, channel, address, length, entry)
     - 44
     - 8 ports
     - 352
   * - Write beat (valid, data, strobes, last, tag)
     - 156
     - 8 ports
     - 1,248
   * - Read beat (valid, slot, data, response)
     - 138
     - 8 channels
     - 1,104
   * - Write acknowledge (valid, response, tag)
     - 13
     - 8 channels
     - 104
   * - Total across each column boundary
     -
     -
     - 3,176

Between the macro rows, M2 (36 nm), M4 (48 nm) and M6 (64 nm) give 64.2
horizontal tracks per um, or about 6,400 tracks over 100 um. The global
router's 25% layer adjustment leaves about 4,800, and the crossbars need
about 66% of them. The longest buses are routed on M4 and M6. Over the macro
rows only M6 runs horizontally.

The trial global route of run 02 reached 37.6% usage with an overflow of
1,280. The tightest area, at 110%, lies beside the south register band, not
in the crossbar band, so the data crossbars stay whole and are not split
into 4x4 halves.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M5 straps run over each macro and are joined to its M4
supply pins. Signals route on M1 to M7, and M7 is the top signal layer.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Source and use
   * - ``clk_mc``
     - 937 ps
     - Memory PLL, shared with the network-on-chip bridge and the channel
       controllers. Runs the whole datapath.
   * - ``pclk``
     - 10 ns or longer
     - APB registers. Asynchronous to clk_mc.
   * - ``scan_clk``
     - 10 ns
     - Scan shift only.

In the functional mode ``test_mode`` and ``scan_en`` are 0. In the shift mode
both are 1, and a test clock mux at the west edge replaces clk_mc and pclk
with scan_clk. The block has full scan in 16 chains stitched by location,
and one chain holds only pclk registers.

Each test clock mux is one AO22x2 cell, instantiated in ``hc_clock_mux`` with
an inverter on its select (``u_cell`` and ``u_select_inverter``). The
functional clock enters at pin A1 and scan_clk at pin B1, so each clock has
exactly one arc into its tree, and synthesis can neither merge the two roots
nor copy them. The clock pin drives this cell alone, which is the port's
buffer. The cell is not free of hazards on its select, so ``test_mode`` must
change only while clk_mc, pclk and scan_clk are low, as a tester does between
the modes.

clk_mc enters at the west edge, and its test clock mux is the root of two
trees. The register tree is built by the tree builder, and delay buffers at
its root bring its mean toward 295 ps after the tree. The current layout needs
none, because its tree came to 289.8 ps, and its routed mean insertion delay
is 298.9 ps (run 21). A spine along the middle of the core, with a far leg that forks into two taps at
0.85 of the core width, feeds the register files' clock gates on branches of
their own, so that every macro clock pin arrives early by the offset of its
group within 15 ps, as the Useful Skew Plan document gives. After routing, a
repair step upsizes or splits any clock driver whose pins' slew would exceed
the 60 ps limit at TT.

All flops use a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. Each reset pin is synchronized in its domain by two
flops, so each clock must run during its reset. The reset synchronizer's
output is held inactive while ``test_mode`` is 1, so the design is not reset
during shift.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - From
     - To
     - Crossing
   * - pclk
     - clk_mc
     - Apply request through a two-flop synchronizer. The staging register
       (granule and masks) is copied into a clk_mc register only in the
       cycle of the load pulse, while the synchronized request is high, and
       it does not change until the acknowledge has fallen again.
   * - clk_mc
     - pclk
     - Acknowledge and LOADED through two-flop synchronizers.
   * - pins
     - both
     - ``mc_rst_n`` and ``presetn`` through the reset synchronizers.

Each crossing path is bounded by one clk_mc period.

Timing budget
=============

The register-to-register budget at SS is set by the period, the setup
uncertainty and a 5% derate on cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - ps
   * - Period
     - 937
   * - Setup uncertainty
     - 28
   * - Left for the path
     - 909
   * - Path delay allowed with the 5% late derate (909 / 1.05)
     - 866
   * - Clock to output and setup of an LVT scan flop (about 73 + 24)
     - about 100
   * - Clock paths that part near the root, 5% of a 290 ps insertion on each
     - up to 29
   * - Left for logic and wire
     - about 740
   * - A 400 um wire across the block, buffered, at 0.7 ps/um
     - 280
   * - Left for logic on a path that crosses the block
     - about 460

This is why each path that crosses the block starts and ends at a flop with
at most a mux or an AND-OR level on it, and why arbitration is decided from
registered requests beside the resource.

Port budgets count from the mean clock arrival at the port registers, so a
register next to an AXI input pin has 937 - 420 - 28 = 489 ps for its input
path before derating, and a register next to a channel pin has 534 ps. A
port register whose clock arrives later than the mean gains that time on an
input and loses it on an output.

The macro read paths start at 218 ps clock to output, or 240 ps with the 10%
derate. The early read clocks of the skew plan give them 60 ps more.

IR-drop budget
==============

The static drop on each rail must stay within 3%, which is 21 mV at the
typical corner's 0.7 V where the drop is analyzed. The block is fed at its M7
supply pins.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Load
     - Power
     - Current at 0.7 V
   * - Reorder macros, 16 x 2.5 mW
     - 40 mW
     - 57 mA
   * - Queue macros, 8 x 1.5 mW
     - 12 mW
     - 17 mA
   * - Standard cells at the workload's activity
     - from ``make signoff``
     - from ``make signoff``

Three quarters of the macro current is drawn in the reorder row under the
north edge, so the M5 straps over those macros and the M6 and M7 straps
above that row carry most of it. The cells' power comes from the activity of
the bench's sustained workload on the routed netlist, and the drop is
computed at that power.
