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

Neither net changed between the global route and the final layout (same
cells, same places). Two kinds of net make up every pin that the routed
layout put within 10% of the limit:

- Long nets of x1 drivers (``AO22x1``, ``AOI21x1``, ``INVx1`` and one
  flip-flop output) with one or two loads. The repair worked 20% below the
  limit, 256 ps, and the worst of them read 254 ps in its session. Routed,
  it read 340 ps, a step of 34%.
- ``scan_en`` leaves of 68 to 105 SE pins behind a ``BUFx24``. The
  extracted wire has half the estimated capacitance, yet the far pins'
  slew is half again as high, so the step comes from the wire's
  resistance along a spread net, which the estimate does not see.

Fix
---

- ``ROUTE_SLEW_MARGIN`` goes from 20% to 30%, the least that brings a step
  of 34% under the limit.
- A first run also held every net to 32 loads (``set_max_fanout`` ahead of
  ``repair_design``). The repair found 733 slew and 633 fanout violations,
  inserted 2,133 buffers in 1,021 nets, and the split of wide nets then
  took 641 more. Setup on the estimate fell from -9.2 ps to -866.2 ps,
  through data nets where the fanout repair had chained ``BUFx2`` buffers
  of 22 and 32 loads between the existing wire buffers:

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
