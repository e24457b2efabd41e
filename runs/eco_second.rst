ECO on the second layout
========================

The second layout (record "Second layout sign-off run") missed setup by
39.7 ps, hold at TT and FF, the slew limit on 350 scan-enable pins and the
clock-pin slew at TT on 14 pins, and its grid broke M9's maximum width. Its
placement, tree and first route pass are kept, and this run repairs it on the
routed database: the ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``),
then the new bump mesh carried in by ``make regrid``, then the final stage.

ECO repair
----------

The repair ran on ``detail_route.odb`` of the second layout with the
extracted wires, at SS, TT and FF (``make THREADS=12 eco``, flow at commit
``044df9c``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock pins over 55 ps at TT
     - ``clkbuf_2_1_0_u_lane_gen[0].u_lane.forward_clock_clone_114`` moved
       70.8 um to its eleven registers; ``clkbuf_leaf_48_clk_regs`` from
       BUFx8 to BUFx12
   * - slew with ``scan_en`` and ``test_mode`` free, 10% margin
     - 117 nets, 153 buffers added, 12 cells resized
   * - setup, 5 ps margin
     - -12.7 ps on 17 endpoints after the steps above, +6.3 ps after 8
       resized and 2 cloned cells
   * - hold, 10 ps margin
     - -20.4 ps to +10.0 ps with 279 hold buffers
   * - reroute
     - 434 cells added, 848 nets with changed pins or cells, 414 wires
       destroyed (the rest had none yet)

Detailed route of the ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - try
     - setting
     - outcome
   * - 1
     - 12 threads, jemalloc
     - ``DRT-1231`` on three data pins in the first pass (two of them also
       in the ECO of the previous revision); 34 GB at about 15%, stopped
   * - 2
     - 8 threads, glibc, the three nets' wires cleared
     - 22.5 GB at 10% after 6 minutes, stopped to run with more threads
   * - 3
     - 13 threads
     - ``DRT-1231`` on three more pins, the ones of the previous revision's
       ECO; the stage's retry then stopped on its own parsing fault (the pin
       list was sorted before it was paired), since mended
   * - 4
     - 13 threads, six nets cleared
     - stopped at once to end the route after its first pass
   * - 5
     - same, one pass
     - 1,685,562 violations after 30% of the pass, 47 GB and 23 GB of swap,
       and ``DRT-1231`` on a scan input; stopped

The violations of try 5 came from the ECO's own database. The ECO stage
extracted the wires in its own session and wrote its database afterwards,
and ``extract_parasitics`` rewrites the wires: the DEF of the routed
database had 262,143 patch rectangles and 3,253,282 lines, and that of the
ECO's database 7 and 953,245. Extraction now runs in a session of its own
(``flow/eco_extract.tcl``), and the ECO reads the routed database untouched.

With the extraction apart (``make THREADS=12 eco``, commit ``044df9c``, the
repair as in the table above), the route ran one pass with 13 threads:

.. list-table::
   :header-rows: 1

   * - try
     - outcome
   * - 1
     - ``DRT-1231`` on the same six pins as before, found by 20% of the pass
       (8.7 minutes, 37.6 GB); the stage cleared their nets and exited with 3
   * - 2
     - 13,337 violations after 30% of the pass, 47.0 GB at 50%, no swap;
       ``DRT-1231`` on two more pins (``cost_next[358]`` SI in lane 0,
       ``queue_bank[1][2]`` D in lane 1); nets cleared, exit 3
   * - 3
     - 13,333 violations at 50%, 20,382 at 60% (47 GB, 2 GB of swap);
       ``DRT-1231`` on two more scan inputs (``buffer_data[808]`` and
       ``drain_low[126]`` in lane 0); stopped at 02:13, since a fourth try
       could not end within the session

Ten pins in all stopped the router, each the D or SI pin of a flip-flop on
a net that the ECO did not touch, six of them in every try. Each try finds
the next ones only where its pass reaches them, and a try costs about
40 minutes, so the clearing has to be done ahead of the route: every such pin
found here is listed below for the next run. Why these pins have no access
point only on a routed database was not found.

.. code-block:: text

   u_lane_gen\[0\].u_lane.slot_address\[1\]\[6\]$_DFFE_PP_/D
   u_lane_gen\[0\].u_lane.table_buffer_held$_SDFF_PP0_/D
   u_lane_gen\[0\].u_lane.u_forward.buffer_data\[808\]$_DFFE_PP_/SI
   u_lane_gen\[0\].u_lane.u_forward.u_rate.cost_next\[358\]$_DFF_P_/SI
   u_lane_gen\[0\].u_lane.u_forward.u_rate.g_slot_block\[0\].g_sig_word\[3\].sig_word\[63\]$_DFF_P_/D
   u_lane_gen\[0\].u_lane.u_store.drain_low\[126\]$_DFF_P_/SI
   u_lane_gen\[1\].u_lane.g_traceback\[1\].u_traceback.survivor_address\[5\]$_DFFE_PP_/D
   u_lane_gen\[1\].u_lane.queue_bank\[1\]\[2\]$_DFFE_PP_/D
   u_lane_gen\[1\].u_lane.u_forward.u_rate.cost_more\[130\]$_DFF_P_/D
   u_lane_gen\[1\].u_lane.u_store.g_side\[6\].cost\[21\]$_DFF_P_/D

What went into the layout
-------------------------

The final stage read the route stage's database (``FINAL_INPUT =
detail_route``), so the layout is the second layout's placement, tree and
single route pass with none of the ECO's repair. ``make regrid
REGRID_OLD_PDN=build/rdoq/pdn_second.odb`` carried the 2 um M9 straps and the
new bump pins into it. ``scripts/regrid.sh`` first found the routed
database's grid equal, shape for shape, to the second layout's grid stage
(73,658 lines of ``scripts/grid_shapes.tcl``), and the old and new grid
stages equal below M9. It replaced 660 shapes on M9 and V8 by 2,820, and
the result's grid equalled the new grid stage's. Run once with the new grid
stage given as the old one, it stopped with ``does not carry the grid``, as
it must.

Sign-off
--------

``signoff run signoff/rdoq.toml --record -j 12`` on ``final.odb`` and
``final.gds`` (flow at ``3d86eb3``, ``FINAL_INPUT = detail_route``), started
at 02:19 and done in about an hour, beside ``make -k check-clock
check-clock-fails check-slvt check-slvt-fails scan-sim xprop-sim views``:

.. code-block:: text

   SIGNOFF OPEN rdoq (not signed off): 19 passed; open: mutants, rtl, routing,
   drc, lvs, slack, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - check
     - second layout (8 um M9)
     - this run (2 um M9)
   * - ``drc``
     - router markers on M2 to M7 and 22 of M9.W.5
     - 332 markers in 17 rules on M2 to M7, V2 to V6; no M9 marker
   * - ``ir`` at the workload
     - 1.70% VDD, 1.50% VSS
     - 1.68% VDD, 1.57% VSS, worst at lane 0's table macro
   * - setup at SS, hold at TT and FF
     - -39.7 ps; -8.5, -19.1 ps
     - -39.8 ps; -8.4, -19.0 ps
   * - slew, clock-pin slew at TT
     - 350 pins; 14 pins, 79.9 ps
     - same
   * - ``rtl``
     - 44 random-run differences in cycle 0
     - same
   * - ``constrained``
     - failed (``rst_n`` in shift mode)
     - 19 of 19
   * - insertion delay, skew at SS (``check-clock``)
     - 370.9 ps, 78.1 ps
     - same; TT 295.0 / 68.3 ps, FF 252.8 / 62.7 ps
   * - views (``make views``)
     - built from the first layout
     - built and read back; FF model 5.8 ps early on ``scan_*`` (miss)

``check-slvt`` (20.71%), ``scan-sim`` (12 of 12 chains), ``xprop-sim``
(pass) and the two ``-fails`` runs passed. ``check-floorplan`` and
``views-fails`` were not run again, since the floorplan and placement are
those of the second layout. Every other figure equals the second layout's,
as its placement and route are the same. ``runs/signoff.csv`` holds this
run's figures.
