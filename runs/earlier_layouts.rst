Earlier layouts
===============

The targets against the measured results of each layout before the
single-route flow (record "Single-route flow"), as the README gave them before release 1.0. The first
layout's figures are from the whole sign-off run on the flow at commit
5b8ad9b, the second layout's from the run of commit a2363ba (one
detailed-route pass, no ECO, record "ECO on the second layout"), the first
ECO round's from the run on 4c02d50 (record "Full reroute of the ECO") and
the second ECO round's from ``signoff run signoff/rdoq.toml --record -j 12``
on the flow at commit e50f48a and the project's own checks on the same
layout (record "Second ECO round, routed afresh").

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - first layout
     - second layout, one pass
     - first ECO round, rerouted, Vt swap
     - second ECO round, rerouted, Vt swap
     - run (last column)
   * - lane throughput, peak workload
     - at least 0.99
     - 1.0031
     - 1.0031
     - 1.0031
     - 1.0031
     - sign-off ``bench``
   * - mixed stream throughput
     - at least 0.99
     - 0.5458 (miss)
     - 0.5458 (miss)
     - 0.5458 (miss), best trial 0.9451
     - 0.5458 (miss), best trial 0.9451
     - sign-off ``bench``, record "Mixed-stream throughput"
   * - setup at SS 0.63 V 100 C
     - 1.122 ns
     - -48.3 ps (miss)
     - -39.8 ps (miss)
     - +0.1 ps (setup slack at SS; first round alone -44.1 ps)
     - +12.9 ps
     - sign-off ``slack``
   * - hold at SS, TT, FF
     - no negative slack
     - -17.8, -28.3, -31.8 ps (miss)
     - pass, -8.4, -19.0 ps (miss)
     - +21.6, +8.6, +0.3 ps
     - +30.8, +21.6, +9.4 ps
     - same
   * - insertion delay at SS
     - at most 350 ps
     - 380.6 ps (miss)
     - 370.9 ps (miss)
     - 370.8 ps latest, 333.9 ps mean (miss)
     - 370.7 ps latest, 334.1 ps mean (miss)
     - ``make check-clock`` on ``final.spef``
   * - skew at SS, macros included
     - at most 80 ps
     - 86.0 ps (miss)
     - 78.1 ps
     - 77.6 ps
     - 77.2 ps
     - same
   * - insertion delay, skew at TT and FF
     - at most 350 and 80 ps
     - 298.1 / 66.8, 255.4 / 59.2 ps
     - 295.0 / 68.3, 252.9 / 62.7 ps
     - 294.8 / 67.1, 252.6 / 61.6 ps
     - 294.7 / 67.6, 252.5 / 62.0 ps
     - same
   * - clock-pin slew at TT
     - at most 60 ps
     - miss
     - 14 pins, 79.9 ps (miss)
     - pass
     - pass
     - sign-off ``clocks``
   * - router violations
     - none
     - 54,950 after one pass
     - 34,333 after one pass
     - 0 after 7 passes
     - 0 after 8 passes
     - ECO route log
   * - routing, LVS
     - pass
     - miss
     - 2,319 shorts; 1,782 LVS shorts (miss)
     - pass, pass
     - pass, pass
     - sign-off ``routing``, ``lvs``
   * - slew
     - 320 ps
     - 598 pins over (miss)
     - 350 pins over at SS (miss)
     - 123 pins over at SS (122 TT, 230 FF), worst 431 ps (miss)
     - 0 pins over at SS, 4 at TT, 25 at FF, worst 345 ps (miss)
     - sign-off ``electrical``
   * - DRC
     - no class beyond a stock block's
     - M4, M5 markers (miss)
     - 332 markers in 17 rules (miss)
     - 46 markers of M4.S.2 at two macros' pin edges (miss)
     - 46 markers of M4.S.2 inside the kit's SRAM abstracts (``tool:``); own M4 to the macros' supply pins pass (``make check-macro-pins``)
     - sign-off ``drc``
   * - placed density, logic area
     - about the 54% average
     - 61 to 68%
     - 47 to 55%
     - placement of the second layout
     - placement of the second layout
     - ``scripts/region_density.tcl``
   * - static IR drop at the workload (3% at 1.25 times)
     - at most 2.4% per rail
     - 0.90% VDD, 1.02% VSS
     - 1.68% VDD, 1.57% VSS
     - 1.68% VDD, 1.57% VSS
     - 1.68% VDD, 1.57% VSS
     - sign-off ``ir``
   * - SLVT share
     - at most 32% of cells
     - 19.33%
     - 20.71%
     - 20.70% of 142,539 logic cells
     - 20.67% of 142,908 logic cells
     - ``make check-slvt``
   * - starting utilization, outline
     - 54%, 55,694 um2 at most
     - 53.9%, 55,693 um2
     - same
     - same
     - same
     - ``make check-floorplan``
   * - cells
     - 156,000 at most
     - 121,466 synthesized
     - same netlist
     - same netlist
     - same netlist
     - sign-off ``size``
   * - mutants
     - 26 of 30, 14 of 20
     - 25 of 30 (miss), 17 of 20
     - 25 of 30 (miss), 18 of 20
     - 25 of 30 (miss); three survivors proved equivalent
     - 25 of 30 (miss), 18 of 20; three survivors proved equivalent, mutant 12 caught by an own check that the sign-off bench may not carry
     - sign-off ``mutants``, ``make proofs``, ``make bench-fails``, ``make bench-clocking-fails``
   * - equivalence, gate-level runs, crossings, coverage, power, grid
     - pass
     - pass
     - pass
     - pass
     - pass
     - sign-off ``equiv``, ``gatesim``, ``crossings``, ``coverage``, ``power``, ``grid``
   * - RTL against the netlist
     - pass
     - pass
     - 44 random-run differences (miss)
     - the same 44 with the default draw; listed as a tool item
     - the same 44; listed as a tool item
     - sign-off ``rtl``
   * - scan shift, four-state run
     - every chain; no unknown control output
     - 12 of 12; pass
     - 12 of 12; pass
     - 12 of 12; pass
     - 12 of 12; pass
     - ``make scan-sim``, ``make xprop-sim``
