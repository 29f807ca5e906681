=========================
hagfish-chr release 1.0
=========================

Status
======

Release 1.0 is not made, and the design is not signed off. The candidate is
commit 85b234b, whose whole sign-off run is run 13 (``runs/r13_signoff.rst``).
A release also needs ``signoff run --release`` on the same build, a whole run
of its own that fails while any row of ``signoff/pending`` is open. It has not
been run. Run 13 itself did not reach a verdict: it was killed for want of
memory after 3 hours 29 minutes, when a second run had been started beside
it, with drc, mutants, the timing audit and goals unfinished. A whole run of
this design needs more than 4.5 hours alone on the machine.

The release run is to be made on the build of run 13, left in place, or on
a new whole run of the release commit, and it will fail while the four
``tool:`` rows of ``signoff/pending`` (clocks, sdc, constrained and
exceptions) are open.

What the candidate contains
===========================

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
  re-extracted them from the DEF without the platform's resistances.

Figures
=======

All figures come from run 13 unless another run is named.

* Sign-off checks passed in run 13: lock, size, design, structure, placement,
  grid, crossings, LVS, coverage, bench, equivalence, electrical, parasitics,
  corners, slack (36 of 36), macros, the RTL check, power, IR drop,
  gate-level simulation and routing. Not finished: drc, mutants, the timing
  audit, goals and record. The mutation check run alone on commit 85b234b
  passed (28 of 30, 16 of 20), and on commit d4583c8, with the tracker
  turnover case, 28 of 30 and 17 of 20.
* Timing, from the sign-off slack check run alone on run 13's layout (36 of 36
  items): setup +48.1 ps and hold +8.3 ps at worst over the func and shift
  modes at SS, TT and FF, at 937 ps with the locked uncertainties and 5%
  derate; power 197.0 mW; wire 1.896 m.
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

* The release run, ``signoff run --release``: not made.
* A whole sign-off run to its verdict: not reached in run 12 (stopped by
  hand) or run 13 (killed for want of memory).
* drc: 79 of 141 windows ran in run 13 before the kill; the check passed on
  run 12's layout, built from the same netlist and floorplan with the gate
  copies, but run 13's tree, repair and routing were built anew and have not
  been checked in full.
* clocks, sdc, constrained and exceptions: the shared timing audit traces
  the 6,346 ports one at a time, at 7 to 31 a minute a mode in run 13, and
  has never finished on this design. The project's clock, slew and
  constraint checks pass in their place on the same layout.
* The register files have a typical-only timing view, so every figure
  through them is an estimate, derated by 10%.
