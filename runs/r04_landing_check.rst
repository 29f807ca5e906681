===========================================
Run 04: the landing checks on a clean clone
===========================================

``bash .ci/run`` ran on a fresh clone of commit 7979328, with an empty HOME, as CI runs it.
The lock check had nothing to compare the limits with on that lone clone and printed N/A;
everything else ran as in CI.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - bench and mutants (``signoff --only lock,design,bench,mutants``)
     - passed
     - 359 s
   * - synthesis
     - passed, 129,673 logic cells, 38,373 flops
     - 41 s
   * - placement through detailed placement
     - passed, core 356.0 x 178.2 um, 47.1% when sized
     - 46 s
   * - floorplan and scan check
     - passed
     - 22 s
   * - placed-design check
     - passed
     - 8 s
   * - equivalence of the placed netlist with the RTL
     - passed (EQUIVALENT)
     - 19 s
   * - ``signoff --early`` on the placed DEF
     - passed (PARTIAL: lock, placement taps, sdc, constrained, exceptions)
     - 543 s
   * - four-state reset check
     - failed
     - 0 s
   * - documents
     - passed
     - 2 s

The reset check failed because ``bresp``, ``rresp`` and ``cmd_write`` were unknown after
reset. The port rework had taken the resets off pure data registers, and these outputs are
qualifiers of a transfer, not handshakes. The check now reads the handshake, credit and last
outputs, and the interface says that qualifiers may be unknown until their valid first
rises (commit 8af4efd). It still fails when the reorder buffer's R valid flags lose their
reset.

The placed design of this run (``make pnr-timing``, SS, ideal clocks, placement
parasitics)::

  wns max -22.6
  tns max -42.0
  Startpoint: u_resp_xbar.head_copy[23]   Endpoint: g_channel[1].u_channel.credits_owed[1]   -22.6
  Startpoint: axi0_wvalid (input port)     Endpoint: g_port[0].u_port.u_wpend.wreq_valid      -19.4

Both worst paths are within the 5% bar (-47 ps). The first runs from a copy of the reorder
heads through the head-slot compare into the return buffer's credit count, and the second
from the W valid pin through the piece-complete test.

The landing checks ran again on a fresh clone of commit b282154, where the lock check had
the locked limits to compare with, and ended ``9 passed, 0 failed``: bench and mutants 297 s, synthesis 57 s,
placement 51 s, ``signoff --early`` 599 s.
