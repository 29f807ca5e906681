===================================
Run 06: clock tree, routing and GDS
===================================

The placed database of run 02 (commit 530213d's RTL) was taken through the clock tree, global
and detailed routing, fill and the GDS with the tree settings now in ``flow/``. Three runs
decided the settings. Sign-off ran with ``--only slack,electrical,clocks`` on each; the whole
sign-off was not run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS / TNS at SS (flow)
     - Worst hold (flow)
     - Global-route overflow
     - Router violations
     - Hold buffers, share of cell area
   * - R1: planned tree, hold margin 2 ps
     - final
     - +31.0 / 0 ps
     - +1.3 ps
     - 1,143
     - 0
     - 34,388, 10.1%
   * - R2: pclk tree delayed to the clk_mc mean, margin 1 ps
     - final
     - +11.4 / 0 ps
     - +0.3 ps
     - 1,299
     - 0
     - 33,352, 9.9%
   * - R3: delay cells on scan_in, port buffers kept
     - final
     - +15.3 / 0 ps
     - +2.1 ps
     - 1,274
     - 0
     - 33,679, 9.9%

Clock insertion fell from a mean of 471 ps with stock settings to 345 ps once the clock
wires moved to M5 to M7, the clock gates became LVT and the buffers that the tree builder put
ahead of the test muxes were removed; the final tree gives 341 ps (330 to 361).

Sign-off on R3
==============

Functional mode meets setup and hold at SS, TT and FF: clk_mc setup slack +24.8 ps at SS and
hold slack +2.2 ps at FF. It fails on:

- hold in shift mode, -63 ps at SS (4 endpoints), -52 ps at TT (62), -46 ps at FF (112),
  on paths from ``mc_rst_n``, ``presetn`` and the APB staging register into ``u_cfg``. The
  flow repairs only the functional mode, where these hold checks are dropped;
- slew on 104 pins at SS, for example ``rebuffer1911/A`` at 0.425 ns against 0.32 ns, on nets
  that setup repair rebuffered;
- port buffers: 415 ports reach logic without a buffer;
- the clocks check did not finish within 25 minutes in any of the three runs.

R1 had shown 113 shift-mode hold misses of up to -179 ps between the APB and clk_mc domains
and 35 on ``scan_out``, from the 165 ps between the two trees; R2's pclk delay closed them,
and R3's delay cells on ``scan_in`` closed the -82 ps left on those inputs.

Clock and cell checks on R3
===========================

``scripts/check_clock.tcl`` (routed parasitics, SS) fails:

.. list-table::
   :header-rows: 1

   * - Item
     - Realized
     - Limit
   * - Mean of the registers
     - 339.1 ps
     - near 290 ps
   * - Latest sink
     - 399.4 ps (a reorder write clock)
     - at most 350 ps
   * - Port registers
     - 323.8 to 365.7 ps, 12,274 of 12,747 outside
     - 250 to 330 ps
   * - Reorder read clocks
     - +17.0 ps
     - -60 ps within 15
   * - Reorder write clocks
     - +24.0 ps
     - -40 ps within 15
   * - Queue read clocks
     - -33.3 ps
     - -60 ps within 15
   * - Queue write clocks
     - -28.1 ps
     - -40 ps within 15 (met)
   * - Head loop
     - -0.7 ps
     - 0 within 15 (met)

``scripts/check_cells.tcl`` passes: hold-fix cells 9.9% of cell area, SLVT 2.2% of cells,
utilization 54.1%. It failed as it should on a copy of the final DEF with every RVT cell
renamed to SLVT (``FAIL SLVT cells 129153, 71.2%``).

Diagnosis and next steps
========================

Each reorder clock gate (an ICGx5 driving two 25 fF macro clock pins) adds 90 to 130 ps, and
the taps early enough lie more than 45 um away, so the reorder macros arrive late rather
than early. With LVT tree buffers the register mean stays near 340 ps. The next pass needs
the macro gates fed from a dedicated early branch off the trunk, a hold-only repair under the
shift constraints, slew repair after routing, and the port buffers kept through repair.
Global routing still overflowed (about 1,270, by the south pins) although detailed routing
finished clean; the next pass must reach a clean global route first.
