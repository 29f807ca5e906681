Protocol models
===============

The ordering and credit rules of hagfish-chr are checked by two Murphi models before the RTL of
the port and fabric units is trusted. ``murphi/link.m`` holds the messages between the ports, the
crossbars and the channel controllers. ``murphi/port.m`` holds one port's pipeline cycle by cycle.
Both are explicit-state models for Rumur, at the smallest size at which requests collide, and
each transaction budget is finite, so every run explores the whole state space.

You run both with ``murphi/run.sh`` (``make model`` calls it, outside CI). It needs the Debian
package ``rumur`` and a C compiler, compiles each verifier with ``cc -O2 -mcx16``, runs it with 8
threads (set ``MODEL_THREADS`` to change that) and a limit of 300 s, and reports each run as it
goes. It exits non-zero if a tool is missing, a verifier cannot be built, a run times out, a check
fails in a model that must pass, or a rejected rule or seeded fault no longer gives its
counterexample. Build products go to ``/var/cache/hagfish-build/murphi`` (set ``MODEL_BUILD`` to
move them), with each run's full trace in ``NAME.log``.

Link model
----------

Each port issues bursts from a nondeterministic master, hashes them into pieces and stamps them.
The read lane offers its pieces through a command register of its own (``rcmd``), and released
writes go through a second one (``wcmd``). Every (port, channel) pair has one crossbar register,
which loads from either lane. A lane can load when the crossbar register of its own channel is
empty, and when both lanes of a port hold a command for the same channel they take turns, with the
turn flipped on each such load. Each channel sends one crossbar register round-robin to its
controller against a command credit. A write piece asks for a grant only at the head of the
pending FIFO, is granted against a write credit, and its data reaches the controller's write
buffer before its command can be released. The controller performs its commands in arrival order,
returns a write credit and a command credit when it takes a command, acknowledges each write
piece, and returns read beat n with slot (stamp + n) mod the slot count against a read credit.
Beats reach the reorder buffer through the response crossbar, where a beat for the head slot wins.
R leaves in stamp order and B in AW order.

Port 0 holds rready low while it has a write open (presented or accepted, B not yet taken), which
is the master of the second review. Port 1 holds bready low while it has a read open. Each
channel holds one address, so every pair of commands on a channel overlaps and must be performed
in arrival order, while acknowledgements and beats from the two channels interleave freely.

The model reports an error for:

* a read beat for a slot that is not waiting, an acknowledgement for a write-table entry that is
  not waiting, or a write command whose data is not in the controller's write buffer,
* a command, write-buffer or return-buffer overrun, or a credit returned twice,
* two outstanding commands of one kind with the same tag,
* an R beat that is not the next beat of the oldest read with its ID, a wrong RLAST, or a B that
  is not for the oldest open write of its port,
* a read that returns data older than a write to its address whose B was taken before the read's
  AR handshake, and two writes of one port to one address performed out of AW order,
* a reachable state other than the final one in which no rule can fire (deadlock).

Every rule moves a transaction forward and the budgets are finite, so the state graph has no
cycle. A state without an enabled rule is therefore the only way to miss completion, and Rumur's
``stuck`` deadlock check covers it. Rumur's liveness check gives the same answer but did not finish
in five minutes at this size.

Port model
----------

One clock rule advances every unit of the port by one cycle from the registered state. The master
chooses rready, bready and wvalid each cycle and presents bursts whose valid stays up until the
handshake. W beats can arrive before their AW. The fabric (crossbar registers, read beats, write
acknowledgements with OKAY or SLVERR, and the write grant) acts between clock edges. The pipeline
holds the AW and AR skids, a read lane and a write lane that split bursts one piece a cycle, the
tracker, the stamp stage, the read and write command registers with the turn between them, the
reorder buffer with its piece FIFO, the head loop into the R output register (which never looks at
rready), the write table with its worst response, the pending FIFO with its grant and beat stream,
and the W buffer. A write command is offered only after its last beat has left on wbeat.

There are two start states, one for each kind of master above. Software asks for one apply at a
nondeterministic time, and the second map swaps the two channels. The model reports the same
classes of error as the link model, and also a write beat that does not belong to the granted
piece and a burst whose pieces were hashed under two maps. The clock rule can always fire, so the
run uses Rumur's ``stuttering`` deadlock check, in which a state whose every transition leads back
to itself is a deadlock.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - ``link_fabric``
     - ``link_tracker``
     - ``port``
   * - Ports, channels
     - 8, 8
     - 2, 2
     - 1 active, 2
     - 1, 2
   * - AXI IDs
     - 64
     - 2
     - 2
     - 2
   * - Bursts per run
     - unbounded
     - 2 on port 0, 1 on port 1
     - 3
     - 3
   * - Burst shapes (beats per piece)
     - 1 to 256 beats
     - 1, 2, 2+1
     - 1, 2, 2+1
     - 1, 2+1
   * - Tracker entries (shared, write-only, read-only)
     - 16, 1, 1
     - 1, 1, 1
     - 0, 1, 1
     - 1, 1, 1
   * - Reorder slots, piece FIFO, R output register
     - 128, 32, 2 or 3
     - 4, 2, none
     - 4, 2, none
     - 4, 2, 2
   * - Write table, pending FIFO, W buffer
     - 32, 4, 4 beats
     - 2, 2, none
     - 2, 2, none
     - 2, 2, 2 beats
   * - AW and AR skids
     - 2
     - none
     - none
     - 2
   * - Command credits, write credits, read credits
     - controller's
     - 1, 1, 2
     - 1, 1, 2
     - fabric free

The tracker configuration has no shared entry because a hang through the reserved entries needs
more IDs in flight than entries. With the two reserved entries alone, two IDs and three bursts
are enough.

What the models leave out
-------------------------

* Unsupported AxSIZE and AxBURST (the SLVERR paths) and 4 KB crossings. Error responses from a
  channel are in the port model only.
* The ingress queue and its bypass. They change when a command reaches the controller, never the
  order, so the link model feeds the controller's queue from the crossbar register.
* Latency. The link model has no clock, and the port model's fabric answers at any time, so the
  8-cycle bounds are left to the testbench.
* Resets and the start of credits after reset.
* The return buffer of run 09. The link model keeps the rule of the RTL freeze, with as many
  read credits as entries and a credit returned when an entry frees. It does not model six
  entries with four credits returned early. That rule is proved on the channel unit instead
  (Verification document, Return buffer proof).
* The spare of each command register. A lane stamps a read piece or releases a write only when
  its command register is empty or hands its command over in that cycle, so each lane has one
  command fewer in flight than in the RTL.
* The hash function itself. A map is a channel per address, and the second map swaps them.
* The link model has no W timing (a piece's data is present when it is granted). The port model
  lets several read beats or acknowledgements land in one cycle, which is more than the crossbar
  allows.

Results
-------

Measured with ``murphi/run.sh`` at 4 threads (``MODEL_THREADS=4``) over two runs, on a machine
shared with other jobs. The three runs that must pass hold every check. The four runs of rejected
rules and the seeded fault each give the counterexample named, and the number of states searched
before it is found varies with thread timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - States
     - Time (s)
     - Result
   * - ``link_fabric``
     - decided rules
     - 25,693,034
     - 121 to 122
     - no error
   * - ``link_tracker``
     - decided rules
     - 1,897,033
     - 7
     - no error
   * - ``port``
     - decided rules
     - 49,346,198
     - 251 to 265
     - no error
   * - ``cex_no_reserved_entries``
     - tracker without reserved entries
     - 0.15 M to 0.56 M
     - under 1 to 2
     - deadlock (case 1)
   * - ``cex_tracker_join_any``
     - a burst may join an entry of the other direction
     - 0.19 M to 0.43 M
     - under 1 to 2
     - deadlock (case 2)
   * - ``cex_apply_drain``
     - apply holds the port until it drains
     - 2.0 M to 2.1 M
     - 7
     - deadlock (cases 3 and 4)
   * - ``cex_apply_without_copy``
     - apply loads at once, lanes without their own copy
     - 3 k to 14 k
     - under 1
     - burst hashed under two maps (case 5)
   * - ``cex_lanes_without_turn``
     - seeded fault, both lanes load one crossbar register in a cycle
     - 0.1 M to 2.9 M
     - under 1 to 10
     - deadlock (read lost)

The port model takes over four minutes at 4 threads, far more than the one minute aimed at,
because three bursts are the fewest that fill the tracker's read-capable entries and still leave
a write. It stays under the five-minute limit, but with little margin at that thread count.

Findings and decisions
----------------------

The reserved tracker entries are needed, and they must count one direction only.
  Without them, a port whose reads hold every entry and whose master holds rready low until its
  write completes hangs (case 1). With them, the hang returns when a read may join the
  write-only entry because its ID is already there (case 2). The rule is therefore that the
  write-only entry counts writes only and the read-only entry counts reads only. A burst joins an
  entry that holds its ID only if that entry may take its direction, and otherwise it takes a
  free entry of its own direction, so one ID can hold two entries. No order depends on this,
  because the reorder buffer returns every read in stamp order and the write table returns every
  B in AW order.

The apply must not wait for the port to drain.
  Holding awready and arready low until the AW and AR registers, the hash lanes, the pending FIFO
  and the tracker are empty deadlocks with a master that holds rready low until a write completes
  (case 3), and with one that holds bready low until a read completes (case 4). A smaller drain
  does not help, because a read burst waits in its hash lane for reorder slots, which free only
  as R leaves. The models therefore check this rule: each hash lane copies the port's active map
  when it takes a burst from its skid and hashes every piece of that burst with the copy, and
  ``cfg_load`` is pulsed as soon as the synchronized request is seen, with no hold and no wait for
  ``port_idle``. Without the lane's copy, a load in the middle of a burst splits it over two maps
  (case 5). The design follows this rule. The ports keep accepting during an apply, each lane
  loads its own copy of the map at its next burst boundary, and the acknowledge rises once every
  lane has loaded. The copies cost two maps per port (about 200 flops).

A write acknowledgement means the write is ordered.
  The data check relies on the controller sending bvalid only when every later command to an
  overlapping address will see the write's data. With that, a read returns data at least as new
  as every write to its address whose B was taken before the read's AR handshake, and the writes
  of one port to one address land in AW order. A read and a write of one port to one address that
  are in flight together have no order, because the read can pass a write that waits for its W
  data.

The two lanes of a port must take turns at a shared crossbar register.
  The lanes have a command register each, so a command that its channel cannot take holds back
  only the later commands of its own lane. When both registers hold a command for one channel,
  the crossbar register can take only one of them in a cycle. In ``cex_lanes_without_turn`` both
  load in the same cycle, the write overwrites the read, and the read's reorder slots wait
  forever. This run checks that the models notice a lost command, so it has no bench case.

  A lane whose readiness also waits for the other lane's crossbar register is not an error in
  the models. That register always drains, so the wait only delays the lane, and such a variant
  of the port model finished without error (49,120,834 states, 247 s).

The credit and tag rules hold as written.
  No run overran a command queue, write buffer or return buffer, no tag was used twice for one
  kind, no read beat arrived for a slot that did not expect it, and no write command reached a
  controller ahead of its data.

Test cases
----------

Each counterexample of a rejected rule is a bench case. Unless a case says otherwise, it runs on
port 0 with the default map and one-beat INCR bursts of 16 bytes, and it passes when every
response arrives with the expected data and order within 500 cycles of the last request.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - 1, reads hold the tracker
     - Hold rready low from the start. Issue AR on IDs 0 to 15 and wait until all are accepted.
       Issue AR on ID 16, then AW on ID 17 with its W beat. Keep rready low until the B of ID 17.
     - The B of ID 17 arrives while rready is low. R then returns IDs 0 to 16 in AR order.
   * - 2, a read joins the write-only entry
     - Hold rready low from the start. Issue AR on IDs 0 to 15 and wait until all are accepted.
       Issue AW on ID 16 with its W beat, and 4 cycles after its handshake issue AR on ID 16.
       After the B of ID 16, issue AW on ID 17 with its W beat. Keep rready low until the B of
       ID 17.
     - The B of ID 17 arrives while rready is low. R then returns IDs 0 to 16 in AR order.
   * - 3, apply with rready held
     - Issue AR on ID 0 and keep rready low. Write CTRL.APPLY with any map. Once STATUS reads
       BUSY, issue AW on ID 1 with its W beat and keep rready low until its B.
     - The AW is accepted and its B arrives. R then returns, BUSY falls and LOADED reads 1.
   * - 4, apply with bready held
     - Issue AW on ID 0 with its W beat and keep bready low. Write CTRL.APPLY. Once STATUS reads
       BUSY, issue AR on ID 1 and keep bready low until its last R beat.
     - The AR is accepted and its R arrives. B then returns, BUSY falls and LOADED reads 1.
   * - 5, apply inside a burst
     - Issue an AW of 8 beats over two 64-byte pieces and an AR of 8 beats at the same address,
       and write CTRL.APPLY with a map that moves the address to another channel so that the load
       falls between the two pieces of each burst. Repeat with the load in each cycle of the
       bursts.
     - Both pieces of each burst go to the channels of one map, the map in force when the burst
       entered its hash lane.
