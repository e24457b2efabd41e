Release 1.1
===========

This record follows the record "Level buffers and band trim", whose layout
passed every sign-off check but ``mutants``, ``rtl``, ``drc`` and
``goals``, with hold at FF passing by 0.012 ps. It changes the Vt swap after
the route so that it keeps a hold margin, and builds the block once with
``make signoff`` on a fresh clone, from synthesis to the sign-off run, in
one go.

Hold margin in the Vt swap
--------------------------

The Vt swap after the route (``flow/eco_vt.tcl``, flow notes, section
"Routing and finishing") stepped cells to a slower flavour only on failing
hold paths. On the layout of record "Level buffers and band trim" none failed,
and sign-off's worst hold path at FF had 0.012 ps:

.. code-block:: text

   Startpoint: u_lane_gen[0].u_lane.g_traceback[0].u_traceback.decisions[122]$_DFF_P_
   Endpoint: u_lane_gen[0].u_lane.g_traceback[0].survivor_pointer[6]$_SDFFE_PP0P_
     0.1819 ^ ...decisions[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     launch, below gate clone 2
     0.2257 v ...decisions[122]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)
     0.2371 v ...survivor_pointer[6]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
     0.2254 ^ ...survivor_pointer[6]$_SDFFE_PP0P_/CLK                capture, ungated registers' tree
                                        0.0000   slack (MET)

The capture clock arrives 43.5 ps after the launch clock, and the scan
path has no cell but the launching flip-flop. The next paths at FF had 5.1
to 8.4 ps. The sign-off command's closing help (section "asap7, at 20,000
cells and more") puts a block's hold in flat timing at a top 4 to 6 ps
below its own, so the swap now steps cells on every hold path under
``ECO_HOLD_MARGIN`` (12 ps) at some corner, one flavour at a time, where
the step raises the path's endpoint slack, the worst hold slack does not
fall and the worst setup slack stays at least ``ECO_SETUP_MARGIN`` (10 ps)
or does not fall (commit bd41366).

On the routed database of record "Level buffers and band trim" (its clone,
``make build/rdoq/route_vt.odb``, then the final stage, GDS, and
``signoff run signoff/rdoq.toml --only timing``), the stage found 48 hold
paths under 12 ps and made 94 steps; its own timing read the worst hold
slack at 10.98 ps over the three corners, from 0.01 ps. Sign-off's timing
checks all passed:

.. list-table::
   :header-rows: 1

   * - sign-off, both modes
     - before (record "Level buffers and band trim")
     - with the hold steps
   * - hold at SS, TT, FF
     - +23.0, +13.1, +0.012 ps
     - +23.0, +15.6, +11.0 ps
   * - setup at SS, TT, FF (functional mode)
     - +13.7, +163.3, +233.2 ps
     - +13.7, +162.7, +233.2 ps

Run
---

``make signoff`` ran once on a fresh clone in ``/var/cache``, started at
16:41 on commit f1caa80 with an empty build folder. Commit bd41366, which
changes only the Vt swap script and the flow notes, was pulled into the
clone at 17:15, during the clock tree stage and before any stage that reads
either file; every stage therefore ran once, in one go, on the files of
bd41366. Stage ends (log times):

.. code-block:: text

   synthesis           16:44      global route           17:30
   placement           16:48      repair before route    17:56
   detailed placement  16:53      detailed route         20:13   (2 h 16 min, 13 threads, peak 47.7 GB)
   clock tree          17:20      extraction, Vt swap    20:19
   scan hold           17:22      final, GDS             20:24
                                  sign-off run, checks   21:02

Synthesis, placement and the tree came out as on the layout of record
"Level buffers and band trim": the synthesized netlist, the placement's and
the tree stage's timing reports and the macro clock report are the same
files, and the detailed route, 0 violations after 9 passes (34,245 / 4,217
/ 2,315 / 29 / 4 / 4 / 6 / 6 / 0), wrote a database identical byte for
byte to that layout's. That layout had reused the stages up to detailed
placement from the run before it and run the tree stage by hand; this run
shows that the flow rebuilds it from a clean checkout.

The Vt swap then took setup at SS on the flow's extraction from -13.2 to
+13.7 ps with 179 cells to SLVT and 4 drivers of near-limit nets, as
before, and the hold step found 48 paths under 12 ps and made 94 steps to
a slower flavour, which took the worst hold slack over the three corners
from 0.01 to 10.98 ps.

Results
-------

``make signoff`` took 4 h 21 min 34 s (16:41:01 to 21:02:35) and exited 0.
The sign-off run inside it said **SIGNOFF OPEN, 24 passed**; open are
``mutants``, ``rtl``, ``drc`` and ``goals``, all on the pending list, with
the same figures as on the layout before. Every own check passed and
rejected its bad input.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - layout of record "Level buffers and band trim" (flow at c0a8d2b)
     - release 1.1 (flow at bd41366)
   * - setup at SS, TT, FF
     - +13.7, +163.3, +233.2 ps
     - +13.7, +162.7, +233.2 ps
   * - hold at SS, TT, FF, both modes
     - +23.0, +13.1, +0.012 ps
     - +23.0, +15.6, +11.0 ps
   * - insertion delay, mean, skew at SS (``make check-clock``)
     - 344.0, 307.6, 78.3 ps
     - the same
   * - insertion delay, skew at TT and FF (``make check-clock``)
     - 278.9 / 70.1, 244.9 / 66.8 ps
     - the same
   * - slew, worst pin at SS, TT, FF (limit 320 ps)
     - 287.5, 283.0, 296.5 ps
     - the same
   * - clock-pin slew at TT, port skew
     - 55.7, 24.9 ps
     - the same
   * - IR drop VDD, VSS at the workload; power; leakage
     - 1.681%, 1.567%; 91.57 mW; 1.641 mW
     - the same; 91.57 mW; 1.641 mW
   * - cells placed, SLVT share (``make check-slvt``)
     - 144,787, 20.46%
     - 144,787, 20.45%
   * - cell area, wire length
     - 22,044 um2, 878,850 um
     - the same
   * - router violations, DRC markers
     - 0 after 9 passes; 46 M4.S.2 (``tool:``)
     - the same
   * - mutants, ``rtl``, mixed-stream rate
     - 25 of 30; 44 cycle-0 differences (``tool:``); 0.5458
     - the same
   * - hand-off views (``make views``)
     - every judged port group within 5 ps, ``scan_*`` latest within 0.4 ps
     - the same

The worst hold path at FF is now 11.0 ps, in both modes. The setup figures
at SS and FF did not move, and at TT the worst setup path lost 0.6 ps. The
drop and power figures agree to the digits shown; the 94 steps to slower
flavours, each a cell of a hold path, changed the leakage by under 0.1%.
``make image-routed`` redrew ``doc/figures/routed.png`` and
``doc/figures/clock_tree.png`` from this layout. ``rtl`` and ``drc`` were
tried again at sign-off 1.6d, as the command's
notice asks for ``tool:`` rows, and gave the same 44 differences and the
same 46 markers.

``record`` in the run passed (17 of 17) against the figures of the
``--record`` run on commit e50f48a. ``signoff run signoff/rdoq.toml
--record --out build/signoff/record -j 11`` on the same clone afterwards
(21:09 to 21:54) said SIGNOFF OPEN, 23 passed, with the same four open and
``record`` not compared, and wrote this layout's figures to
``runs/signoff.csv`` (cell area 22,043.5 um2, wire 878,850 um, power
91.57 mW, setup 13.7 ps, hold 11.0 ps).

Not done
--------

- The hold steps were judged by sign-off on the routed database of this
  run and of the layout before only; the top's flat timing that the margin
  is for was not run.
- The skew at SS keeps 1.7 ps of margin, as before; the macro clock step,
  which set the earliest sink 41.9 ps ahead of the mean, was not changed.
