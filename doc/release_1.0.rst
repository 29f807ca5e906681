=========================
hagfish-chr release 1.0
=========================

Status
======

Release 1.0 is commit 74cca87, and it is not signed off. Its release run is
run 14 (``runs/r14_release.rst``):
``make signoff SIGNOFF_ARGS=--release`` from a clean clone, started at the
beginning of a session with nothing else on the machine, so that the whole
sign-off run and the release bars are one run. Its verdict:

.. code-block:: text

   SIGNOFF FAIL hagfish_chr (not signed off): 25 passed; failed: clocks, sdc,
   constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

The four failed checks are the four ``tool:`` rows of ``signoff/pending``,
which a release does not let stand. They share a timing audit that traces
each of the 6,346 ports on its own, twice in each mode; at the 21 to 37 ports
a minute of run 14 it needs 7 to 8 hours a mode, and the command stopped it
at its 180-minute time-out. The project's clock, slew and constraint checks
pass in their place. Without the release bars the same results give
SIGNOFF OPEN: run 15 (``runs/r15_signoff.rst``), the whole run of commit
63d9576, whose commits after 74cca87 change only the documents and the run
records, judged the same layout byte for byte and printed SIGNOFF OPEN with
these four checks as its only open ones.

The release bars and ``--record`` cannot share a run, so run 14 wrote no
``runs/signoff.csv``; its record check passed (22 of 22) against the record of
run 13's layout (commit 00f1ebf), which is run 14's byte for byte. Run 15
wrote the record again from the same layout, and it came out unchanged.

What the release contains
=========================

* The RTL of ``hagfish_chr`` (``rtl/``): eight AXI4 ports of 128-bit data,
  eight credit-based channel links, channel hashing with an APB-programmed
  map, per-port reorder buffers and per-channel queues in 24 register-file
  macros, and the six-beat return buffer of run 09.
* The bench, the formal proof of the channel unit (``make formal``), the
  Murphi protocol models and the mutation run.
* The constraints of the functional and shift modes (``constraints/``), the
  layout flow and its hooks (``flow/``) and the project's checks
  (``scripts/``).
* The layout flow's result, built by ``make pnr-final`` from committed files:
  the routed DEF, GDS and netlist. It is generated and never committed.
* The hand-off views (``make handoff``, described in ``doc/integration.rst``):
  merged GDS, abstract LEF, SS and FF timing models with their check, the
  netlist, SPEF, both modes' constraints and the port register latency. They
  are generated and never committed. The views of record were built by
  ``make handoff`` of commit c90503b from run 13's layout, which takes the FF
  parasitics from the flow's extraction; the views that run 13 built itself
  re-extracted them from the DEF without the platform's resistances. Run 14
  built views byte for byte equal to them from its own layout.

Figures
=======

All figures come from run 14 unless another run is named; its layout and
hand-off views are byte for byte those of run 13.

* Sign-off checks passed in run 14: lock, design, size, structure,
  placement, grid, coverage, crossings, bench, the RTL check, equivalence,
  LVS, parasitics, electrical, slack (36 of 36), corners, macros, power, IR
  drop, gate-level simulation, routing, drc (141 windows) and mutants (28 of
  30, 17 of 20), goals and record. Failed: clocks, sdc, constrained and
  exceptions, on the audit's time-out.
* Timing, from the slack check's reports: setup +48.1 ps (func, SS) and hold
  +8.3 ps (FF) at worst over the func and shift modes at SS, TT and FF, at
  937 ps with the locked uncertainties and 5% derate. Power 197.0 mW and wire
  1.896 m come from run 13's record of the same layout.
* 133,855 logic cells, 21,783 um2 of cells by synthesis; die 360.288 x
  183.060 um (65,954 um2); 55.0% of the core used after routing; SLVT 4.8%
  of cells; hold-fix cells 17,683, 4.7% of cell area.
* Throughput 7.23 beats a cycle in the workload run (goal 7.0); request
  latency 5 cycles for reads and 8 for writes; the oldest read beat leaves in
  5 cycles, 6 while the pass limit holds, with 8 proved by ``make formal``.
* Clock at SS: register mean 298.3 ps, latest sink 315.7 ps (limit 350),
  port registers 262.7 to 315.7 ps (window 250 to 330), every skew-plan group
  within 15 ps of its offset; longest clock-pin slew at TT 52.9 ps (limit 60).
* Hand-off: both timing models within 0.6 ps of the routed design on the
  sampled ports; port register latency per interface in
  ``doc/integration.rst``.

Open items
==========

* The release verdict: FAIL in run 14, on the four rows below.
* clocks, sdc, constrained and exceptions: the shared timing audit traces the
  6,346 ports one at a time, in two passes a mode, at 21 to 37 ports a minute
  in run 14, and has never finished on this design: it was stopped at its
  180-minute time-out with 5,527 and 4,851 ports of its first pass traced;
  in run 15, at 38.7 and 34.5 ports a minute, with 6,217 and 5,619.
  The project's clock,
  slew and constraint checks pass in their place on the same layout.
* The register files have a typical-only timing view, so every figure
  through them is an estimate, derated by 10%.
