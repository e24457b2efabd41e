Cefalonia-RDOQ integration notes
================================

``rdoq`` is one flat ASAP7 block with two lanes and eight SRAM macros. It
takes transform units on ``coef_*`` from the quantizer and one bin-cost table
per slice on ``bins_*`` from the context model, and sends levels and each
unit's rate-distortion cost on ``lvl_*`` to the entropy coder. Registers are on
an APB3 port in their own clock domain. What the block does at its ports and
registers is specified in the interface note (Cefalonia-RDOQ interface), and
these notes give what the chip needs to place, clock, supply and test it.

The block is not signed off. Pin positions below come from the first routed
layout (flow at commit 5b8ad9b on the RTL of 4359f05), whose pin constraints
every later layout keeps. Clock, drop and view figures come from release
1.2 (RTL of commit b99a126, flow at 071fd6b, record "Capture clock step"),
unless a row names another run.

Outline and pins
----------------

The outline is 298.512 x 186.570 um (55,693 um2), from the 54% starting
utilization at RTL freeze (``make floorplan``, ``outline.txt``). The long side
runs west to east. The six 84 um tall macros form a band along the north edge.

Pins are placed by ``flow/pins.tcl``, which gives each group an edge and a
span and leaves the order inside the span to the pin placer. Positions below
are read from ``final.def`` of the routed layout. Signal pins are on M4 on the
west and east edges and on M5 on the south edge, and the clock is on M7.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - west
     - M4
     - ``coef_valid``, ``coef_ready``, ``coef_data[127:0]``
     - y 48.0 to 89.7
   * - east
     - M4
     - ``lvl_valid``, ``lvl_ready``, ``lvl_last``, ``lvl_tag[7:0]``,
       ``lvl_cost[31:0]``, ``lvl_data[127:0]``
     - y 25.4 to 101.4
   * - south
     - M5
     - ``scan_in[11:0]``
     - x 5.1 to 6.1
   * - south
     - M5
     - ``test_mode``, ``scan_en``
     - x 59.6 to 59.7
   * - south
     - M5
     - ``rst_n``, ``bins_valid``, ``bins_ready``, ``bins_last``,
       ``bins_data[63:0]``
     - x 123.2 to 149.2
   * - south
     - M5
     - ``pclk``, ``presetn``, ``apb_*``
     - x 149.3 to 189.0
   * - south
     - M5
     - ``scan_out[11:0]``
     - x 238.8 to 239.9
   * - north
     - M7
     - ``clk``
     - x 149.3, at the centre
   * - top
     - M9
     - ``VDD``, ``VSS``
     - one pin under each bump (section "Power")

Signals use M1 to M7. M8 and M9 carry power only, so the chip must route no
signal over the block on those layers.

Clock
-----

``clk`` enters at the north centre on M7 and drives one tree, with every
register and macro clock pin of the core domain. ``pclk`` has its own small
tree for the APB registers. The two clocks are asynchronous. Control signals
cross between them through two-flop synchronizers, and the snapshot of the
counters is held still while the APB side takes it (plan, section "Clocks,
resets and test").

The figures are from ``make check-clock`` on ``final.odb`` with ``final.spef``
of release 1.2 (record "Capture clock step"). Its tree stage groups the
clock gates by four within 30 um, buffers the trunk wires at least every
50 um and trims the delay buffers back to its best round (record "Clock
gate groups and tree buffer distance"); release 1.1 gave 344.0 ps and
78.3 ps at SS. The arrivals carry the constraints' 5% late derate.
The specification's limits are 350 ps insertion delay and 80 ps skew, binding
at SS.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (latest)
     - mean arrival
     - skew, all sinks
     - skew, registers alone
   * - SS
     - 332.8 ps
     - 299.7 ps
     - 70.1 ps
     - 59.3 ps
   * - TT
     - 264.4 ps
     - 236.8 ps
     - 59.3 ps
     - 51.0 ps
   * - FF
     - 232.3 ps
     - 203.1 ps
     - 58.6 ps
     - 51.0 ps

The figures are from ``make check-clock`` on ``final.spef``. The macro clock
pins are taken off the tree and fed about 20 ps ahead of the mean register
arrival (276.9 to 308.1 ps at the tree stage against a mean register
arrival of 309.3 ps, ``cts_clock.txt``). At SS the earliest macro pin,
lane 1's first survivor macro, arrives 36.9 ps ahead of the mean and sets
the earliest sink, so the skew over all sinks is 10.8 ps above the
registers' own. Three clock buffers are a slower flavour than the rest of
the tree: the Vt swap on the routed database stepped them to give two
clock gate enables their setup time (record "Capture clock step").

Port timing budgets
-------------------

Every port delay is referenced to ``clk`` or ``pclk`` as it arrives at a port
register near the mean arrival (``at_mean_arrival``), so the block's insertion
delay is already inside the budget. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and every output carries 5 fF. Minimum delays are zero throughout.

.. list-table:: Functional mode (``test_mode`` and ``scan_en`` low)
   :header-rows: 1

   * - ports
     - clock
     - external delay
   * - ``coef_valid``, ``coef_data`` in, ``coef_ready`` out
     - ``clk``, 1.122 ns
     - 450 ps
   * - ``bins_valid``, ``bins_data``, ``bins_last`` in, ``bins_ready`` out
     - ``clk``
     - 500 ps
   * - ``lvl_*`` out, ``lvl_ready`` in
     - ``clk``
     - 560 ps
   * - ``apb_*`` in and out
     - ``pclk``, 10 ns
     - 4.0 ns
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk``
     - 449 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``pclk``
     - 4.0 ns
   * - ``rst_n``, ``presetn``
     - none
     - at most 1.122 ns to the synchronizers, no hold check, because both
       resets are asserted asynchronously

.. list-table:: Scan shift (``test_mode`` and ``scan_en`` high)
   :header-rows: 1

   * - ports
     - clock
     - external delay
   * - every input and output of the core domain, ``scan_*[10:0]`` included
     - ``clk``, 10 ns
     - 4.0 ns
   * - ``presetn``, ``apb_*``, ``scan_in[11]``, ``scan_out[11]``
     - ``pclk``, 10 ns
     - 4.0 ns

Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes, with 5%
OCV (10% on the macros). Paths between ``clk`` and ``pclk`` are held to
1.122 ns without hold checks, because each ends in a synchronizer.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer. The rules are in the interface note, section
"Resets". In short:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - alone, it
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``pclk`` cycles
     - drops every unit in flight (a unit part way out on ``lvl_*`` ends
       without ``lvl_last``), both table banks and pending error events.
       ``coef_ready``, ``bins_ready`` and ``lvl_valid`` fall on the second
       ``clk`` edge after ``rst_n`` falls, and the readies rise on the fifth
       edge after it rises. APB accesses other than reads of ``ID`` and
       ``STATUS`` get ``apb_pslverr`` while the APB side sees the reset.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - clears ``ERROR`` and the APB side's copies of the counters and leaves
       the core running. Error events raised meanwhile reach ``ERROR`` after
       the reset.

After a core reset the system must send the current slice's table again and
mark the next unit ``slice_start``. The same core reset is the recovery from
a ``DESC`` error on a ``slice_start`` unit, and a ``TABLE`` error needs the
same table sent again before any later one (interface note, section
"Bin-cost tables").

Test
----

``test_mode`` is held high in every test mode and low in function. It takes
``rst_n`` and ``presetn`` straight to the internal resets, past the
synchronizers. ``scan_en`` selects shift and opens every clock gate. Twelve
chains are stitched after placement. Every scan flop is ``SDFH``, which shifts
on the rising edge and has only ``QN``, so each stage inverts the shifted data.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 10
     - ``clk``
     - 2,215
     - inverted
   * - 11
     - ``pclk``
     - 96
     - as shifted in

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Lengths and
polarities are from ``make scan-sim`` on ``final.v``, which shifted a pattern
through all twelve chains and passed. The four flops of the two reset
synchronizers that take the asynchronous reset are the only flops outside the
chains. Shift runs at 100 MHz on both clocks.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, fed from C4 bumps at
50 um pitch over the outline, the first 25 um in from the lower-left corner,
with VDD and VSS in a checkerboard (VDD where row plus column is even).
``scripts/bump_map.py`` writes the bump map (``bumps.csv``) from the outline,
and the grid stage reads the bump positions and nets from that file alone.
On this outline that gives six columns and four rows, 12 VDD and 12 VSS bumps.
Each bump becomes a pin on the M9 straps of its own net under a 16 um pad,
one box a strap (two or three straps of 2 um at 6.25 um pitch). The
sign-off drop analysis takes its supply points from these pins
(``scripts/power_sources.tcl``).

.. figure:: figures/bump_map.png

   Bump map over the outline, drawn by ``make bump-picture``
   (``scripts/bump_picture.py``) from ``outline.txt`` and ``bumps.csv`` of
   the floorplan at RTL freeze.

The specification allows 3% static drop per rail at 1.25 times the peak
workload's power, which is 2.4% at the workload's power. The block is held to
the whole of it, with ideal supplies at the bumps. The chip's drop up to the
bumps adds to the block's, so the limit must be shared out between the levels
at integration.

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD
     - VSS
     - run
   * - release 1.2 (flow at 071fd6b), peak workload (91.35 mW at TT)
     - 1.679% (11.8 mV), worst at lane 0's table macro (75.0, 51.3 um)
     - 1.565% (11.0 mV), same place
     - sign-off ``ir``, record "Capture clock step"
   * - same, scaled linearly to 1.25 times the power (not measured)
     - 2.10%
     - 1.96%
     - from the row above
   * - release 1.1 (flow at bd41366), peak workload (91.57 mW at TT)
     - 1.681% (11.8 mV), worst at lane 0's table macro (75.0, 51.3 um)
     - 1.567% (11.0 mV), same place
     - sign-off ``ir``, record "Release 1.1"
   * - third layout after release 1.0 (flow at c0a8d2b), peak workload (91.57 mW at TT)
     - 1.681% (11.8 mV), worst at lane 0's table macro (75.0, 51.3 um)
     - 1.567% (11.0 mV), same place
     - sign-off ``ir``, record "Level buffers and band trim"
   * - second layout after release 1.0 (flow at d1005fd), peak workload (91.74 mW at TT)
     - 1.682% (11.8 mV)
     - 1.568% (11.0 mV)
     - sign-off ``ir``, record "Slew margin and scan_en leaves"
   * - layout after release 1.0 (flow at d87bda6), peak workload (91.70 mW at TT)
     - 1.682% (11.8 mV)
     - 1.568% (11.0 mV)
     - sign-off ``ir``, record "Slew margin, tree trim and scan port buffers"
   * - release 1.0 layout, peak workload (91.68 mW at TT)
     - 1.682% (11.8 mV)
     - 1.568% (11.0 mV)
     - sign-off ``ir``, record "Single-route flow"
   * - same, scaled linearly to 1.25 times the power (not measured)
     - 2.10%
     - 1.96%
     - from the row above
   * - second layout with 2 um M9 straps, peak workload (91.5 mW at TT)
     - 1.68% (11.8 mV), worst at lane 0's table macro
     - 1.57% (11.0 mV), same place
     - sign-off ``ir``, record "ECO on the second layout"
   * - same, scaled linearly to 1.25 times the power (not measured)
     - 2.10%
     - 1.96%
     - from the row above
   * - same, floorplan estimate
     - 1.75%
     - 1.67%
     - ``make ir-floorplan``
   * - second layout with 8 um M9 straps (over the kit's maximum width)
     - 1.70% (11.9 mV)
     - 1.50% (10.5 mV)
     - sign-off ``ir``, record "Second layout sign-off run"
   * - first layout, peak workload (86.3 mW)
     - 0.90% (6.30 mV)
     - 1.02% (7.17 mV)
     - sign-off ``ir``, record "Whole sign-off run"

Percentages are of 0.70 V. The macros are counted at the specification's
figures (4.0, 2.5 and 1.2 mW), so the macro share is an estimate.

The drop maps below are from release 1.2 (``make drop-maps``,
``scripts/drop_map.py``, from the node voltages of that run's ``ir``
check).
Each pixel is 1 um and shows the worst drop of the cell terminals in it, from
blue (none) to red (the rail's worst); the macros' areas are dark, since
each macro is one node at its supply terminal. The worst point of both
rails is the supply terminal of lane 0's table macro
(``u_lane_gen[0].u_lane.u_table.u_macro``, marked with a cross): 11.8 mV
(1.68%) on VDD at (75.0, 51.3) um and 11.0 mV (1.57%) on VSS at (75.0,
50.9) um. Among the standard cells the drop reaches about half of the
rail's worst (green), mostly in the lower half of the logic area.

.. image:: figures/drop_VDD.png

.. image:: figures/drop_VSS.png

Views
-----

``make views`` writes the hand-off views from the final database into
``build/rdoq/views/``:

- ``rdoq.gds``, the layout, with the SRAM macros left as their abstracts
  (the kit's fakeram macros have no GDS).
- ``rdoq.lef``, the abstract with pins and obstructions.
- ``rdoq_SS.lib``, ``rdoq_TT.lib`` and ``rdoq_FF.lib``, Liberty timing
  models of the functional mode, each written in a session with one corner.
- ``rdoq.v``, the netlist without physical cells, and ``rdoq_physical.v``,
  the netlist with them.
- ``rdoq_SS.spef``, ``rdoq_TT.spef`` and ``rdoq_FF.spef``, parasitics per
  corner.
- ``rdoq_func.sdc`` and ``rdoq_shift.sdc``, the constraints of each mode.

The views need the whole flow first (``make final``), which takes hours.
They were built from release 1.2 (record "Capture clock step") and read
back: the abstract under a top that holds one instance, the netlists and each mode's
constraints on their own. Every judged port group of each model agrees with
the flat block's port timing within 5 ps; the ``scan_*`` outputs' latest
arrival within 0.4 ps. On release 1.0 the models gave that arrival 12.9,
14.7 and 15.8 ps early: each ``scan_out`` pin was driven over a run of up to
234 um, and a model's output arc is the driver's own table with the wire's
capacitance on the pin and no wire resistance, so the 5 fF outside was
charged as if it hung on the driver. Each ``scan_out`` pin now has a port
buffer beside it. The same holds for any output whose last driver stands far
from its pin: the block's other outputs have their port buffers 2.5 to 5 um
from their pins.

Open items
----------

- The sign-off deck marks 46 M4 spacings inside the kit's SRAM abstracts,
  between a signal pin and the macro's own supply pin; the block's own M4
  keeps its spacing to the macros' supply pins (``make check-macro-pins``).
- Insertion delay and skew at SS pass with 332.8 and 70.1 ps against 350
  and 80 ps; the skew margin is 9.9 ps.
- Setup passes with 2.1 ps at SS, at a clock gate enable, and hold with
  7.4 ps at FF, against the Vt swap's 12 ps hold margin (sign-off run of
  release 1.2, record "Capture clock step"); flat timing of the block
  inside a top has not been run.
- The mutant check catches 25 of 30 general mutants against a bar of 26.
- Mixed streams run at 0.55 coefficients per lane per cycle against the 0.99
  goal (review item DR-12).
- The design has two lanes and eight macros, not three and twelve.
