====
Runs
====

Each row is a run that decided something; its record is the file named in the first column.
Times are in ps at SS with placement parasitics unless the stage says otherwise. Hold is the
number of hold buffers that repair inserted, or the worst hold slack once a run has reached
sign-off timing.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``r01_first_netlist.rst``
     - 5eb5d00
     - global route, stock tree
     - -38.4
     - -262.5
     - 27,025 buffers
     - 1,542
     - not routed
     - 24,322
   * - ``r02_port_rework.rst``
     - 530213d
     - global route, stock tree
     - -29.6
     - -171.5
     - 31,314 buffers (limit)
     - 1,280
     - not routed
     - 20,532
   * - ``r03_bench_mutants.rst``
     - 0fac45c
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``r04_landing_check.rst``
     - 7979328
     - placement (landing checks)
     - -22.6
     - -42.0
     - 
     - 
     - not routed
     - 20,723
   * - ``r05_throughput.rst``
     - 2d1883f
     - bench workload, throughput attempts
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``r06_clock_route.rst``
     - 530213d
     - final (routed, GDS)
     - +15.3
     - 0
     - shift -63
     - 1,274
     - 0
     - 34,400 (design area)
   * - ``r07_full_pass.rst``
     - 6c66b72 (layout of 914f351)
     - whole sign-off (routed, GDS)
     - +47.0
     - 0
     - +12.5 (FF)
     - 1 edge, 1 track
     - 0 beyond stock
     - 28,957
   * - ``r08_clock_tree.rst``
     - 93fa1e8 (trial d)
     - final (routed, GDS), extracted
     - +23.2
     - 0
     - 15,870 cells
     - 4 edges, 4 tracks
     - 0
     - 27,885
   * - ``r09_return_buffer.rst``
     - 300ecb6, six-beat return buffer
     - bench workload, synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,814
   * - ``r10_mutants.rst``
     - 8beb9dc
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``r11_handoff.rst``
     - 051f79b (layout of b747128 with uncommitted flow settings)
     - hand-off views of the routed layout, extracted
     - +23.8
     - 0
     - +24.0 (SS); +8.7 (flow, both corners)
     - 7 edges, 7 tracks (flow)
     - 0 (flow)
     - 27,438
   * - ``r12_signoff.rst``
     - e46b8c6
     - whole sign-off, stopped after 3 h 44 min; equivalence fails
     - +9.9 (flow)
     - 0
     - 17,804 cells
     - 
     - 0 beyond stock
     - 28,934
   * - ``r13_signoff.rst``
     - 85b234b
     - whole sign-off, killed for want of memory after 3 h 29 min; equivalence passes
     - +48.1 (sign-off)
     - 0
     - +8.3 ps, 17,683 cells
     - 
     - 79 of 141 windows run
     - 28,608
   * - ``r14_release.rst``
     - 74cca87
     - whole sign-off with the release bars, layout of run 13; FAIL on the four tool: rows (audit time-out)
     - +48.1 (sign-off)
     - 0
     - +8.3 ps, 17,683 cells
     - 
     - passed, 141 windows
     - 28,608
   * - ``r15_signoff.rst``
     - 63d9576
     - whole sign-off with --record, layout of release 1.0; OPEN on the four tool: rows (audit time-out)
     - +48.1 (sign-off)
     - 0
     - +8.3 ps, 17,683 cells
     - 
     - passed, 141 windows
     - 28,608
   * - ``r16_signoff.rst``
     - 049e064
     - whole sign-off with --record and patience 8, layout of release 1.0; PASS, the audit ran to its end
     - +48.1 (sign-off)
     - 0
     - +8.3 ps, 17,683 cells
     - 
     - passed, 141 windows
     - 28,608
   * - ``r17_signoff.rst``
     - 4f347e3, 16fcdfd
     - command lanes and per-sink clock tree; sign-off checks outside the timing audit (24 passed, PARTIAL), then a routed ECO for one clock-pin slew miss
     - +21.1 (sign-off)
     - 0
     - +8.1 ps, 17,333 cells
     - 
     - passed, 141 windows
     - 29,355
   * - ``r18_signoff.rst``
     - 7bfef85
     - whole sign-off with --record, ECO layout of run 17 from a clean clone; SIGNOFF PASS, 28 passed, the audit's four checks included
     - +21.1 (sign-off)
     - 0
     - +8.1 ps, 17,333 cells
     - 
     - passed, 141 windows
     - 29,355
   * - ``r19_layout.rst``
     - 9007c8a (layout A), 1ef02b7 (layout B)
     - tracker's two-lane allocation and its turn; clock tree flow changes; layout A: every project check and the sign-off checks outside the timing audit (24 passed, PARTIAL); layout B misses the skew plan by 0.1 ps at one register-file pin
     - +38.9 (A), +18.2 (B), sign-off
     - 0
     - +4.5 ps, 17,498 cells (A); +7.2 ps, 22,833 cells (B)
     - 80 (A, before detailed routing)
     - passed, 141 windows (A)
     - 29,378 (A)
   * - ``r20_signoff.rst``
     - c3b68d7
     - layout of the current RTL with the macro delay buffer choice; whole sign-off, SIGNOFF PASS (28 passed), every project check passed
     - +30.4, sign-off
     - 0
     - +7.5 ps, 22,474 cells
     - 22 (before detailed routing)
     - passed, 141 windows in each of three draws
     - 30,090
   * - ``r21_layout.rst``
     - bc634e3 (layout D), fb497d5 (layout E)
     - layout of the tracker's stamped-only contention with a skew bound of 27 ps; layout D fails electrical (scan_en slew at SS); layout E: every project check and the sign-off checks outside the timing audit (24 passed, PARTIAL)
     - +55.9 (D), +20.5 (E), sign-off
     - 0
     - +6.9 ps (D), +8.3 ps, 16,163 cells (E)
     - 40 edges (E, before detailed routing)
     - passed, 141 windows in each of three draws (E)
     - 29,349 (D), 29,663 (E)
   * - ``r22_signoff.rst``
     - 43f34c0 (layout E of fb497d5)
     - whole sign-off of layout E with --record; SIGNOFF PASS (28 passed), every project check passed
     - +20.5, sign-off
     - 0
     - +8.3 ps, 16,163 cells
     - 40 edges (before detailed routing)
     - passed, 141 windows
     - 29,663
