Second layout sign-off run
==========================

Run: ``signoff run signoff/rdoq.toml --record -j 13`` on ``final.odb`` and
``final.gds`` of the flow at commit 86edbde (RTL of 4359f05), started after
``make final`` and ``make build/rdoq/final.gds``. The layout had one
detailed-route pass and no ECO (``FINAL_INPUT = detail_route``), and it was
built with the shift-mode false path from ``rst_n`` to ``pclk``, which the
run's ``constrained`` check rejected and which a ``set_max_delay`` bound has
since replaced. The project's own checks ran beside it on the same layout
(``make -k check-clock check-slvt scan-sim xprop-sim``).

.. code-block:: text

   SIGNOFF FAIL rdoq (not signed off): 18 passed; failed: rtl, constrained;
   open: mutants, routing, drc, lvs, slack, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - check
     - first layout (5b8ad9b)
     - second layout
   * - setup at SS
     - -48.3 ps, 76 endpoints
     - -39.7 ps, 16 endpoints
   * - hold at SS, TT, FF
     - -17.8, -28.3, -31.8 ps (35, 305, 849 endpoints)
     - pass, -8.5, -19.1 ps (3 and 32 endpoints)
   * - slew over 320 ps at SS
     - 598 pins
     - 350 pins, worst 468 ps on drain-gate clone SE pins
   * - clock-pin slew at TT over 60 ps
     - 4 pins, 85.1 ps
     - 14 pins, 79.9 ps
   * - insertion delay, skew at SS (``check-clock``)
     - 380.6 ps, 86.0 ps
     - 370.9 ps, 78.1 ps
   * - static drop at the workload (sign-off ``ir``)
     - 0.90% VDD, 1.02% VSS
     - 1.70% VDD, 1.50% VSS, worst beside lane 0's bin-cost macro
   * - LVS shorts
     - 363
     - 1,782 (0 opens of 141,490 nets)
   * - router shorts (``routing``)
     - not taken
     - 2,319, and 9,984 M2 end-of-line keep-out markers
   * - power at TT on the workload
     - 86.3 mW
     - 91.5 mW
   * - cell area
     - 21,075 um2
     - 21,711 um2

The drop at 1.25 times the workload's power is not measured. Scaled linearly
from the static figures it is 2.13% on VDD and 1.87% on VSS, against 3%.

Worst setup paths at SS (``make worst-paths``, ``worst_func.txt``; stages
count cell outputs from the launching flop):

.. code-block:: text

   mode    slack ps stages  startpoint -> endpoint
   func       -39.7     19  u_lane_gen[1].u_lane.u_store.head_index[1]/QN -> u_store.head_tag[6]/D
   func       -19.5     16  u_lane_gen[1].u_lane.u_store.head_index[0]/QN -> u_store.u_head_gate.u_icg/ENA
   func       -16.3     20  u_lane_gen[1].u_lane.u_store.head_index[1]/QN -> u_store.head_seq[3]/D
   func       -12.7     18  u_lane_gen[1].u_lane.u_forward.writeback_buffer[0]/QN -> u_store.u_ring.u_macro/wd_in[151]
   func        -9.2     16  same start -> u_ring.u_macro/wd_in[137]
   func        -7.5     18  same start -> u_ring.u_macro/wd_in[174]
   func        -7.2     18  same start -> u_ring.u_macro/wd_in[152]
   func        -5.2     17  u_lane_gen[1].u_lane.u_store.head_index[0]/QN -> u_store.head_groups[6]/D
   func        -4.7     20  u_lane_gen[1].u_lane.u_forward.writeback_buffer[0]/QN -> u_ring.u_macro/wd_in[244]
   func        -4.5     20  same start -> u_ring.u_macro/wd_in[228]
   shift      987.5      2  u_apb_regs.acknowledge/QN -> u_apb_regs.u_acknowledge_sync.meta/D
   shift      993.3      2  u_apb_regs.request/QN -> u_apb_regs.u_request_sync.meta/D
   shift     4829.0     18  rst_n -> u_lane_gen[0].u_lane.slot_address[0][1]/D
   shift     4842.0     26  rst_n -> u_lane_gen[1].u_lane.g_traceback[1].u_traceback.classes[6]/D
   (six more shift paths from rst_n at 4842 to 4845 ps)

Every setup miss is in lane 1's side store and its ring macro's write data.
The flop suffixes (``$_DFF_P_`` and the like) are cut from the names.

With the ``set_max_delay`` bound in the shift SDC, ``signoff run --only
sdc,constrained,exceptions -j 4`` on the same layout passed all three
(``constrained`` 19 of 19).

What failed or went unchecked:

- ``rtl`` found 44 differences from the RTL in its random runs, on the
  trellis's ``end_cost`` registers in cycle 0. The synthesis netlist is
  byte-identical to the first layout's, where the check passed, and
  ``equiv`` and ``gatesim`` pass on this layout. The cause is not found.
- ``drc`` also reports 22 markers of M9's 2 um maximum width on the grid's
  8 um M9 straps, a fault of the grid's settings that the first run's sampled
  windows did not show.
- The SE slew misses remain although the clock tree stage repaired
  ``scan_en`` after cloning: on placement-estimated wires that repair found
  only 15 nets over the limit.
- The ECO stage's repair (setup +5.1 ps, hold +10.0 ps estimated) is not in
  this layout, because its detailed route stopped with ``DRT-1231``.
