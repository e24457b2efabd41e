Runs
====

One row per run that reached a stage. Setup is at SS 0.63 V 100 C, hold at
FF, with ideal clocks before the clock tree and propagated after it, on
wires estimated from placement or, from global route on, from the global
route. Hold, overflow and DRC are not measured before the clock tree and
routing. Records of the runs that decided
something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 3
     - detailed placement
     - -487
     - -192,912
     - not run
     - not run
     - not run
     - 24,180 (synthesis)
     - "First synthesis of the full RTL", "Static drop at the floorplan"
   * - two lanes, no setup repair
     - 2
     - global placement
     - -278
     - -47,555
     - not run
     - not run
     - not run
     - 28,735 (placed)
     - "First synthesis and the number of lanes", "Placement at two lanes"
   * - two lanes, setup repair after scan
     - 2
     - detailed placement
     - -7.9
     - -80
     - not run
     - 0 (trial global route)
     - not run
     - 30,579 (placed)
     - "Placement at two lanes"
   * - one gate level, nested gates removed (LVT tree)
     - 2
     - clock tree (stopped in repair)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - "Clock tree structure"
   * - gate clones, SLVT tree, macros on the register tree
     - 2
     - clock tree
     - +7.8
     - 0
     - -32.0 (FF)
     - not run
     - not run
     - 33,124
     - "Clock tree structure"
   * - same, global route
     - 2
     - global route
     - -0.31
     - -0.31
     - -33.8 (FF)
     - 0
     - not run
     - 33,183
     - "Routing"
   * - same, detailed route with 14 threads
     - 2
     - detailed route, out of memory at 90% of the first pass
     - not taken
     - not taken
     - not taken
     - 0
     - 31,342 at 80% of the first pass
     - 33,183
     - "Routing"
   * - hand-off views of the two-pass routed layout (5b8ad9b)
     - 2
     - hand-off views; timing models 6.7 ps off on ``scan_*`` (miss)
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - 33,183
     - "Hand-off views"
   * - second floorplan (logic strips, M5 at 10.8 um), placement
     - 2
     - detailed placement
     - -15.4
     - -310
     - not run
     - not run
     - not run
     - 28,725 (placed)
     - "Second floorplan: logic strips in the macro band"
   * - same, clock tree trials A, B, C, F, G (scratch, stopped after the tree)
     - 2
     - clock tree
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not taken
     - "Clock tree structure", section "Second layout"
   * - same, clock tree with hold buffers freed, global route
     - 2
     - global route
     - +3.08
     - 0
     - -24.3 (FF)
     - 0
     - not run
     - 33,833
     - "Second floorplan: logic strips in the macro band"
   * - same, detailed route to 24 passes
     - 2
     - detailed route, stopped at 50% of the first pass (40 minutes a pass)
     - not taken
     - not taken
     - not taken
     - 0
     - 6,237 at 50% of the first pass (11,970 in the first layout)
     - 33,833
     - "Second floorplan: logic strips in the macro band"
   * - same, one detailed-route pass, ECO stopped (DRT-1231), final without ECO
     - 2
     - final, GDS, whole sign-off run
     - -39.7
     - -140
     - -19.1 (FF)
     - 0
     - 34,333 router violations; 2,319 shorts at sign-off
     - 21,711 (sign-off)
     - "Second layout sign-off run"
   * - same, ECO on the routed database, route stopped by DRT-1231 in every try
     - 2
     - ECO repair; its route did not finish a pass
     - +6.3 (extracted, estimated for changed nets)
     - 0
     - +10.0 (FF)
     - 0
     - 13,337 after 30% of the first try's pass
     - not taken
     - "ECO on the second layout"
   * - same layout as the sign-off run above, 2 um M9 mesh carried in
     - 2
     - final, GDS, whole sign-off run
     - -39.8
     - -140
     - -19.0 (FF)
     - 0
     - 332 sign-off DRC markers; 2,319 shorts
     - 21,711 (sign-off)
     - "ECO on the second layout"
   * - second layout, first ECO round (margins 10 and 12 ps), every wire rerouted
     - 2
     - final, GDS, sign-off run on copies
     - -44.1
     - -571
     - -1.1 (FF)
     - 0
     - 0 router violations after 7 passes (2 h 21 min, 12 threads, 47.6 GB)
     - 33,904 (final stage, fillers excluded)
     - "Full reroute of the ECO"
   * - same, Vt swap on the routed database (65 cells to SLVT, 1 slower)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 23 passed)
     - +0.1 (sign-off)
     - 0
     - +0.3 (FF, sign-off)
     - 0
     - wires of the row above; 46 sign-off DRC markers
     - 33,904
     - "Full reroute of the ECO"
   * - second ECO round (tie cell a load, wide nets split), every wire
       rerouted; its Vt swap, no slew step
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 23 passed)
     - +12.9 (sign-off)
     - 0
     - +9.4 (FF, sign-off)
     - 0
     - 0 router violations after 8 passes (2 h 05 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 21,806 (sign-off)
     - "Second ECO round, routed afresh"
   * - same, Vt swap with the slew step (23 drivers to SLVT)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 23 passed)
     - +12.9 (sign-off)
     - 0
     - +9.4 (FF, sign-off)
     - 0
     - wires of the row above; 46 sign-off DRC markers
     - 21,806 (sign-off)
     - "Second ECO round, routed afresh"
   * - third ECO round's repair on the second round's layout, SPEF read
       for each corner; not routed
     - 2
     - ECO repair
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 128 cells added
     - "Single-route flow"
   * - repair before the route, tried on the second layout's global route
       (wide nets at 10%, hold on the placement's estimate)
     - 2
     - route repair
     - -30.0 (global route's estimate)
     - -267
     - +3.1
     - 0
     - not run
     - 431 cells added by the hold session
     - "Single-route flow"
   * - same, hold with existing nets on their global routes
     - 2
     - route repair
     - -0.1 (global route's estimate)
     - -0.1
     - +3.7
     - 0
     - not run
     - 564 cells added by the hold session
     - "Single-route flow"
   * - single-route flow from a clean checkout (release 1.0, flow at
       deb9774): repair before the route, one route, Vt swap
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 23 passed)
     - +11.8 (sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - 0
     - 0 router violations after 7 passes (2 h 02 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 21,906 (sign-off)
     - "Single-route flow"
   * - clock tree trials on the release placement: delay buffer trim
       (taken), gates without root buffers, ``-delay_buffer_derate 0.8``,
       ``-balance_levels``, clone groups of 16, larger tree buffers
     - 2
     - clock tree (scratch stage runs)
     - +5.0 (taken trial, placement estimate)
     - 0
     - -17.8 (before the scan hold stage)
     - not run
     - not run
     - not measured
     - "Clock tree structure"
   * - slew margin 20% before the route, hold buffer twins in the Vt swap,
       delay buffer trim, scan_out port buffers (flow at d87bda6, from the
       scan stage)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 23 passed)
     - +14.4 (sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - 0
     - 0 router violations after 7 passes (2 h 09 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 21,953 (sign-off)
     - "Slew margin, tree trim and scan port buffers"
   * - repair before the route with a fanout limit of 32 on every net
       (flow at 9b4c432, from the repair before the route)
     - 2
     - repair before the route, stopped in its hold session
     - -866.2 before the setup repair, -16.3 after (estimate)
     - -280 (estimate)
     - not measured
     - 0
     - not run
     - not measured
     - "Slew margin and scan_en leaves"
   * - slew margin 30% and ``scan_en`` leaves over 32 loads split before the
       route (flow at d1005fd, from the repair before the route)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF FAIL, 23 passed, on a stale
       pending row; see the record for the second run)
     - +18.3 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     - 0
     - 0 router violations after 5 passes (2 h 05 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 22,048 (sign-off)
     - "Slew margin and scan_en leaves"
   * - clock tree trials on the placement of the layouts after release 1.0:
       band trim, larger leaf buffers, gates driving their registers directly, larger root and
       level buffers, clone groups halved to 50 and 40 um, clone groups of
       48 and 64, and the stage with level buffers and band trim (taken,
       flow at c0a8d2b)
     - 2
     - clock tree (scratch sessions and stage runs)
     - +1.6 (taken stage, placement estimate)
     - 0
     - -4.8 (before the scan hold stage)
     - not run
     - not run
     - not measured
     - "Clock tree structure", sections "Band trim" and "Tree level
       buffers"
   * - level buffers and band trim in the clock tree stage (flow at
       c0a8d2b, from the tree stage)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 24 passed)
     - +13.7 (sign-off)
     - 0
     - +0.012 (FF, sign-off)
     - 0
     - 0 router violations after 9 passes (2 h 25 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 22,044 (sign-off)
     - "Level buffers and band trim"
   * - Vt swap with the 12 ps hold margin on the routed database of the
       layout of record "Level buffers and band trim" (flow at bd41366,
       Vt swap, final stage, GDS, ``signoff run --only timing``)
     - 2
     - final, GDS, sign-off timing (8 of 8 checks passed)
     - +13.7 (sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 0
     - not run
     - 22,044 (same cells)
     - "Release 1.1", section "Hold margin in the Vt swap"
   * - release 1.1: ``make signoff`` on a fresh clone (flow at bd41366),
       every stage once
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 24 passed)
     - +13.7 (sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 0
     - 0 router violations after 9 passes (2 h 16 min, 13 threads,
       47.7 GB); 46 sign-off DRC markers
     - 22,044 (sign-off)
     - "Release 1.1"
   * - macro clock step rewritten (trial, not kept): the clock tree stage
       alone on release 1.1's placed database
     - 2
     - clock tree
     - +1.6 (estimate)
     - 0
     - -4.8 (FF, estimate, before the scan hold stage)
     - not run
     - not run
     - not measured
     - "Macro clock step and scan hold margin trials"
   * - macro clock buffers beside the tree nets' drivers (trial, stopped
       after round 4 of 8): the clock tree stage alone at 6 threads
     - 2
     - clock tree (stopped in the macro clock step)
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - "Macro clock step and scan hold margin trials"
   * - scan hold stage at 17 ps (and 20 ps) on release 1.1's tree database
     - 2
     - scan hold
     - not measured
     - not measured
     - +17.3 (worst over the corners, shift mode, estimate)
     - not run
     - not run
     - +0.1 % (270 buffers)
     - "Macro clock step and scan hold margin trials"
   * - scan hold margin of 17 ps: ``make signoff`` on a fresh clone of
       ``5dbefba``, every stage once (not kept; margin back to 15 ps)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 24 passed)
     - +12.6 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - 0
     - 0 router violations after 7 passes (2 h 32 min, 13 threads,
       47.75 GB); 46 sign-off DRC markers
     - 22,072 (sign-off)
     - "Scan hold margin of 17 ps, routed"
   * - port handshakes in reset (RTL of b99a126): ``make signoff`` on a
       fresh clone, stopped in pass 2 of the detailed route by the
       session's end
     - 2
     - detailed route (pass 2)
     - -2.42 (global route estimate, after the repair)
     - not taken
     - +2.79 (worst over the corners, global route estimate)
     - not taken
     - 3,970 router violations after pass 1 (2 h 20 min)
     - not taken
     - "Port handshake RTL, routed", section "The first run"
   * - RTL of b99a126: ``make signoff`` on a fresh clone of 88cbddc, every
       stage once (not a release: the clock misses at SS)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 25 passed);
       ``check-clock`` fails at SS (367.9 ps insertion, 90.1 ps skew)
     - +10.4 (sign-off)
     - 0
     - +12.1 (FF, sign-off)
     - 0
     - 0 router violations after 5 passes (2 h 20 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 22,043 (sign-off)
     - "Port handshake RTL, routed"
   * - clock gate groups and tree buffer distance: the tree stage alone on
       the previous run's detailed placement, 17 option sets side by side
       (one taken)
     - 2
     - clock tree
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - "Clock gate groups and tree buffer distance", section "Trials"
   * - gate groups of 30 um, a tree buffer every 50 um: ``make signoff``
       on a fresh clone of ``be94b4a``, stopped after the clock tree stage
       (macro clock pins up to 91.1 ps ahead of the mean)
     - 2
     - clock tree
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - "Clock gate groups and tree buffer distance", section "The first
       run"
   * - gate groups of 30 um, a tree buffer every 50 um: ``make signoff``
       on a clone of ``be94b4a`` that took in ``c56691e`` and ``9c69356``
       (RTL of ``b99a126``); the clock meets at every corner, setup fails
       at SS
     - 2
     - final, GDS, whole sign-off run (SIGNOFF FAIL, 23 passed: ``slack``
       and ``record`` fail); ``check-clock`` passes (327.5 ps, 64.7 ps
       at SS)
     - -18.06 (sign-off; two clock gate enables)
     - -33.0
     - +7.33 (sign-off)
     - 0
     - 0 router violations after 7 passes (2 h 42 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 22,063 (sign-off)
     - "Clock gate groups and tree buffer distance", section "The run";
       "Capture clock step", section "Route and first sign-off"
   * - release 1.2: the same clone after ``071fd6b`` (capture clock step
       in the Vt swap), ``make signoff`` again from the Vt swap stage
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 25 passed);
       ``make signoff`` exits 0; ``check-clock`` 332.8 ps, 70.1 ps at SS
     - +2.06 (sign-off)
     - 0
     - +7.37 (FF, sign-off)
     - 0
     - the same route; 46 sign-off DRC markers
     - 22,063 (sign-off)
     - "Capture clock step"
   * - release 1.2 rebuilt: one ``make signoff`` on a fresh clone of
       ``d64740b`` (5 h 3 min)
     - 2
     - final, GDS, whole sign-off run (SIGNOFF OPEN, 25 passed);
       ``make signoff`` exits 0; ``check-clock`` 332.8 ps, 70.1 ps at SS
     - +2.06 (sign-off)
     - 0
     - +7.37 (FF, sign-off)
     - 0
     - 0 router violations after 7 passes (2 h 11 min, 13 threads,
       47.8 GB); 46 sign-off DRC markers
     - 22,063 (sign-off)
     - "Release 1.2 rebuilt on a fresh clone"
