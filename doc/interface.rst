=====================
hagfish-chr interface
=====================

hagfish-chr has eight AXI4 slave ports on its north edge, eight channel links
on its south edge, and an APB port with the clocks, resets and scan pins on
its west edge. This document gives what you can observe at those pins and in
the registers, in enough detail to verify the block from it. All AXI and
channel signals are synchronous to ``clk_mc`` and the APB signals to ``pclk``.

Every output is driven from a flop and every input is captured in a flop
first. Clocks, resets, ``test_mode``, ``scan_en`` and ``scan_in`` are the
exceptions.

Ports
=====

AXI port signals
----------------

Each port N (0 to 7) has the prefix ``axiN_`` and 418 pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Channel
     - Inputs
     - Outputs
   * - AW
     - ``awvalid``, ``awid[5:0]``, ``awaddr[39:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``
     - ``awready``
   * - W
     - ``wvalid``, ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``
     - ``wready``
   * - B
     - ``bready``
     - ``bvalid``, ``bid[5:0]``, ``bresp[1:0]``
   * - AR
     - ``arvalid``, ``arid[5:0]``, ``araddr[39:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``
     - ``arready``
   * - R
     - ``rready``
     - ``rvalid``, ``rid[5:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``

Channel link signals
--------------------

Each channel N (0 to 7) has the prefix ``chN_`` and 360 pins.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Group
     - Block to controller
     - Controller to block
   * - Command
     - ``cmd_valid``, ``cmd_write``, ``cmd_addr[32:0]``, ``cmd_len[1:0]``,
       ``cmd_tag[9:0]``
     - ``cmd_credit``
   * - Write data
     - ``wvalid``, ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``,
       ``wtag[9:0]``
     - ``wcredit``
   * - Read return
     - ``rcredit``
     - ``rvalid``, ``rdata[127:0]``, ``rresp[1:0]``, ``rtag[9:0]``
   * - Write acknowledge
     -
     - ``bvalid``, ``bresp[1:0]``, ``btag[9:0]``

West edge signals
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Function
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - APB inputs
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - APB outputs
   * - ``clk_mc``
     - Clock of 937 ps
   * - ``pclk``
     - Clock of 10 ns or longer, asynchronous to clk_mc
   * - ``scan_clk``
     - Clock of 10 ns
   * - ``mc_rst_n``, ``presetn``
     - Resets of the clk_mc and pclk domains, active low
   * - ``test_mode``, ``scan_en``
     - Mode selects, both 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan chains, one chain per bit

AXI ports
=========

Supported bursts
----------------

A port accepts INCR bursts (AxBURST = 2'b01) of 16-byte beats
(AxSIZE = 3'b100) with 1 to 256 beats. Address bits [3:0] are ignored, so
every beat is 16-byte aligned. Beat n of a burst has the address
AxADDR + 16n, and a burst that crosses a 4 KB boundary is not checked. The
lock, cache, prot, qos, region and user signals are not ports. W beats may
arrive before their AW. wready is 1 while the four-beat W buffer has room,
whether or not the AW has arrived, and 0 while it is full. Write strobes are
carried to the channel with each beat.

Error responses
---------------

A burst with any other AxSIZE or AxBURST value does not reach a channel.

* Such an AR is answered with AxLEN + 1 R beats with RRESP = SLVERR (2'b10),
  RDATA = 0 and RLAST on the last beat. The beats leave in order with the
  port's other reads.
* Such an AW has its W beats accepted and dropped, and its B carries SLVERR.
  The B leaves in order with the port's other writes.

A channel's ``rresp`` is passed on with its beat as RRESP. A write that was
split over several pieces gets a single B after all its pieces have been
acknowledged, carrying the worst of the pieces' ``bresp`` values, so one
SLVERR makes the whole write SLVERR.

Response order
--------------

Each port returns read bursts in the order of their AR handshakes, whatever
their IDs and channels, and does not interleave the beats of two bursts. It
returns B responses in the order of the AW handshakes. Both orders are
stricter than AXI requires.

Outstanding requests
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Resource, per port
     - Size
     - When it is full
   * - Reorder buffer
     - 128 beats
     - A read piece waits at stamping until its slots are free.
   * - Read pieces
     - 32
     - The read lane waits. A read piece is freed when its last beat leaves
       the reorder buffer. Up to three beats wait after it in the R output
       stages, so up to 35 one-beat reads hold a piece or an R stage while
       rready is low. The AR skid register and the read lane's hash register
       take three more, so 38 AR handshakes can complete.
   * - Write table
     - 32 pieces
     - The write lane waits.
   * - Tracker entries
     - ``TRACKED_IDS`` + 2
     - A burst whose ID holds no entry waits for a free one, and its lane
       stalls.

``TRACKED_IDS`` is 16. A shared tracker entry holds both the reads and the
writes of its ID. Of the ``TRACKED_IDS`` + 2 entries, one can be taken only
by writes and one only by reads, and each of these counts its own direction
only. One ID may therefore hold one entry for each direction. Reads that
hold all shared entries cannot stop a write with a new ID, and the reverse
holds as well. A stalled lane
shows at the pins as arready or awready low once the skid register behind
it is full.

Channel selection
=================

Each burst is split into pieces at 64-byte boundaries, so a piece has one to
four beats. Each piece is sent to one channel, chosen from the address A of
its first beat. With G = 6 + GRANULE, channel bit k (k = 0, 1, 2) is

    A[G+k] XOR parity(A AND {MASKk, 8'b0} AND above(G+3))

where above(n) has bits n to 39 set. The channel-local address is A with bits
G+2 to G removed, which leaves 37 bits, shifted right by 4 into 16-byte
units. It appears as ``cmd_addr[32:0]``, and ``cmd_len`` is the piece's beat
count minus one.

With the reset configuration (GRANULE 0 and all masks 0) the channel is
A[8:6] and ``cmd_addr`` is {A[39:9], A[5:4]}. For example, a four-beat write
at 0x1230 becomes two pieces:

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 20 22

   * - Piece address
     - Beats
     - Channel, reset map
     - ``cmd_addr``
     - Channel, MASK0 = 0x10
   * - 0x1230
     - 1
     - 0
     - 0x27
     - 1
   * - 0x1240
     - 3
     - 1
     - 0x24
     - 0

MASK0 = 0x10 selects address bit 12, which is 1 here, so bit 0 of each
piece's channel is inverted. The local address does not depend on the masks.

Channel link
============

Commands
--------

The block sends at most one command a cycle on each channel, and only while
it holds a command credit. A command is a one-cycle ``cmd_valid`` pulse with
``cmd_write`` (1 for a write), the local address of its first beat, its
length and its tag. A command has no ready signal.

Write data
----------

The beats of a write piece appear on consecutive cycles with ``wvalid``, and
``wlast`` marks the last one. Each beat carries the piece's tag in
``wtag``, equal to the ``cmd_tag`` of its command. The block starts a piece
only while it holds a write credit. The last beat of a piece reaches the
pins no later than the piece's command, so the controller matches data to a
command by tag and always holds the data of a write command that it
receives.

Read return
-----------

The controller sends at most one read beat a cycle, and only while it holds
a read credit from the block. Beat n of a read command carries
``rtag`` = {port, (slot + n) mod 128}, where {port, slot} is the command's
tag, so the slot wraps within the port's seven bits. The beats of a command,
and of different commands, may return in any order.

Write acknowledge
-----------------

The controller sends one acknowledgement per write piece, with ``btag`` equal
to the piece's tag and its response in ``bresp``. It has no backpressure, and
the block takes acknowledgements from all channels in one cycle. The
controller frees the piece's write-buffer entry before it sends the
acknowledgement, because the block may reuse the tag from then on. The
piece's ``wcredit`` pulse comes in the cycle of its acknowledgement or
earlier.

Responses
---------

The controller answers with OKAY (2'b00) or SLVERR (2'b10) in ``rresp`` and
``bresp``.

Tags
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Kind
     - ``cmd_tag``
     - Tags of its data and responses
   * - Read
     - {port[2:0], slot[6:0]}, the reorder slot of the first beat
     - ``rtag`` of beat n is {port, (slot + n) mod 128}
   * - Write
     - {port[2:0], 2'b00, entry[4:0]}, the write-table entry
     - ``wtag`` and ``btag`` equal ``cmd_tag``

A tag is unique among the outstanding commands of its kind, on all channels
together. A read tag and a write tag can be equal, and ``cmd_write`` tells
them apart. A read slot is reused after its beat has left the reorder buffer
and a write entry after its acknowledgement.

Credits
-------

A credit is a one-cycle pulse, and n credits are n pulses on n cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 16 24

   * - Pin
     - Direction
     - One credit stands for
     - Initial credits
     - Returned
   * - ``cmd_credit``
     - to the block
     - one entry of the controller's command queue
     - the queue depth, at most 255
     - when the controller takes a command out of its queue
   * - ``wcredit``
     - to the block
     - one write-buffer entry, holding a whole piece of up to 4 beats
     - the number of entries, at most 255
     - once, when the entry is freed
   * - ``rcredit``
     - from the block
     - one read beat that the controller may send
     - 4
     - by the block, so that the controller never holds more than 4

Ordering at the controller
--------------------------

The controller must perform commands to overlapping addresses in the order
they arrive. Two commands overlap when their ranges, from ``cmd_addr`` to
``cmd_addr`` + ``cmd_len``, share a 16-byte unit. It may reorder all other
commands.

Start after reset
-----------------

The credit counters on both sides hold zero during reset and ignore pulses.
The block and the controllers each leave reset within 3 cycles of the rising
edge of ``mc_rst_n``. Each side then sends its initial credits, one pulse a
cycle, starting no earlier than 8 cycles after that edge, so a release skew
of a few cycles loses no credit. The block starts its four ``rcredit`` pulses
8 cycles after its internal reset ends.

Latency and throughput
======================

The latency bounds hold when the path's resources are free: the channel's
ingress queue is empty, the needed credit is held, no other port competes
for the same channel, and for read data the master holds rready high. A
request bound also needs the port to have room for the request and no
earlier request of the same lane of that port still waiting for its channel.
The read-data bound applies to a beat that is its port's oldest outstanding
beat when the channel returns it. Commands of the other lane for the same
channel that go ahead can add up to 3 cycles to a request bound.

When both lanes of a port have commands for one channel, they take turns for
it however long other ports keep the channel. With the channel's ingress
queue empty, at most five reads of the port reach the channel after the
handshake that completes a write's piece (or after the port's previous write
command, if that is later) and before that piece's command. While the port holds back an AR, no two of its
writes reach the channel in a row.

.. list-table::
   :header-rows: 1
   :widths: 18 36 28 18

   * - Path
     - From
     - To
     - Bound
   * - Read request
     - AR handshake
     - ``cmd_valid`` of the piece's command
     - 8 cycles
   * - Write request
     - the handshake that completes the piece, its last W beat or its AW if
       that is later
     - ``cmd_valid`` of the piece's command
     - 8 cycles
   * - Read data
     - ``rvalid`` of the port's oldest outstanding beat
     - ``rvalid`` at the AXI port with that beat
     - 8 cycles

The read-data bound also holds when the beat finds older beats of other
ports in its channel's return buffer. It then takes 5 cycles, or up to 8
while the channel's pass limit holds the new-head priority off. A beat of
another port that waits at its port's head in that buffer is passed by at
most four such beats before it is sent. The controller sends one read beat
for each credit and never holds more than four. A returned credit says
nothing about how full the block's buffer is.

With evenly hashed addresses, half reads and half writes, four-beat bursts,
every master always ready and the bench's controller model on every channel,
the block is to sustain 7.0 beats a cycle over its eight channel links,
counting read and write beats together. That controller has 16 command-queue
entries and 8 write-buffer entries, performs commands in arrival order, and
returns the first beat of a read in the cycle after the command. The
bench's ``workload`` run measures this figure over a steady window, and the
measured value is in the Verification document under Bench results.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports access one address
     - The order between the ports is free. The order within each port is kept as
       in the rows below.
   * - One ID with bursts on several channels
     - R bursts return in AR order and B responses in AW order, whatever
       channels the pieces went to.
   * - Two writes to one address from one port
     - The memory holds the later write. The pieces reach the channel in AW
       order, whatever their IDs, and the controller performs overlapping
       commands in arrival order.
   * - A read and a write to one address from one port
     - Reads and writes use separate lanes, so their commands can reach the
       channel in either order, and the controller performs them in arrival
       order. A read whose AR handshake follows the write's B returns the
       written data. A read issued earlier may return the old or the new
       data.
   * - Several ports send to one channel
     - The channel takes one command a cycle, round-robin among the ports
       with a command ready. The order from one port to one channel is
       kept within each lane. A write command is ready only after its data have gone out
       against a write credit, so with few write-buffer entries writes get a
       small share of a channel whose queue is full of reads.
   * - Several channels return beats to one port
     - A beat for the port's reorder head wins, and the others are taken
       round-robin.
   * - An apply during traffic
     - The ports keep accepting. Each hash lane takes the new configuration
       at its next burst boundary, so every burst is mapped wholly under one
       configuration, the one in force in its lane when the lane took it.
   * - A new ID when no tracker entry is free
     - The lane stalls until an entry frees. Reads cannot take the
       write-only entry, nor writes the read-only one.

APB registers
=============

The APB port has no wait states. ``apb_pready`` is 1 in the access phase, and
it is 0 while the pclk domain is in reset, so an access waits until reset
ends. Addresses are byte addresses, and all registers are 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - W
     - 0
     - Bit 0 APPLY. Writing 1 starts an apply.
   * - 0x004
     - STATUS
     - R
     - 0
     - Bit 0 BUSY, 1 while the apply request or the synchronized
       acknowledge is high. Bit 1 LOADED, 1 once an apply has loaded since
       the last clk_mc reset. LOADED is not changed by a pclk reset.
   * - 0x008
     - GRANULE
     - RW
     - 0
     - Bits [2:0], interleave granule of 64 B shifted left by the value,
       from 0 (64 B) to 6 (4 KB). Bits [31:3] are ignored and read 0.
   * - 0x00C
     - MASK0
     - RW
     - 0
     - Mask of address bits [39:8] for channel bit 0.
   * - 0x010
     - MASK1
     - RW
     - 0
     - Mask of address bits [39:8] for channel bit 1.
   * - 0x014
     - MASK2
     - RW
     - 0
     - Mask of address bits [39:8] for channel bit 2.

An access gets PSLVERR and changes nothing in these cases:

* a write of 1 to CTRL.APPLY while STATUS.BUSY is 1,
* a write to GRANULE whose bits [2:0] are 7,
* any access to another offset, including an offset that is not a multiple
  of 4, which also reads 0.

A read of CTRL returns 0, and a write to STATUS has no effect. Writes to
GRANULE and MASK0 to MASK2 change only the APB registers. The active
configuration changes only when an apply loads it.

Apply handshake
===============

To change the channel map, you write GRANULE and MASK0 to MASK2 and then
write 1 to CTRL.APPLY. The block then goes through these steps:

#. The APB side copies GRANULE and MASK0 to MASK2 into a staging register and
   raises the apply request. BUSY reads 1.
#. On the synchronized request, the clk_mc side copies the staging values
   into its own register and pulses the load to every port.
#. Each of a port's two hash lanes keeps its own copy of the active map and
   loads it at its next burst boundary. A lane between bursts loads at once.
   A burst is hashed wholly with the map that it was taken under.
#. Once every lane of every port has loaded, and if the request is still
   high, LOADED is set and the acknowledge rises.
#. The APB side drops the request when it sees the acknowledge, and the
   acknowledge falls after the request. BUSY reads 0 once both are low.

The AXI ports keep accepting AW and AR throughout, so an apply does not wait
for the masters to take R or B. A lane that is in the middle of a long burst
delays the acknowledge until that burst has been hashed. A new apply is
loaded only after every lane has taken the previous one.

If ``presetn`` cuts the request after the load pulse, the ports still move
to the new map, but no acknowledge is given and LOADED does not change. You
must then treat the map as possibly new and apply again. A request that
falls before the load pulse leaves the old map in force.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum length
     - Effect
   * - ``mc_rst_n``
     - 16 clk_mc cycles and 4 pclk cycles, with both clocks running
     - Drops every transaction, and bursts accepted before the reset get
       no response. Returns the active configuration to the
       reset configuration and clears LOADED. Clears the credit counters.
       The APB registers keep their values.
   * - ``presetn``
     - 4 pclk cycles, with pclk running
     - Resets the APB registers and the apply request. The active
       configuration, the staging register, LOADED and all AXI and channel
       traffic are untouched.
   * - Both
     - Both minimums
     - The effects of both rows above.

Each reset is synchronized in its clock domain. Counting edges of the
domain's own clock from the first edge that samples the pin's new level, the
outputs take their reset values after the third edge once the pin falls.
After the pin rises, the readies return to 1, and an APB access that waited
completes, after the third edge.

After a reset every handshake, credit and last output is known: valids and
credits are 0 and the readies are as stated below. Data fields, responses
(``bresp``, ``rresp``) and ``cmd_write`` qualify a transfer and can be
unknown until their valid first rises, so read them only with their valid.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Pins
     - During the clk_mc reset
     - During the pclk reset
   * - ``awready``, ``wready``, ``arready``
     - 0, so no transfer is accepted
     - unaffected
   * - ``bvalid``, ``rvalid``
     - 0
     - unaffected
   * - ``cmd_valid``, ``wvalid``, ``rcredit``
     - 0
     - unaffected
   * - ``cmd_credit``, ``wcredit``, channel ``rvalid`` and ``bvalid``
     - ignored
     - unaffected
   * - ``apb_pready``
     - unaffected
     - 0, so no access completes
   * - Other outputs
     - known values, without meaning while their valid is 0
     - known values

After a clk_mc reset alone, the APB registers can differ from the active
configuration, which is the reset one. LOADED reads 0 until the next apply,
so software can tell that it must apply again. An apply whose request is
still high when the clk_mc domain leaves reset is carried out then, and
LOADED reads 1 once BUSY falls. An apply started after both domains have
left reset always loads.

After a pclk reset alone, the APB registers read their reset values while the
ports keep the active configuration. LOADED is not changed by a pclk reset.
A reset that cuts an apply short is described under Apply handshake.

A master may hold a valid high through a reset. The transfer completes on the
first cycle after the reset in which the ready is high.

Scan
====

In the shift mode, ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks
both domains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and one of
the 16 chains holds only the pclk registers. The reset synchronizers are
held inactive while ``test_mode`` is 1. In the RTL, ``scan_out`` is 0 and the
chains are stitched in the layout.
