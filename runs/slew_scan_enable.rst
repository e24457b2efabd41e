Slew margin and scan_en leaves
==============================

This record follows the record "Slew margin, tree trim and scan port
buffers", whose layout left 5 pins over the 320 ps slew limit at SS and 21
at FF. It finds why the repair before the route let them through, changes
that repair, and runs the flow again from it.

Cause
-----

Scratch sessions at SS compared the global route's estimate, as the repair
stage sees it (``route_repair.odb``, the flow's layer adjustments and wire
settings), with the extracted wires of the routed layout (``final.odb`` and
``final.spef``, the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - pin
     - driver, loads
     - estimate (ps)
     - extracted (ps)
     - wire capacitance, estimate and extracted (fF)
   * - ``_203807_/A1`` (``u_lvl_out.beat_data[105]``)
     - ``AO22x1`` SLVT, 2 loads 108 um away
     - 254.2 in the repair's own session, 305.3 on the last route
     - 340.3
     - 25.3, 27.8
   * - ``cost_now[116]/SE`` (lane 0 rate unit)
     - ``BUFx24``, 78 loads
     - 203.7
     - 302.5
     - 17.7, 8.6
   * - ``g_buffer[0].block_type[2]/SE`` (lane 1)
     - ``BUFx24``, 76 loads
     - 215.9
     - 295.7
     - 17.8, 10.4

The two ``AO22x1`` nets did not change between the global route and the
final layout (same cells, same places). The 20 nets with a pin that the
routed layout put within 10% of the limit were of three kinds:

- Long nets of x1 drivers (``AO22x1``, ``AOI21x1``, ``INVx1`` and one
  flip-flop output) with one or two loads (7 nets). The repair worked
  20% below the limit, 256 ps, and the worst of them read 254 ps in its session. Routed,
  it read 340 ps, a step of 34%.
- ``scan_en`` leaves of 68 to 105 SE pins behind a ``BUFx24`` (11 nets).
  The extracted wire has half the estimated capacitance, yet the far pins'
  slew is half again as high, so the step comes from the wire's
  resistance along a spread net, which the estimate does not see.
- Two buffer nets of 69 and 105 loads, whose worst pins read 303 and
  307 ps.

Fix
---

- ``ROUTE_SLEW_MARGIN`` goes from 20% to 30%, the least that brings a step
  of 34% under the limit.
- A first run also held every net to 32 loads (``set_max_fanout`` ahead of
  ``repair_design``). The repair found 733 slew and 633 fanout violations,
  inserted 2,133 buffers in 1,021 nets, and the split of wide nets then
  split 641 more nets (4,314 cells added in all). Setup on the estimate
  fell from -9.2 ps to -866.2 ps, through data nets where the fanout
  repair had chained ``BUFx2`` buffers of 22 and 32 loads between the
  existing wire buffers:

  .. code-block:: text

     _157770_/Y (INVx8)             4 loads   467.3
     wire3755/Y (BUFx16f)           1         517.2
     fanout24405/Y (BUFx2)         22         592.8   slew 133.1
     wire3754/Y (BUFx16f)           7         656.8
     fanout24278/Y (BUFx2)         32         763.8   slew 199.4

  The setup repair brought it back to -16.3 ps (TNS -280 ps), against
  +10.0 ps in the previous layout's session. We stopped that run in its
  hold session.
- The flow now splits only the ``scan_en`` leaves: a net of more than
  ``ROUTE_SCAN_ENABLE_LOADS`` (32) loads, most of them SE pins, is split by
  place into groups of up to 32, each behind its own ``BUFx4``, whatever
  its estimate (``scan_enable_nets`` and ``split_wide_nets`` in
  ``flow/repair.tcl``).

Run
---

The run reused the previous layout's synthesis, floorplan, grid,
placement, scan, tree and global route (flow at d87bda6), copied from its
build folder, since none of their inputs had changed. ``make signoff``
rebuilt from the repair before the route on.

The repair before the route added 2,174 cells in its first session (4,314
with the fanout limit, 1,379 on the layout before): ``repair_design`` found
839 slew violations at the 30% margin and inserted 1,005 buffers in 503
nets and resized 357 cells, no net was wide at the 25% split margin, 346
``scan_en`` leaves were split with 905 buffers, and 276 tie cells went in.
Setup on the estimate was +7.6 ps after the setup session (+10.0 ps on the
layout before) and -9.2 ps after the hold session's 599 buffers (-3.5 ps).
The route ended with 0 violations after 5 passes:

.. code-block:: text

   pass      0      1      2    3   4
   left 34,149  3,937  2,335   32   0     2 h 04 min 46 s, 13 threads, peak 47.8 GB

The Vt swap on the extracted wires took setup at SS from -21.4 to +18.1 ps
with 202 cells to SLVT and left 5 pins within 10% of the slew limit, the
worst at 294.9 ps.

Results
-------

``make signoff`` on a clone at commit d1005fd, from the repair before the
route on (3 h 33 min with the own checks beside the sign-off run). The
sign-off run said SIGNOFF FAIL, 23 passed: every slew and capacitance item
passed at every corner, and ``electrical`` failed only because the pending
list still held its row, which the sign-off run reports as a failure once
nothing fails under a row. The row is gone, and the sign-off run was
repeated on the same layout with the new list (section "Second sign-off
run").

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - layout before (flow at d87bda6)
     - this layout (flow at d1005fd)
   * - slew, worst pin at SS, TT, FF (limit 320 ps)
     - 340.3 (5 over), 309.2, 329.3 (21 over)
     - 284.4, 260.9, 270.1 ps
   * - setup at SS
     - +14.4 ps
     - +18.3 ps
   * - hold at SS, TT, FF
     - +14.3, +8.8, +3.4 ps
     - +15.4, +9.3, +3.7 ps
   * - insertion delay, mean, skew at SS (``make check-clock``)
     - 361.3, 334.9, 64.8 ps
     - 360.1, 334.0, 63.1 ps
   * - clock-pin slew at TT, port skew at SS
     - 51.7, 35.1 ps
     - 54.4, 33.9 ps
   * - IR drop VDD, VSS at the workload; power
     - 1.682%, 1.568%; 91.70 mW
     - 1.682%, 1.568%; 91.74 mW
   * - cells placed, SLVT share (``make check-slvt``)
     - 144,071, 20.58%
     - 144,798, 20.44%
   * - cell area, wire length
     - 21,953 um2, not recorded
     - 22,048 um2, 874,900 um
   * - router violations
     - 0 after 7 passes, 2 h 09 min, 47.8 GB
     - 0 after 5 passes, 2 h 05 min, 47.8 GB

The other items came out as on the layout before: ``rtl`` left the same
44 cycle-0 differences on trellis ``end_cost`` registers and ``drc`` the
same 46 M4.S.2 markers inside the SRAM abstracts, both ``tool:`` rows;
``mutants`` stayed at 25 of 30 and ``goals`` at a mixed-stream rate of
0.5458. Of the own checks, only ``check-clock`` failed (SS insertion); the
scan shift (12 of 12 chains), the four-state run, the SLVT share, the
macro pin spacing, the floorplan check and the hand-off views passed.

The ten worst setup paths of each mode at SS on the flow's own extraction
(``make worst-paths``; the flow reads setup 7 ps lower than sign-off):

.. code-block:: text

   mode    slack ps stages  startpoint -> endpoint
   func        10.9     13  lvl_ready -> u_lvl_out.u_skid.spare_data[118]$_DFFE_PP_/D
   func        11.6     13  lvl_ready -> u_lvl_out.u_skid.spare_data[120]$_DFFE_PP_/D
   func        12.4     13  lvl_ready -> u_lvl_out.u_skid.spare_data[107]$_DFFE_PP_/D
   func        12.5     13  lvl_ready -> u_lvl_out.u_skid.spare_data[108]$_DFFE_PP_/D
   func        12.7     13  lvl_ready -> u_lvl_out.u_skid.spare_data[103]$_DFFE_PP_/D
   func        12.7     13  lvl_ready -> u_lvl_out.u_skid.spare_data[123]$_DFFE_PP_/D
   func        15.3     13  lvl_ready -> u_lvl_out.u_skid.spare_data[15]$_DFFE_PP_/D
   func        15.3     13  lvl_ready -> u_lvl_out.u_skid.spare_data[16]$_DFFE_PP_/D
   func        16.1     13  lvl_ready -> u_lvl_out.u_skid.spare_data[121]$_DFFE_PP_/D
   func        16.2     13  lvl_ready -> u_lvl_out.u_skid.spare_data[23]$_DFFE_PP_/D
   shift      481.9      6  rst_n -> u_apb_regs.u_reset_sync.meta$_DFF_P_/D
   shift      988.9      2  u_apb_regs.acknowledge$_DFFE_PP_/QN -> u_apb_regs.u_acknowledge_sync.meta$_DFF_P_/D
   shift      993.4      2  u_apb_regs.request$_SDFFE_PP0P_/QN -> u_apb_regs.u_request_sync.meta$_DFF_P_/D
   shift     4851.0     18  rst_n -> u_lane_gen[0].u_lane.slot_address[0][1]$_DFFE_PP_/D
   shift     4862.0     26  rst_n -> u_lane_gen[1].u_lane.g_traceback[1].u_traceback.classes[10]$_DFFE_PP_/D

Not done: the band trim of the record "Clock tree structure" is not in this
layout, and the run again reused the earlier stages instead of starting
from a fresh clone.

Second sign-off run
-------------------

``signoff run signoff/rdoq.toml --out build/signoff/rdoq -j 14`` on the same
layout in the same clone, after the pending list had lost its
``electrical`` row (commit 7e3bf14), took 44 min:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1212 s
   OPEN  mutants      1 of 2 items passed
   OPEN  rtl          6 of 7 items passed
   OPEN  drc          3 of 4 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN rdoq (not signed off): 24 passed; open: mutants, rtl, drc, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's to the digits given above. The own
checks were not repeated.
