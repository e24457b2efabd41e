Level buffers and band trim
===========================

This record follows the record "Slew margin and scan_en leaves", whose
layout passed every sign-off check but ``mutants``, ``rtl``, ``drc`` and
``goals``, and missed the insertion delay at SS by 10.1 ps (360.1 ps latest
against 350 ps, ``make check-clock``). It changes the clock tree stage and
runs the flow again from it.

Change
------

The clock tree stage (flow at commit c0a8d2b; flow notes, section "Clock
tree") now:

- sizes every level buffer of both trees, the gates' tree and the ungated
  registers' tree, as ``BUFx16f`` where the builder gave ``BUFx12``; and
- trims the builder's delay buffers over a band of 20 ps below the latest
  register, with a skew floor 70 ps under it, in place of the trim that
  looked only at the latest register.

The record "Clock tree structure", sections "Band trim" and "Tree level
buffers", gives the trials that led there and the ones that were not taken.
On the previous layout's placement the stage's estimate at SS moved from
370.7 to 362.5 ps latest and from 345.7 to 318.5 ps mean.

Run
---

The run reused the previous layout's synthesis, floorplan, grid,
placement, scan and detailed placement (flow at d1005fd), copied from its
build folder, since none of their inputs had changed. ``make signoff`` on a
clone at commit c0a8d2b rebuilt from the clock tree stage on, which had run
once by hand in the same clone with the same inputs and eight threads.

The global route's estimate read -21.5 ps of setup (+6.2 ps on the layout
before), on a rate unit path whose capture register sat on a clone subtree
21 ps earlier than its launch. The repair before the route added 2,174
cells in its first session as before (858 slew violations at the 30%
margin, 1,031 buffers in 511 nets, 359 cells resized, 348 ``scan_en``
leaves split with 915 buffers, 276 tie cells), took setup on the estimate
from -23.2 to +5.8 ps, and its hold session's 509 buffers left -4.6 ps.
The route ended with 0 violations after 9 passes:

.. code-block:: text

   pass      0      1      2    3   4   5   6   7   8
   left 34,245  4,217  2,315   29   4   4   6   6   0     2 h 24 min 54 s, 13 threads, peak 47.8 GB
   time   34:51  52:03  31:06 16:04 ...                    (the last five passes 10 min together)

The Vt swap on the extracted wires took setup at SS from -13.2 to +13.7 ps
with 179 cells to SLVT and 4 drivers of near-limit nets.

Results
-------

``make signoff`` on a clone at commit c0a8d2b, from the stage after the
tree on, took 4 h 07 min with the own checks beside the sign-off run
(11:53 to 16:00). The sign-off run said **SIGNOFF OPEN, 24 passed**;
open are ``mutants``, ``rtl``, ``drc`` and ``goals``, all on the pending
list. ``make signoff`` exited 0: every own check passed, ``check-clock``
included.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - layout before (flow at d1005fd)
     - this layout (flow at c0a8d2b)
   * - insertion delay, mean, skew at SS (``make check-clock``, macros
       included; limits 350 and 80 ps)
     - 360.1, 334.0, 63.1 ps
     - 344.0, 307.6, 78.3 ps (61.5 over the registers alone)
   * - insertion delay, skew at TT and FF (``make check-clock``)
     - 288.5 / 55.2, 250.1 / 53.3 ps
     - 278.9 / 70.1, 244.9 / 66.8 ps
   * - setup at SS (TT, FF)
     - +18.3 ps (+154.7, +226.5)
     - +13.7 ps (+163.3, +233.2)
   * - hold at SS, TT, FF
     - +15.4, +9.3, +3.7 ps
     - +23.0, +13.1, +0.012 ps
   * - slew, worst pin at SS, TT, FF (limit 320 ps)
     - 284.4, 260.9, 270.1 ps
     - 287.5, 283.0, 296.5 ps
   * - clock-pin slew at TT (limit 60 ps), port skew
     - 54.4, 33.9 ps
     - 55.7, 24.9 ps
   * - IR drop VDD, VSS at the workload; power
     - 1.682%, 1.568%; 91.74 mW
     - 1.681%, 1.567%; 91.57 mW
   * - cells placed, SLVT share (``make check-slvt``)
     - 144,798, 20.44%
     - 144,787, 20.46%
   * - cell area, wire length
     - 22,048 um2, 874,900 um
     - 22,044 um2, 878,850 um
   * - router violations
     - 0 after 5 passes, 2 h 05 min, 47.8 GB
     - 0 after 9 passes, 2 h 25 min, 47.8 GB

The latest register at every corner is ``buffer_data[248]`` below gate
clone 112 of lane 0's forward gate, which the tree stage's estimate had put
at 354.1 ps, 10.1 ps above its routed arrival; the estimate's latest, below
clone 114 at 362.5 ps, came out earlier (record "Clock tree structure",
section "Tree level buffers"). The earliest sink at every corner is a macro
clock pin, lane 0's first traceback macro, at 265.7 ps at SS, 41.9 ps ahead
of the mean (31.3 ps on the tree stage's estimate, against the 20 ps that
the macro clock step aims for, ``cts_macro_clocks.txt``). The skew over all
sinks rose from 63.1 to 78.3 ps, 1.7 ps under its limit, while the
registers alone spread over 61.5 ps.

Hold at FF passes by 0.012 ps, on a scan path inside lane 0's first
traceback engine (``decisions[122]`` to ``survivor_pointer[6]/SI``), in
both modes. The repair before the route keeps 15 ps of margin on the
global route's estimate, and the route does not keep it. No hold ECO was
run on this layout.

The other items came out as on the layout before: ``rtl`` left the same
44 cycle-0 differences on trellis ``end_cost`` registers (its other six
items pass, 24,743 of 24,759 next states proved) and ``drc`` the same 46
M4.S.2 markers inside the SRAM abstracts, both ``tool:`` rows;
``mutants`` stayed at 25 of 30 and ``goals`` at a mixed-stream rate of
0.5458. Of the own checks, the floorplan check, the scan shift (12 of 12
chains), the four-state run, the SLVT share, the macro pin spacing, the
clock checks at three corners, the slot clocking check and the hand-off
views (``scan_*`` latest within 0.4 ps) passed, and each rejected its bad
input.

The ten worst setup paths of the functional mode at SS on the flow's own
extraction (``make worst-paths``), and the five worst of the shift mode:

.. code-block:: text

   mode    slack ps stages  startpoint -> endpoint
   func        13.7     30  u_lane_gen[0].u_lane.u_forward.u_rate.tag_slot[7]$_DFF_P_/QN -> ...u_rate.g_set[1].more_cost_8[2][18]$_DFF_P_/D
   func        17.2     20  u_lane_gen[0].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> ...u_forward.buffer_data[506]$_DFFE_PP_/D
   func        17.7     20  u_lane_gen[0].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> ...u_forward.buffer_data[474]$_DFFE_PP_/D
   func        18.3     20  u_lane_gen[0].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> ...u_forward.buffer_data[458]$_DFFE_PP_/D
   func        18.4     20  u_lane_gen[0].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> ...u_forward.buffer_data[446]$_DFFE_PP_/D
   func        18.6     20  u_lane_gen[0].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> ...u_forward.buffer_data[443]$_DFFE_PP_/D
   func        18.7     18  u_lane_gen[0].u_lane.u_forward.writeback_buffer[0]$_DFF_P_/QN -> u_lane_gen[0].u_lane.u_store.u_ring.u_macro/wd_in[233]
   func        18.8     13  lvl_ready -> u_lvl_out.u_skid.spare_data[118]$_DFFE_PP_/D
   func        19.2     13  lvl_ready -> u_lvl_out.u_skid.spare_data[15]$_DFFE_PP_/D
   func        19.4     13  lvl_ready -> u_lvl_out.u_skid.spare_data[16]$_DFFE_PP_/D
   shift      517.6      6  rst_n -> u_apb_regs.u_reset_sync.meta$_DFF_P_/D
   shift      986.4      2  u_apb_regs.acknowledge$_DFFE_PP_/QN -> u_apb_regs.u_acknowledge_sync.meta$_DFF_P_/D
   shift      993.4      2  u_apb_regs.request$_SDFFE_PP0P_/QN -> u_apb_regs.u_request_sync.meta$_DFF_P_/D
   shift     4856.0     18  rst_n -> u_lane_gen[0].u_lane.slot_address[0][1]$_DFFE_PP_/D
   shift     4869.0     26  rst_n -> u_lane_gen[1].u_lane.g_traceback[1].u_traceback.classes[10]$_DFFE_PP_/D

Not done: the run again reused the earlier stages instead of starting from
a fresh clone, and the tree stage ran by hand in the clone before
``make signoff`` took it up unchanged.
