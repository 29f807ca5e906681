===========
hagfish-chr
===========

hagfish-chr routes the AXI4 traffic of eight network-on-chip ports to eight
LPDDR5X channel controllers in ASAP7 at 1.067 GHz. It hashes each request to
a channel, queues it per channel, and returns the data to each port in AXI
order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <specification.html>`_
     - Design, units and pipeline, memories, floorplan, clocking, and the
       derived sizes and budgets
   * - `Interface <interface.html>`_
     - Pins, AXI subset, channel link, channel map, registers, apply
       handshake and resets
   * - `Useful skew plan <skew_plan.html>`_
     - Clock groups, offsets and hold exposure
   * - `Integration <integration.html>`_
     - Hand-off views, port timing, clock latency, resets and pins
   * - `Verification <verification.html>`_
     - Reference model, bench runs, protocol models and sign-off checks
   * - `Protocol models <protocol_models.html>`_
     - Murphi models of the link and the port pipeline
   * - `Design review <design_review.html>`_
     - Review findings, fixes and the runs that cover them
   * - `Release 1.0 <release_1.0.html>`_
     - What release 1.0 holds, its figures and its open items
