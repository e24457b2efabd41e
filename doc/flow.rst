Cefalonia-RDOQ implementation flow
==================================

We build ``rdoq`` with our own Yosys and OpenROAD scripts, one script a stage,
driven by make. Each stage reads the previous stage's database and writes its
own under ``build/rdoq/``, so any stage can be rerun alone. The settings of
every stage are in ``flow/config.mk``, grouped by stage. The kit is ASAP7, and
its platform files are read where they lie under ``$FLOW_HOME``.

.. list-table:: Stages through placement
   :header-rows: 1

   * - make target
     - script
     - writes
   * - ``synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``synth.v``, ``cells.txt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pins.tcl``
     - ``floorplan.odb``, ``outline.txt``
   * - ``bumps``
     - ``scripts/bump_map.py``
     - ``bumps.csv``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
   * - ``ir-floorplan``
     - ``flow/ir_floorplan.tcl``
     - ``ir_floorplan.txt``
   * - ``place``
     - ``flow/place.tcl``
     - ``place.odb``
   * - ``scan``
     - ``flow/scan.tcl``
     - ``scan.odb``, ``scan_chains.txt``
   * - ``detail-place``
     - ``flow/detail_place.tcl``
     - ``detail_place.odb``, ``place_timing.txt``
   * - ``congestion``
     - ``flow/congestion.tcl``
     - ``congestion.log`` (``congestion.rpt`` only where there is overflow)
   * - ``image``
     - ``flow/image.tcl``
     - ``doc/figures/placed.png``

Every OpenROAD stage sources ``flow/load.tcl``, which reads the slow-corner
Liberty of the three threshold flavours and of the macros, and the functional
constraints. A name in the constraints that matches nothing stops the stage,
and so does an endpoint or port that ``check_setup`` finds unconstrained.

Synthesis
---------

Yosys reads the files that ``design.json`` lists with ``read_slang`` and keeps
the hierarchy through technology mapping, so that ``cells.txt`` gives the cell
count of every module. The netlist is flattened only when it is written.
Mapping uses the slow-corner libraries of LVT, RVT and SLVT, and ABC maps for
delay at the 1,122 ps period. LVT comes first, so flops and ties are LVT.

Every flop maps to ``DFFHQNx*``, whose scan twin ``SDFHx*`` replaces it after
global placement. ``DFFHQx4`` has no scan twin and is kept out, as are the
kit's low-drive ``x1p`` and ``xp`` cells. Clock gates come from the RTL as
``ICGx1_ASAP7_75t_R`` inside ``rdoq_clock_gate``. Flops are named after the
register that they hold (``u_apb_regs.request$_SDFFE_PP0P_`` holds
``request``), which equivalence and the scan script rely on.

``scripts/cell_count.py`` also holds the SLVT share of the synthesized cells
to at most 32%. The floorplan check holds the placed cells to the same bar.

Constraints
-----------

The constraints are in picoseconds and femtofarads, split by mode and, inside
a mode, by clock and interface. Sign-off reads the same lists (``[[mode]]`` in
``signoff/rdoq.toml``), and the flow reads the functional list.

.. list-table::
   :header-rows: 1

   * - mode
     - files
   * - ``func``
     - ``func/clocks.sdc``, ``common/ports.sdc``, ``common/derate.sdc``,
       ``func/coef.sdc``, ``func/bins.sdc``, ``func/lvl.sdc``,
       ``func/apb.sdc``, ``func/scan.sdc``, ``func/reset.sdc``,
       ``common/crossings.sdc``
   * - ``shift``
     - ``shift/clocks.sdc``, ``common/ports.sdc``, ``common/derate.sdc``,
       ``shift/ports.sdc``, ``common/crossings.sdc``

In ``func``, ``clk`` runs at 1,122 ps and ``pclk`` at 10 ns, and
``test_mode`` and ``scan_en`` are held low. In ``shift`` both clocks run at
10 ns and both controls are held high. Every port budget counts from the mean
clock arrival at the registers (``at_mean_arrival``), so the same files serve
before and after the clock tree.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - mode
     - clock
     - delay (ps)
   * - ``coef_valid``, ``coef_data``, and ``coef_ready`` as an output
     - func
     - ``clk``
     - 450
   * - ``bins_valid``, ``bins_data``, ``bins_last``, and ``bins_ready``
     - func
     - ``clk``
     - 500
   * - ``lvl_*`` outputs, and ``lvl_ready`` as an input
     - func
     - ``clk``
     - 560
   * - ``apb_*`` inputs and outputs
     - func
     - ``pclk``
     - 4,000
   * - ``scan_in``, ``scan_out`` 0 to 10
     - func, shift
     - ``clk``
     - 40% of the period
   * - ``scan_in``, ``scan_out`` 11
     - func, shift
     - ``pclk``
     - 40% of the period
   * - every other data port, the resets included
     - shift
     - its domain's clock
     - 4,000

The minimum delay of every port is 0. Every input, the clocks included, is
driven by ``BUFx4_ASAP7_75t_R``, and every output carries 5 fF. Cells and nets
get 5% early and late derates, and the three SRAM macros 10%, since they have
only a typical Liberty view.

The exceptions, each with its reason above it in the file:

- ``rst_n`` and ``presetn`` are asynchronous in ``func`` and reach only their
  reset synchronizers. They are bounded to 1,122 ps with
  ``set_max_delay -ignore_clock_latency`` and have no hold check.
- Paths between ``clk`` and ``pclk`` are bounded to 1,122 ps in both
  directions and have no hold check. Every such path ends on a two-flop
  synchronizer or on a register that the snapshot handshake holds still for at
  least two cycles of the receiving clock, so one core cycle keeps the skew
  between the bits of a word well inside that window.
- ``test_mode`` and ``scan_en`` are held by case analysis, low in ``func`` and
  high in ``shift``.

Floorplan
---------

The outline comes from the first synthesis. The floorplan stage adds the
synthesized cell area, with every flop counted as the scan flop that will
replace it, to the macro area, and divides by the starting utilization of 54%.
That gives the core, and a 1.08 um margin on each side gives the outline at
1.6:1, long side west to east. The stage writes the figures to
``build/rdoq/floorplan.txt``.

.. list-table:: Outline at LANES = 2 (``floorplan.txt``, flow at this revision)
   :header-rows: 1

   * - item
     - value
   * - cells, as scan netlist
     - 17,537 um2
   * - macros (8)
     - 11,926 um2
   * - core
     - 296.352 x 184.410 um
   * - outline
     - 298.512 x 186.570 um
   * - starting utilization
     - 53.9%
   * - macro band
     - y 101.472 to 185.472 um
   * - channel width
     - 16.00 um
   * - logic strip width
     - 32.89 um

The six 84 um tall macros form one band flush with the north edge of the
core, lane 0 west of lane 1. Each lane holds, from the west, a logic strip, a
channel, the coefficient macro (R0, pins west), slot A's survivor macro back to
back with it (MY, pins east), a second channel, and slot B's survivor macro
(R0, pins west). The 128x64 bin-cost macro of each lane stands in the lane's
logic area, centred under the coefficient and slot A macros and halfway down
the logic area, clear of both channel mouths. Macros are found by master name
and their lane by the ``u_lane_gen[k]`` part of their instance name. The two
survivor macros of a lane are taken in name order, slot A first.

A channel must be at least 14 um wide, since the 525 pins of a coefficient
macro fill about 11 um of M3 and M5 tracks and a facing survivor pair about
12 um. We make every channel 16 um wide. The core is wider than two lanes need
at that width, so the spare band width (98.7 um) goes to three logic strips of
32.9 um: at the west end beside lane 0's coefficient channel, between the
lanes beside lane 1's coefficient channel, and at the east end. The input
logic can sit at the west end, the output logic at the east end, and the root
of the clock tree in the middle strip under the clock pin. The first layout
shared the spare width out among the channels (40.6 um each), which left about
13,900 um2 of the band empty and packed every cell into the 100 um below it.

The channels between macros carry soft placement blockages, so that global
placement leaves them to the macro buses and to buffers. Below each channel a
10 um deep partial blockage holds placement to 50% at the channel mouth. The
legalizer takes partial blockages as hard, so the detailed placement stage
removes them first. Rows stop 2 um short of every macro. Tap cells stand
every 25 um.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
   * - west, beside the logic area
     - ``coef_*``
   * - east, beside the logic area
     - ``lvl_*``
   * - south, west fifth
     - ``test_mode``, ``scan_en``, ``scan_in``
   * - south, second and third tenths to the centre
     - ``bins_*``, ``rst_n``
   * - south, centre to four fifths
     - ``pclk``, ``presetn``, ``apb_*``
   * - south, east fifth
     - ``scan_out``
   * - north centre, on M7
     - ``clk``

Signal pins are on M4 (west and east) and M5 (south). ``clk`` is on M7, so
that the trunk can run down over the macro band.

Power grid and bumps
--------------------

``scripts/bump_map.py`` writes the bump map from the outline: bumps at 50 um
pitch, the first at (25, 25) um from the lower-left corner, VDD where column
plus row is even and VSS where it is odd. The 298 x 186 um outline holds 6 x 4
bumps, and its lower corners are the farthest points from a bump of either
rail. The grid stage and the drop analysis read only this map.

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails over every row
   * - M5
     - vertical
     - 0.12
     - 10.8
     - straps over the whole core, joining the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the whole core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - mesh, pairs centred on every bump row and at eighths of the bump pitch
   * - M9
     - vertical
     - 2.0
     - 6.25
     - mesh, pairs centred on every bump column and at eighths of the bump pitch

Signals use M1 to M7, and M8 and M9 carry power only. A pair on M9 is centred
on each bump column, and the 16 um bump pad covers two or three straps of
each net. The bump is a pin with one box on each strap of its net under the
pad, and sign-off feeds the grid only there. M8 and M9 are at the kit's
maximum width of 2 um, so they take more straps instead. The second layout
drew M9 in 8 um straps, two pairs a bump pitch, which broke that maximum
(M9.W.5 in sign-off's ``drc``); eight 2 um pairs carry the same metal. The vias between M6 and M7 use a cut pitch of 0.078 um and
those between M8 and M9 one of 0.114 um, within the kit's cut spacing.

We sized the grid with a drop analysis at the floorplan (``make
ir-floorplan``). Before placement the rows are filled with filler cells in a
scratch session, and every cell below the macro band draws 2.6 W/mm2 for its
area, the logic area's density at the peak workload. Each macro draws its own
figure (4.0, 2.5 and 1.2 mW), which also stands for the band's 1.1 W/mm2. The
limit is 2.4% of the typical corner's 0.70 V at the workload's power, which is
3% at 1.25 times that power. The M5 to M7 straps keep the kit's usual widths,
narrow for the routes that leave the channels over the macros. M8 and M9
carry nothing else, so they are made wide, and the record in ``runs/`` gives
the drop before and after widening them.

Every M5 strap is joined to the M2 rails by a via stack at each row, which
blocks M3 and M4 tracks, so the M5 pitch is set from the drop budget rather
than at the densest that fits. The analysis counts the logic strips in the
band at the same 2.6 W/mm2. It gave, on the floorplan of this revision:

.. list-table:: Floorplan drop by strap pitch
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - VDD
     - VSS
   * - 5.4
     - 5.4
     - 1.08%
     - 1.19%
   * - 8.1
     - 8.1
     - 1.58%
     - 1.63%
   * - 10.8
     - 5.4
     - 1.80%
     - 1.69%
   * - 10.8
     - 10.8
     - 2.83%
     - 2.60%

We take M5 at 10.8 um and M6 at 5.4 um, which halves the via stacks and keeps
the estimate 25% below the 2.4% limit. The rows above were taken with the 8 um
M9 straps; with the 2 um straps the same estimate reads 1.75% on VDD and
1.67% on VSS. The estimate read 15% above sign-off's
drop on the first routed layout (1.19% against 1.02% on VSS).

Placement and scan
------------------

Before placement every port gets a buffer (``buffer_ports``, and by hand for
``test_mode`` and ``scan_en``, which are under case analysis). Global
placement runs once without the pins, the pins are placed again against the
cell locations, and a routability-driven global placement follows at a target density of 0.56,
close to the average over the rows outside the channels, so that the cells
spread into the band's logic strips. ``repair_design`` then fixes slew,
capacitance and fanout with the wires estimated from placement. Setup is
repaired only after the scan swap, in the detailed placement stage.

The scan stage (``flow/scan.tcl``) swaps every ``DFFHQNx*`` for the
``SDFHx*`` of the same drive and threshold. With ``SE`` low the scan flop's
``QN`` is the plain flop's, so the function does not change. The four flops
with asynchronous reset in the two reset synchronizers stay as they are.

Chains are stitched by location. The flops of ``clk`` are cut into eleven
vertical strips of equal flop count, and each chain runs up the west half of
its strip and down the east half, so that both of its ends lie near the south
edge and its scan ports. The flops of ``pclk`` form chain 11 the same way.
``SDFH`` has only ``QN``, so every stage inverts the shifted data. A flop fed
from the other clock domain whose output reaches a single flop is a
synchronizer's first stage, and its second stage always follows it in the
chain, so that the first stage feeds nothing else. No chain ends on a flop fed
from the other domain. ``scan_chains.txt`` lists every chain in shift order.
Each chain ends on a buffer beside its last flop, whose run to the south
edge (up to 234 um on the release layout) ends on a port buffer
(``PORT_BUFFER``) at the ``scan_out`` pin, as every other output does. Ended
on the port itself, the run had no slew limit that ``repair_design`` saw,
and the hand-off timing model, whose output arc is the driver's own delay
table with the wire's capacitance on its pin, read the ``scan_*`` outputs up
to 15.8 ps early against the flat block (record "Slew margin, tree trim and
scan port buffers", section "Timing models of the scan outputs").
The stage then builds the ``scan_en`` buffer tree with ``repair_design``, with
the case analysis taken off for that session only.

Detailed placement first repairs setup (``repair_timing``) on the
placement-estimated wires, now that the scan flops are in, then legalizes,
mirrors cells to shorten wires and checks the placement. ``check_power_grid``
then holds every cell and macro to a grid in one piece on each supply.
Timing is reported at the slow corner with ideal clocks and wires estimated
from placement (``place_timing.txt``).

Clock tree
----------

The clock tree stage (``flow/cts.tcl``) starts from the placed database with
the slow, typical and fast corners loaded. Before the tree is built:

- The eight macros' clock pins are taken off the clock, so that the tree
  builder does not balance them on a tree of their own.
- Every clock gate with more than 32 registers is cloned. Its registers are
  split by recursive bisection of their positions into groups of at most 32,
  and each clone, placed at its group's centre, takes one group. Synthesis
  gives one gate to each enable, and the forward-pass gate of a lane clocked
  about 3,900 registers, whose subtree set the latency of the whole tree. The
  builder still puts two buffer levels below every gate (a root buffer and
  its leaf buffers), about 65 ps at SS.
- Every gate and clone becomes ``ICGx2_ASAP7_75t_SL``. Synthesis maps the
  wrapper to the smallest RVT gate, which is a stage of every gated clock path.
- ``scan_en`` and ``test_mode`` are repaired for slew and fanout with their
  case analysis taken off, because the clones' ``SE`` pins joined the
  ``scan_en`` tree after the scan stage had buffered it.

``clock_tree_synthesis`` then builds one tree for ``clk`` and one for
``pclk`` from SLVT buffers, and balances the gates' subtrees against the
ungated registers. A leaf buffer drives at most 32 ungated registers within
50 um, or at most four clock gates within 30 um (``CTS_GATE_CLUSTER_SIZE``,
``CTS_GATE_CLUSTER_DIAMETER``), and the trunk wires get a buffer at least
every 50 um (``CTS_BUFFER_DISTANCE``). The builder's own choice let a leaf's
four gates lie up to 168 um apart, and the leaves' outputs then spread over
63 ps (record "Clock gate groups and tree buffer distance"). The record
"Clock tree structure" compares the trees built before that.

After the tree:

- A buffer under the north-edge clock pin drives the trunk over the macro
  band, which the port's driver would otherwise carry.
- The SDC is read again with ``clock_tree_built`` set, so that the port
  budgets count from the mean register arrival.
- Every buffer of the two trees whose loads are all buffers (the levels
  above the leaves), below the builder's root buffer and other than a delay
  buffer, becomes ``BUFx16f_ASAP7_75t_SL`` (``CTS_LEVEL_BUFFER``). The
  builder gives every level the root buffer's size (``BUFx12``), and the
  levels drive the trees' long wires (record "Clock tree structure", section
  "Tree level buffers").
- Delay buffers are taken out by measurement. The builder pads the ungated
  registers' tree with a chain of five delay buffers and overshoots: those
  registers arrived up to 10 ps after the latest gated one and set the
  insertion delay. Each round takes the registers within 20 ps of the latest
  (``CTS_TRIM_BAND``), latest first, and removes the delay buffer nearest to
  the first of them that has a removable one on its clock path. A buffer is
  removable when all its registers, without its delay, still arrive no
  earlier than the earliest register or 70 ps under the latest
  (``CTS_TRIM_SKEW``), whichever is lower. The rounds end when no register in
  that band has such a buffer (record "Clock tree structure", sections
  "Delay buffer trim" and "Band trim"). A removal can raise the latest
  register, so the removals after the last round with the lowest latest
  arrival are undone, each buffer rebuilt where it stood.
- Each macro gets an SLVT buffer beside its clock pin, fed from the register
  tree (reached from the clock through buffers only) at the net that puts the
  macro 20 ps ahead of the mean register arrival. The choice is measured and
  corrected in up to four rounds, since the wire from the tree to the band is
  long. ``cts_macro_clocks.txt`` lists each macro's arrival.
- Setup and then hold are repaired at the three corners, with 10 ps and 15 ps
  of margin, and the cells are legalized again.
- ``cts_clock.txt`` gives the latest, earliest and mean register clock
  arrival and the macro clock pins' arrivals at SS as the stage leaves
  them, after the macro clocks, the repair and legalization.

The scan hold stage (``flow/scan_hold.tcl``) reads the ``shift`` constraints
and repairs hold on the scan paths, which are timed only in that mode, to
15 ps by the placement estimate (``SCAN_HOLD_MARGIN``). A run at 17 ps
inserted 270 buffers instead of 33, but the worst hold path at FF, a
flop's output straight into the next flop's scan input, came out at 7.2 ps
instead of release 1.1's 11.0 ps: the stage had inserted nothing on it at
either margin, and the new route made its capture clock 4.0 ps later (record
"Scan hold margin of 17 ps, routed").

Routing and finishing
---------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing holds
back 55% of M2's capacity, 45% of M3's, 40% of M4's, 30% of M5's and 25% of
M6's and M7's (``ROUTING_LAYER_ADJUSTMENTS``). M2 carries the cells' pin
access and is held back most. The first layout used 25% on every layer, which
filled M2 to M4 to 41, 35 and 32% and left M7 at 0.5%, and the detailed
router's first pass then ended with 55,000 violations, mostly on M2 and M3.
The global route stage repairs electrical rules and setup on the routed
wires, inside an incremental global route. It does not repair hold, because
that repair ran for over 20 minutes without finishing one pass on this design.
The incremental route may end congested, since it reroutes only the
repaired nets; on the layout of ``c56691e`` it stopped with ``GRT-0116``
where the first route had no overflow. The stage then routes the whole
design again, and that route stops the stage on any overflow. The repair
stage's ``edits`` and ``setup`` steps end their incremental routes the same
way, since the step after each begins with a whole route.
Hold is repaired after the clock tree and before the route.

The flow routes in detail once. Until the record "Single-route flow" it
ran the router three times (the route stage's single pass, then two ECO
rounds that each destroyed every wire and routed the repaired database
afresh), about nine hours from a clean checkout. The repairs that those
rounds made on routed wires are now made before the route, on the global
route's estimate, by ``flow/route_repair.tcl`` (``make route-repair``) at
SS, TT and FF together:

- Tie cells. Synthesis maps each constant to one tie cell a module, and one
  tie-low net reached 129 inputs of a lane's rate unit, 431 ps of slew once
  routed. Each load gets a tie cell of its own beside it
  (``repair_tie_fanout``).
- Slew, with the case analysis on ``scan_en`` and ``test_mode`` taken off,
  so that the gate clones' SE pins are seen, and with a 30% margin
  (``ROUTE_SLEW_MARGIN``). The estimate reads long nets of weak drivers
  low: at 10% the release layout kept two ``AO22x1`` nets of the output
  unit that went 4 to 15 ps over the limit at SS once routed, and at 20%
  the next layout kept two of 108 and 120 um that read 254 ps here and
  340 ps routed, a step of 34%.
- Wide nets. ``repair_design`` leaves some buffered nets of 40 to 96 loads
  spread over up to 50 um, which went over the limit once routed. Where a
  net of more than ``ECO_SPLIT_LOADS`` (12) loads has a pin within
  ``ROUTE_SPLIT_MARGIN`` (25%) of the limit, its loads are split by place
  into groups of up to 12, each behind its own ``ECO_SPLIT_BUFFER`` at the
  group's centre.
- ``scan_en`` leaves. A net of more than ``ROUTE_SCAN_ENABLE_LOADS`` (32)
  loads, most of them SE pins, is split the same way into groups of up to
  32, whatever its estimate. Such leaves of 68 to 105 SE pins read 204 ps
  here and 302 to 332 ps routed at SS. A fanout limit of 32 on every net
  in ``repair_design`` did the same for these leaves, but it also chained
  ``BUFx2`` buffers into data nets, and setup on this estimate fell to
  -866 ps before the setup repair (record "Slew margin and scan_en
  leaves").
- Clock pins over 55 ps at TT (sign-off allows 60 ps). A leaf buffer more
  than 20 um from the centre of its sinks moves there, and any other takes
  the next drive in ``ECO_CLOCK_BUFFERS``. The tree builder left one gated
  leaf buffer 71 um from its eleven registers.
- Slew again, then setup with 10 ps of margin (``ROUTE_SETUP_MARGIN``),
  inside an incremental global route.
- Hold with 15 ps of margin (``ROUTE_HOLD_MARGIN``) on the placement's
  estimate, since hold repair on the global route's estimate ran for over
  20 minutes without a pass; then a new global route gives every net its
  guides.

The stage runs in three OpenROAD sessions (``edits``, ``setup``, ``hold``).
Once parasitics are estimated, every edit made outside a resizer command
marks nets as stale, nothing clears the mark, and the resizer's next
command stops with ``EST-0104``; each session therefore times and repairs
before it edits. ``repair_tie_fanout`` needs the detailed placer's grid,
which its first run builds, and stopped with SIGFPE without it.

The route stage (``flow/detail_route.tcl``) routes the repaired database
(``ROUTE_INPUT``) until no violation is left or the pass numbered
``DETAIL_ROUTE_PASSES`` (64) ends, with 13 threads
(``DETAIL_ROUTE_THREADS``), pinned, since the router's result can depend on
it. A whole route peaked at 47.8 GB, so ``scripts/swap.sh`` first adds a swap
file under ``/var/cache/rdoq`` where memory and swap together are below
96 GB (``DETAIL_ROUTE_MEMORY_GB``). Only root can add one, and without it
the stage stops before the router starts. The router writes the database
after each pass (``detail_route_passes/``), so that a run stopped from
outside keeps its last pass.

The route's wires are extracted in a session of their own
(``flow/eco_extract.tcl``, ``route_input.spef``), because
``extract_parasitics`` rewrites the wires of the database that it reads and
drops the router's patches. A first ECO wrote its database after extracting
in the same session, and its route then found 1.7 million violations in the
first 30% of the die.

Setup, hold and slew left after the route are closed without routing by a
Vt swap (``flow/eco_vt.tcl``, ``make route-vt``), timed on the extracted
wires, read once for each corner. A Vt twin has the same footprint and
pins, so the stage keeps every wire. Drivers of nets with a pin within 10%
of the slew limit take SLVT, hold buffers included, as long as the worst
hold slack stays at least ``ECO_HOLD_MARGIN`` (12 ps) or, where it is below
that already, does not fall; cells on setup paths under the setup margin
(``ECO_SETUP_MARGIN``, 10 ps) take SLVT unless the hold TNS gets worse; and
cells on hold paths under ``ECO_HOLD_MARGIN`` at some corner step to a
slower flavour, one flavour at a time, where the step raises the hold slack
of the path's endpoint, the worst hold slack does not fall and the worst
setup slack stays at least ``ECO_SETUP_MARGIN`` or does not fall. That last
step took failing paths only up to the layout of record "Level buffers and
band trim", which passed hold at FF by 0.012 ps; the margin leaves room for
the block's hold inside a top, which the sign-off command's closing help
(section "asap7, at 20,000 cells and more") puts 4 to 6 ps below the
block's own in flat timing at a top. Scan flip-flops may swap, although
``SDF*`` stays on the dont-use list for synthesis; clock gates and latches
keep their flavour. The final stage reads the swap's database
(``FINAL_INPUT = route_vt``).

A setup path that the cell swaps leave failing gets a capture clock step
before the hold steps. Such a path can end at a clock gate's enable, whose
clock comes from the gate tree some 100 ps ahead of the register that
launches into it (record "Capture clock step"). The buffers of the
endpoint's capture clock step to a slower flavour, from the leaf buffer up
and one flavour at a time, until the endpoint passes. A step stays only if
the endpoint gains, the setup TNS does not fall, no hold path fails, the
buffer's sinks stay within ``ECO_CLOCK_SLEW_PS`` and the clock's latest
arrival and skew at SS stay ``ECO_SKEW_MARGIN_PS`` (5 ps) inside the
specification's 350 and 80 ps. A slower buffer only delays its sinks, so
the earliest arrival never falls, and ``make check-clock`` measures the
result on the final database.

The ECO rounds (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``make eco``,
``eco2``, ``eco3``) stay in the Makefile, off the flow's path, for a repair
that the swap cannot make. A round repairs a routed database on its
extracted wires with the same repairs, then destroys every signal wire,
keeps the guides and routes the whole database again
(``ECO_ROUTE_REROUTE = all``). Keeping the unchanged wires did not work:
the router's first three passes then route only the nets without wires, yet
each checks the whole die and takes as long as a full pass, and it stopped
with ``DRT-1231`` on pins beside new cells in every try (record "ECO on the
second layout"). A ``DRT-1231`` stop clears those nets' wires, writes the
database back to its input and exits with 3, and the Makefile runs the
route again, up to ``ECO_ROUTE_TRIES`` times. Until the record
"Single-route flow" the rounds read their SPEF once for three corners, and
so repaired TT and FF on the slow corner's values.

The router has no layer range for single nets. Before detailed routing, the
guides of the clock trunk (the pin buffer's net and the first level of the
tree) are moved up, M4 to M6 and M5 to M7, with an M4 to M6 stack only where
they reach a pin, so that the trunk runs on M6 and M7 as planned.

The kit's technology LEF states no antenna rules, so ``check_antennas`` has
nothing to hold the wires to and ``repair_antennas`` inserts nothing. The
final stage fills every row with plain fillers (``FILLER`` and
``FILLERxp5``), checks the grid again, writes the database, DEF and netlist,
and then extracts the parasitics with the platform's RC rules into
``final.spef``. ``scripts/stream_gds.py`` streams the DEF with KLayout, merges
the kit's cell layouts by name and keeps each cell an instance. The SRAM
macros have no layout in the kit and stay as their LEF abstracts.

Hand-off views
--------------

``make views`` writes the views for chip integration from the final database
into ``build/rdoq/views/``. Every view is read back once, and the target
fails when a readback fails or a timing model departs from the flat block.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``rdoq.gds``
     - ``final.gds``, copied
     - not read here (sign-off's ``drc`` and ``lvs`` read ``final.gds``)
   * - ``rdoq.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: signal
       pins, ``VDD`` and ``VSS`` on M9, and obstructions over the whole
       outline on every layer that the block uses
     - OpenROAD, linked as one instance under ``rdoq_top.v``; every signal
       pin must meet a port, and the supply pins and obstructions must be
       there
   * - ``rdoq.v``, ``rdoq_physical.v``
     - the netlist without and with taps and fillers; the physical one also
       has the supply connections
     - OpenROAD, each linked alone; both must hold the same logic instances
   * - ``rdoq_func.sdc``, ``rdoq_shift.sdc``
     - each mode's constraints as sign-off reads them on the routed block,
       written by ``write_sdc``
     - OpenROAD, on ``rdoq.v``; a name that matches nothing fails
   * - ``rdoq_SS.lib``, ``rdoq_TT.lib``, ``rdoq_FF.lib``
     - timing model from ``write_timing_model``, one corner a session
     - OpenSTA, compared with the flat block
   * - ``rdoq_SS.spef``, ``rdoq_TT.spef``, ``rdoq_FF.spef``
     - parasitics extracted in each corner's session
     - OpenROAD, on the final database, for the flat block's port timing
   * - ``timing_model.sdc``
     - the constraints that the models are written and compared under
     - both sides of the comparison

The port delays in ``rdoq_func.sdc`` and ``rdoq_shift.sdc`` refer to a
register clock pin near the mean arrival (``-reference_pin``), as the
sign-off timing does, so these files serve only with the netlist and SPEF.

Each corner's model is written in a session that has only that corner
loaded, because with several corners loaded the fast model gets the slow
corner's delays. Make derives ``timing_model.sdc`` from the functional
constraints by dropping ``set_driving_cell``, which ``write_timing_model``
would count into every arc, the clock port's included. The session reads it
without the clock tree flag, so that the port delays count from the clock
edge at the clock port. The model has no register pin that they could refer
to. The kit has one set of extraction rules, so the three SPEF files carry the
same RC, and each equals ``final.spef`` apart from its date.

For the comparison, ``scripts/port_timing.tcl`` takes the worst figure of
each group of ports that share a name up to the first underscore
(``coef_*``, ``bins_*``, ``lvl_*``, ``apb_*``, ``scan_*``, ``rst_*``,
``presetn``). Inputs give their setup and hold slack. Outputs give the
clock-to-output time of the path with the least setup slack (latest) and of
the one with the least hold slack (earliest). It runs on the flat block
(final database and that corner's SPEF) and in OpenSTA on the model under
``rdoq_top.v``, both with ``timing_model.sdc``, first with its derates and
then without them. ``scripts/compare_views.py`` writes the table to ``port_timing.txt``.
It fails when a group is timed in one view only, or when a judged figure
differs by more than ``VIEW_TOLERANCE_PS`` (5 ps) without derates.

The model and the flat figures need sessions of their own. In one session,
``write_timing_model`` after a timing report gave clock-to-output arcs 8 to
13 ps late at SS, and a report after ``write_timing_model`` read the outputs
up to 18 ps early. Both look like the output load, which the model writer
sets aside and puts back, being counted twice or not at all.

The models leave out three things, which the table reports and the check
does not judge:

- A model pin has one clock-to-output arc, the latest, so the model's
  earliest output time is its latest one. Hold at the top, timed on the
  model, reads better than on the flat block by the table's difference.
- ``write_timing_model`` sets the derates aside, so the models carry no OCV.
  A top that applies ``set_timing_derate`` derates their clock-to-output arcs
  but not their setup and hold arcs, so the inputs' slack reads better than
  on the flat block by the table's derated difference.
- ``rst_n`` and ``presetn`` are bounded by ``set_max_delay
  -ignore_clock_latency``. The model turns that bound into a setup arc that
  counts the clock latency.

``make views-fails`` reads the FF model in place of the SS one, which the
comparison with the flat block at SS must reject.

Checks
------

``scripts/check_floorplan.tcl`` holds the flow's settings and the databases to
the floorplan and scan targets: the settings for utilization, aspect ratio,
routing layers, macro orientations, channel width and chain count; the
floorplan database for the outline and the starting utilization (54% within
half a point, counting scan flops); and the placed database for legal macros
(fixed, inside the core, R0 or MY, no overlap), the band and its channels, the
bin-cost macros clear of the channel mouths, no cell in the 2 um keep-out
around a macro, every pin on its edge and on M1 to M7, supply pins and straps
alone on M8 and M9, twelve chains from ``scan_in[k]`` to ``scan_out[k]``
(eleven in ``clk`` within 5% of each other, one in ``pclk``), synchronizer
pairs kept together, no chain ending on a flop fed from the other domain,
every flop but the reset synchronizers' in a chain, and at most 32% SLVT
cells.

``make check-floorplan-fails`` runs the same script on
``tests/cases/flow_settings_wrong.mk``, whose routing layers, macro
orientations and chain count break the targets, and passes only when the
script rejects each of them.

On the final layout, ``make signoff`` runs the whole sign-off and, beside
it, these checks of our own, each also on an input that it must reject:

.. list-table::
   :header-rows: 1

   * - target
     - holds
     - must reject
   * - ``check-clock``
     - insertion delay (the latest register or macro clock arrival of ``clk``)
       at most 350 ps and skew (latest minus earliest) at most 80 ps at SS,
       from ``final.spef``, one corner a session; TT and FF are printed
     - the placed database, whose clocks are ideal
   * - ``check-slvt``
     - at most 32% SLVT among the logic cells of the final database
     - a limit of 5%
   * - ``scan-sim``
     - every chain of ``final.v`` shifts a random stream in shift mode and
       returns it after its length, inverted where the chain has an odd number
       of inverting stages (Verilator, cells from Liberty functions)
     - a netlist whose chain 3 skips its middle flop
   * - ``xprop-sim``
     - no control output of ``final.v`` is unknown after both resets, in
       Icarus with every flop starting unknown, through an ID read, a table,
       a 4x4 unit and a descriptor error
     - a netlist in which the flop behind ``coef_ready`` holds its start value
   * - ``views``
     - every hand-off view read back, and each corner's timing model within
       5 ps of the flat block's port timing without derates (setup and hold
       at the inputs, latest clock-to-output time at the outputs)
     - the FF model compared as the SS one
   * - ``check-macro-pins``
     - the block's own M4, merged with the macro signal pins it lands on, at
       least 40 nm tip to tip and 24 nm side to side from every M4 supply pin
       of the SRAM macros (from their LEF), on ``final.gds``; a signal pin's
       own edge is counted apart. It stands in for the sign-off deck's
       M4.S.2 markers, which lie inside the kit's abstracts
     - a wire of the block added 30 nm from a supply pin
   * - ``bench-clocking``
     - every bench run passes with a check bound into each rate unit that
       stops the run when a slot register changes between rising clock
       edges (verification notes, section "Clocking of the slot registers")
     - the bench built on sign-off mutant 12
   * - ``mutant2-select``
     - the select of sign-off mutant 2, as its mutant netlist writes it and
       built with the sign-off bench's Verilator settings, reads the same
       word with the mutant on as off, for all 16 indices on the zero
       vector, the 256 one-hot vectors and 64 random vectors at three seeds
       (verification notes, section "Mutant survivors")
     - the select with offset bit 4 inverted, inside the vector
   * - ``bench-fails-level-done``
     - the sign-off bench's ``wrap`` run, with the plus arguments that
       ``design.json`` gives it, ends in BENCH FAIL on a level when built on
       a copy of the RTL with the lane's final-level write completion
       inverted (verification notes, section "Final-level writes")
     - the ``wrap`` run at its default seed, which passes with that fault

``make ci`` runs the sign-off checks ``lock``, ``design`` and ``bench``
(``FUNCTION_CHECKS`` adds ``mutants`` once the testbench passes), the flow
through detailed placement with eight threads, both floorplan checks, and
``signoff run --early`` on the placed database, and ``bench-fails-level-done``.
The three run side by side, since none reads what another writes. Any failure
stops it with a non-zero exit.
