Cefalonia-RDOQ design plan
==========================

Cefalonia-RDOQ is the rate-distortion-optimized quantization trellis of one
4K60 channel of a broadcast HEVC/AVC encoder. For every coefficient it rounds
a level ``L``, keeps up to three candidates (``L``, ``L - 1`` and 0), and
chooses among them by a trellis search over the entropy coder's bin costs. It
runs at 891 MHz (1.122 ns), the channel's 4:2:0 sample rate with blanking, in
ASAP7. The block is one flat level, ``rdoq``. What is seen at the ports is in
the Cefalonia-RDOQ interface note. This plan gives the arithmetic, the
architecture and the physical plan. The Python model in ``model/`` follows the
arithmetic bit for bit.

Quantization
------------

For a coefficient ``c`` (signed 16 bits) of a unit with quantization parameter
``qp``:

- ``scale`` is 26214, 23302, 20560, 18396, 16384, 14564 for ``qp mod 6`` equal
  to 0 to 5.
- ``qbits = 15 + floor(qp / 6)``, from 15 to 23. The transform's own
  size-dependent shift is applied upstream, so ``qbits`` does not depend on
  the size.
- ``v = |c| * scale``, below 2^30.
- ``L = (v + 2^(qbits-1)) >> qbits``, at most 26214 for ``|c|`` up to 32768.
  That is inside the level range of both standards for 8-bit video (32767), so
  no clipping is needed.

The distortion of a level ``a`` is ``D(a) = min(e(a)^2, 2^24 - 1)`` with
``e(a) = |v - a * 2^qbits| >> (qbits - 6)``, the error in 1/64 of a level.

Candidates depend on ``L``:

.. list-table::
   :header-rows: 1

   * - ``L``
     - zero (Z)
     - one (O)
     - above one (G)
   * - 0
     - 0
     - none
     - none
   * - 1
     - 0
     - 1
     - none
   * - 2
     - 0
     - 1
     - 2
   * - 3 or more
     - 0
     - none
     - ``Lg``

For ``L`` of 3 or more the single G candidate ``Lg`` is ``L - 1`` when
``D(L - 1) < D(L) + 8 * lambda`` and ``D(L - 1) < 2^24 - 1``, else ``L``. The
eight stands for half a bit, the usual saving of the shorter remainder, so
``L - 1`` is kept when its extra distortion costs less than that. For ``L`` of
2 or less ``Lg`` is ``L``. Positions that the unit's category does not carry
(interface note, "Transform units") have only the Z candidate, with a branch
cost of zero. The level sign is the sign of ``c``.

Rate model
----------

Bin costs are unsigned 8-bit numbers in sixteenths of a bit. A table holds 64
words of eight costs, byte ``b`` of a word in bits ``8b+7:8b``. The words form
eight blocks of eight, one block per group type.

.. list-table:: Group types
   :header-rows: 1

   * - type
     - HEVC
     - AVC
   * - 0
     - luma 4x4
     - category 0
   * - 1
     - luma 8x8, diagonal scan
     - category 1
   * - 2
     - luma 8x8, horizontal or vertical scan
     - category 2
   * - 3
     - luma 16x16 and 32x32, group 0
     - category 3
   * - 4
     - luma 16x16 and 32x32, other groups
     - category 4
   * - 5
     - chroma 4x4
     - category 5, group 0
   * - 6
     - chroma 8x8 and larger, group 0
     - category 5, other groups
   * - 7
     - chroma 8x8 and larger, other groups
     - unused

Group 0 is the group that holds scan position 0. Inside a block at word
``8 * type``:

.. list-table:: Block layout
   :header-rows: 1

   * - word
     - bytes
     - costs
   * - 0 to 3
     - all
     - significance: byte ``b`` of word ``w`` is ``sig[4w + b/2][b mod 2]``
   * - 4
     - 0 to 5, 6 and 7
     - ``first[0][f][bin]`` at byte ``2f + bin``, ``second[0][0][bin]``
   * - 5
     - 0 and 1, 2 and 3
     - ``second[0][1][bin]``, ``second[0][2][bin]``; bytes 4 to 7 unused
   * - 6
     - as word 4
     - ``first[1][f][bin]``, ``second[1][0][bin]``
   * - 7
     - as word 5
     - ``second[1][1][bin]``, ``second[1][2][bin]``

The significance cost ``sig[r][bin]`` is indexed by ``r``, the position inside
the group. For AVC ``r`` is the scan position inside the group. For HEVC
``r = 4y + x``, where ``(x, y)`` is the place of the scan position inside the
4x4 sub-block under the unit's scan index:

- diagonal: (0,0) (0,1) (1,0) (0,2) (1,1) (2,0) (0,3) (1,2) (2,1) (3,0) (1,3)
  (2,2) (3,1) (2,3) (3,2) (3,3)
- horizontal: row by row, ``x`` first
- vertical: column by column, ``y`` first

The first index of ``first`` and ``second`` is the group's context set ``x``
(next section), ``f`` is the greater-than-one class and the last index is the
value of the bin.

The rate of level ``a`` coded from a state of class ``(x, q)`` at position
``r``, in sixteenths of a bit, is:

- ``a = 0``: ``sig[r][0]``
- ``a = 1``: ``sig[r][1] + 16 + first[x][f(q)][0]``
- ``a >= 2``: ``sig[r][1] + 16 + first[x][f(q)][1] + second[x][s(q)][a >= 3]
  + 16 * ebits(a, k(q))``

with ``f(q)`` equal to 0, 1, 2, 2 and ``s(q)`` equal to 0, 0, 1, 2 for ``q``
of 0 to 3, ``k(q)`` equal to 1 for HEVC in ``q = 3`` and 0 otherwise. The 16
is the sign bit. ``ebits(a, k)`` is 0 for ``a < 3``, and otherwise, with
``u = (a - 3) >> k``, it is ``u + 1 + k`` for ``u < 4`` and
``4 + 2 * floor(log2(u - 3)) + 1 + k`` above. HEVC tables put the greater-than-
two flag's costs in ``second[x][0]`` and the remainder's zero bin in
``second[x][1]`` and ``second[x][2]``. AVC tables put the costs of the second
and later prefix bins there, by the count of levels above one.

A branch cost is ``D(a) + lambda * R`` for the rate ``R`` above, at most 25
bits wide.

Trellis
-------

The trellis walks each unit in reverse scan order, from the last scan position
to position 0, with eight states. State ``s = 4x + q`` carries:

- ``x``, the group's context set, 1 when the group walked before this one in
  the same unit ended in a state with ``q >= 2`` (it held a level above one),
  and 0 in the first group walked;
- ``q``, the greater-than-one context and Rice class inside the group: 0 when
  the group has coded no nonzero level yet, 1 after ones only, 2 after exactly
  one level above one, 3 after two or more.

Inside a group a level moves ``q`` as follows, and ``x`` stays:

.. list-table::
   :header-rows: 1

   * - from
     - Z
     - O
     - G
   * - q = 0
     - 0
     - 1
     - 2
   * - q = 1
     - 1
     - 1
     - 2
   * - q = 2
     - 2
     - 2
     - 3
   * - q = 3
     - 3
     - 3
     - 3

The first coefficient walked in each group after the unit's first group is a
boundary step. Its predecessor ``(xp, qp)`` gives the new group's context set
``x' = (qp >= 2)``, and the coefficient is costed as the first of the new
group, from class ``(x', 0)``. Z, O and G then lead to ``(x', 0)``, ``(x', 1)``
and ``(x', 2)``.

Each state has at most four incoming edges, each a (predecessor, level class)
pair, so a 2-bit decision ``d`` names the chosen edge:

.. list-table:: Edges inside a group, target ``(x, q)``
   :header-rows: 1

   * - target
     - d = 0
     - d = 1
     - d = 2
     - d = 3
   * - q = 0
     - (x,0) Z
     - none
     - none
     - none
   * - q = 1
     - (x,1) Z
     - (x,1) O
     - (x,0) O
     - none
   * - q = 2
     - (x,2) Z
     - (x,2) O
     - (x,0) G
     - (x,1) G
   * - q = 3
     - (x,3) Z
     - (x,3) O
     - (x,3) G
     - (x,2) G

At a boundary step the edge ``d = 2 * b1 + b0`` into ``(x', q)``, for ``q`` of
0, 1 and 2, comes from ``(b1, 2 * x' + b0)`` with Z, O and G in turn. No edge
enters ``q = 3`` at a boundary.

This is a reduced transition set. The full HEVC rule counts ones to three and
raises the Rice parameter by magnitude up to 4, which gives some states five
predecessors and up to eleven edges. Here the ones count stops at one, the
Rice parameter follows the count of levels above one, and a level of 3 or more
has a single G candidate, so no state has more than four edges. The model
asserts this bound at every step.

Each path metric is a 33-bit key ``{u, m}``: ``u`` is set when the state is
unreachable and ``m`` is a 32-bit cost. At the unit's first step state 0 is
``{0, 0}`` and the others are ``{1, 2^32 - 1}``. An edge's key is ``{1,
2^32 - 1}`` when its predecessor is unreachable or its level is not a
candidate, and ``{0, min(m + branch, 2^32 - 1)}`` otherwise. Each state takes
the smallest key of its edges, the lowest ``d`` on a tie, and edges that do not
exist count as ``{1, 2^32 - 1}``. Metrics are never normalized, because the
best final metric is the unit's cost (``lvl_cost``), and saturation keeps it
meaningful at full scale.

After position 0 the final state is the one with the smallest key, the lowest
state number on a tie. Traceback starts there and walks forward in scan
order. At each position it reads the state's decision, takes the level class
and the predecessor from the tables above, and emits 0 for Z, ``sign(c)`` for
O and ``sign(c) * Lg`` for G.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input
     - ``rdoq_coef_in``
     - skid buffer, descriptor checks, table binding and bank counts, lane
       choice, sequence numbers, the broadcast bus to the lanes
   * - lane
     - ``rdoq_lane``
     - one per lane, holding the units below and four macros
   * - coefficient store
     - ``rdoq_coef_store``
     - the lane's ring of 256 words, its port arbiter and the side FIFO
   * - forward pass
     - ``rdoq_forward``
     - takes groups, holds ``rdoq_cand``, ``rdoq_rate`` and ``rdoq_trellis``
   * - candidate generator
     - ``rdoq_cand``
     - ``L``, ``Lg``, sign and the three distortions
   * - rate unit
     - ``rdoq_rate``
     - table reads per group, lambda scaling, branch costs
   * - trellis
     - ``rdoq_trellis``
     - eight states, add and compare-select, decisions, final state and cost
   * - traceback
     - ``rdoq_traceback``
     - one per slot, one coefficient per cycle, final levels in place
   * - output
     - ``rdoq_lvl_out``
     - the lane whose oldest finished unit holds the next sequence number
       drains it, beat by beat
   * - table loader
     - ``rdoq_table_load``
     - ``bins_*`` to every lane's bin-cost macro, length check, bank states
   * - registers
     - ``rdoq_apb_regs``
     - APB3 slave, snapshot handshake, error flags
   * - wrappers
     - ``rdoq_sram_*``, ``rdoq_clock_gate``, ``rdoq_sync``,
       ``rdoq_reset_sync``
     - kit macros and cells

Each lane runs two units at once, in slots A and B, through one forward pass.
The slots take turns cycle by cycle, so each slot advances one coefficient
every two cycles and the lane finishes one coefficient a cycle. The two-cycle
recurrence is the block's critical loop, and it is arranged to keep the adders
few. Inside a group the edges from a state to itself differ only in their
branch cost, so the rate unit picks the cheapest of them (with its decision
code) before the loop, and one adder serves them all. In the first cycle each
remaining edge adds its predecessor's metric to its branch cost, and in the
second each state compares its keys and selects one. At a boundary step every
state of the new group draws on the same four predecessors, so the first
cycle compares their metrics and the second forms the sums. The result is
bit-exact with the rules above, ties included. The branch costs, the
candidate arithmetic and the table reads are outside the loop and pipelined
freely, with the slot tag travelling with the data.

The rate unit reads a table block only when the group type changes, at most
three times a unit, and only on every other cycle, so the loader keeps at
least half of the bin-cost macro's cycles.

A unit passes through five states in its lane: load, forward, traceback, drain
and free. The forward pass reads one ring word per group, last group first,
and writes the group's signed ``Lg`` values back over it, so traceback needs
no second quantizer. It writes two survivor words per group (positions 15 to 8,
then 7 to 0), each holding eight coefficients of eight 2-bit decisions, the
decision of state ``s`` for the ``i``-th position of the word in bits
``16i + 2s + 1 : 16i + 2s``. Traceback of a unit starts after the last
write-back of its forward pass. It reads the survivor words backwards and the
ring words forwards, and writes the final levels over the ring words, which
the output drains.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

``rdoq_forward`` takes one group at a time for each slot on a valid/ready
handshake (``group_valid``, ``group_ready[1:0]`` for the two slots,
``group_slot``, ``group_coefs[255:0]``, ``group_index[5:0]``,
``group_descriptor[31:0]``, ``group_bank``, ``group_unit_first`` for the
unit's first group walked and ``group_unit_last`` for group 0). It reads its
slot's bin-cost words through the lane's table port (``table_read``,
``table_address[6:0]`` with the bank in bit 6, ``table_data[63:0]`` in the
next cycle), which always has priority over the loader's writes. It returns,
for each group, the write-back word (``writeback_valid``, ``writeback_slot``,
``writeback_levels[255:0]``), the two survivor words (``survivor_valid``,
``survivor_slot``, ``survivor_word[127:0]``) and, after group 0, the unit's end
(``end_valid``, ``end_slot``, ``end_state[2:0]``, ``end_cost[31:0]``). Outputs
come in the order in which groups went in for each slot and are never stalled.

The lanes report ring space, side FIFO space and queued forward work to the
input unit, and the end of each unit's forward pass with its bank. Each lane
presents its oldest finished unit's sequence number and next beat to the
output unit, which pops beats. The table loader broadcasts each word with its
bank and address to every lane and holds it until every lane is ready in the
same cycle. A lane is ready when its one-word buffer is empty or already holds
the word on offer, so a lane that wrote its copy a cycle late does not take
the held word twice. A lane writes the buffered word in a cycle that its
forward pass does not read.

Units, rings and order
~~~~~~~~~~~~~~~~~~~~~~

Each lane's coefficient store is one ring of 256 words, one group per word,
shared by both slots. Units enter it and leave it in arrival order. The side
FIFO keeps one entry per unit from its admission until its last ring word is
read for the output (descriptor, bank, sequence number, slot, and the cost
after the forward pass), so units that are still leaving on ``lvl_*`` hold
none. The input admits a unit to a lane
only when that lane has ring space for the whole unit and a free side entry,
and among those lanes picks the one with the least queued forward work, the
lowest lane on a tie. Inside the lane the unit goes to the slot with less
queued work, slot A on a tie. The output takes the lane whose oldest unit
carries the next sequence number, so units leave in arrival order whatever
their sizes. The oldest unit never waits for a younger one, so the scheme
cannot deadlock.

The side FIFO depth sets how many small units can pass a large one. The
occupancy model in ``model/`` sets it from the peak workload and from a mixed
stream of sizes. With 24 entries a lane, a stream of large units among small
ones runs at about half the peak rate (``mixed_throughput`` 0.5458 against
the specification's 0.99). Near full rate needs an entry for every unit in
flight, up to about 250 a lane, which only RAM can hold, more units a slot,
large units staged ahead of small ones and a faster traceback of small units
(run record "Mixed-stream throughput").

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - per lane
     - use
   * - ``fakeram7_256x256`` (33.25 x 84 um)
     - 1
     - coefficients, then ``Lg`` values, then levels; one word per group
   * - ``fakeram_256x128`` (16.72 x 84 um)
     - 2
     - survivor decisions, one macro per slot, a ring of 256 words (two
       32x32 units)
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 1
     - bin costs, two banks of 64 words

A lane finishes one group every 16 cycles. In that time the coefficient store
takes six accesses (load, forward read, write-back, traceback read and write,
drain), each survivor macro two, and the bin-cost macro eight reads, which
leaves half of its cycles to the loader. Forward reads have first priority and
every other requester is elastic.

The kit's macro models OR each write into the old word and drive X on
``rd_out`` without ``ce_in``. The project's own models of the three macros
overwrite, keep the X, and are the ones named in the sign-off configuration.
Read data is captured in the cycle after the read.

Clocks, resets and test
-----------------------

``clk`` and ``pclk`` are asynchronous. Snapshots and error events reach the
APB side through a request and acknowledge handshake with two-flop
synchronizers. It has two phases: request and acknowledge are levels, and
every change of the request carries a new snapshot, which keeps a snapshot
within 8 ``clk`` plus 8 ``pclk`` cycles of its read (a four-phase loop would
take about 9 ``pclk`` plus 6 ``clk``). The snapshot register holds still from
request to acknowledge, so the APB side captures it whole. A core reset
clears the request and the pending events and keeps the snapshot register,
and while the APB side sees the core in reset it acknowledges and drops
snapshots.

Each reset enters through ``rdoq_reset_sync``: two flip-flops with
asynchronous assertion and synchronous release, then two plain flip-flops, so
that the internal reset is asserted and released on clock edges. Without the
two extra flops an assertion close to a clock edge would reach the port
registers and clock-gate enables inside their setup windows. Each domain's
internal reset is ORed into every clock gate's enable. The handshake
registers at the ports (the skid buffers on ``coef_*``, ``bins_*`` and
``lvl_*``, and the APB response registers) are cleared from the first plain
flop as well, one edge ahead of the logic behind them, and are released with
it, so that no port takes a transfer while that logic is in reset.

``test_mode`` bypasses both synchronizers. ``scan_en`` selects shift and
enables every clock gate through its test input. Twelve chains are stitched
after placement, eleven in ``clk`` balanced within 5% and one in ``pclk``,
none crossing a domain and none ending on a synchronizer's first stage. The
reset synchronizers' first two flops are the only non-scan flops.

Clock gates (``ICGx*`` behind ``rdoq_clock_gate``) sit on register banks that
load rarely: descriptor and cost registers, the side FIFO, table buffers and
each idle lane. No gate sits behind another. The clock tree stage clones and
resizes the gates (section "Clock plan").

Verification
------------

The testbench checks every level beat, tag, ``lvl_last`` and cost against the
model's expected stream, and drives its own timing, gaps and back-pressure.
Because a ``slice_start`` unit binds to the next loaded table, the expected
stream does not depend on timing, only on the order within each port.

``lane_throughput`` is measured on the peak workload (every lane busy on 32x32
units of full-scale, random-sign coefficients). It is the number of
coefficients in units ``2 * LANES + 1`` to the last, divided by ``LANES`` and
by the cycles from the last beat of unit ``2 * LANES`` on ``lvl_*`` to the
last beat of the last unit, with ``lvl_ready`` held high. Unit numbers count
from 1 in arrival order. The mixed stream's rate, ``mixed_throughput``, is
measured the same way.

Floorplan
---------

The outline follows from the synthesis of the frozen RTL (commit 4359f05) with
``LANES=2``. With every flop counted as its scan flop the cells take 17,537
um2 and the eight macros 11,926 um2. At 54% utilization that is a core of
54,562 um2. At 1.6:1 with a 1.08 um margin, rounded up to whole rows (0.27 um)
and sites (0.054 um), the core is 296.352 x 184.410 um (54,650 um2, 53.9%) and
the outline 298.512 x 186.570 um (55,693 um2). The first plan took 18,072 um2
from the first synthesis (record "First synthesis and the number of lanes")
and gave 301.1 x 188.2 um. That count still held the buffers that ABC strings
into chains, which the floorplan stage takes out before it counts because
placement buffers those nets again, and the RTL changed before the freeze.

- The six 84 um tall macros form one band flush with the north edge, from
  y 101.47 um to the top of the core, lane 0 west of lane 1. Per lane, from the
  west: a channel, the coefficient macro (R0, pins west), slot A's survivor
  macro back to back with it (MY, pins east), a channel, and slot B's survivor
  macro (R0, pins west). Macros stand in R0 or MY only, because ``rd_out`` is
  at their southern end and faces the logic.
- A channel must be at least 14 um wide, which the pin counts set (525 pins of
  the coefficient macro fill about 11 um of M3 and M5 tracks, a facing
  survivor pair about 12 um). Every channel is 16 um wide, so a lane takes
  2 x 16 + 33.25 + 2 x 16.72 = 98.7 um of band, 98.8 um with the macros on
  the site grid. The two lanes have four channels and take 197.6 um of the
  296.4 um core.
- The remaining 98.8 um of band goes to three logic strips of 32.9 um: at the
  west end, between the lanes and at the east end. The input logic can sit in
  the west strip, the output logic in the east strip, and the root of the
  clock tree in the middle strip under the clock pin. The first plan shared
  the spare width out among the channels (41.3 um each). The first layout
  built that way left much of the band empty and packed every cell into the
  logic area below it (flow notes, section "Floorplan"), so the spare width
  now holds logic.
- Cells are kept out of the channels by soft blockages and thinned to 50% over
  the 10 um at each channel's mouth, where the macro pins' wires leave. Rows
  stop 2 um short of every macro.
- The logic area below the band is 100.4 um tall. Each lane's bin-cost macro
  stands in it, centred under the lane's coefficient and slot A macros,
  halfway down the logic area and clear of both channel mouths.
- Coefficients enter on the west edge and levels leave on the east edge, on M4
  beside the logic area. Bin costs, APB, resets and test ports are on the
  south edge on M5, and the clock pin is at the north centre.

Clock plan
----------

The clock pin is at the north centre on M7, over the middle logic strip. A
``BUFx12_ASAP7_75t_SL`` placed just below it drives the trunk down over the
band to the root of the tree, which the tree builder would otherwise leave to
the port's driver. The router has no layer range for single nets, so the
trunk's guides are moved up to M6 and M7 before detailed routing. The
farthest registers, in the lower corners, are about 330 um of wire from the
pin.

Before the tree is built:

- The eight macro clock pins are taken off the clock, so that the tree
  builder does not balance them on a tree of their own.
- Every clock gate with more than 32 registers is cloned. Its registers are
  split into compact groups of at most 32 by recursive bisection of their
  positions, and each clone, placed at its group's centre, takes one group.
  The forward-pass gate of a lane alone clocked about 3,900 registers, and
  its subtree set the latency of the whole tree. The builder still puts two
  buffer levels below every gate, a root buffer and its leaf buffers.
- Every gate and clone becomes ``ICGx2_ASAP7_75t_SL``. Synthesis maps the
  wrapper to the smallest RVT gate, which is a stage of every gated clock
  path.

The tree for ``clk`` and the small one for ``pclk`` are built from SLVT
buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``), with leaf clusters of at most
32 registers within 50 um, and the gates' subtrees are balanced against the
ungated registers. The first plan had LVT buffers. On the same placement the
SLVT tree was the shorter one (record "Clock tree structure"), and its buffers
keep the SLVT share under the specification's 32%, so the tree is built from
SLVT. We aim for 300 ps of insertion and 60 ps of skew at the slow corner,
against limits of 350 and 80 ps.

After the tree, the levels of both trees above the leaves (the builder gives
them ``BUFx12``) become ``BUFx16f_ASAP7_75t_SL``, since they drive the
trees' long wires, and the builder's delay buffers are trimmed by
measurement: the builder pads the ungated registers' tree to the gates'
depth and overshoots (flow notes, section "Clock tree", and the record
"Clock tree structure").

Each macro then gets its own ``BUFx4_ASAP7_75t_SL`` beside its
clock pin. The buffer is fed from the register tree at the net that puts the
macro 20 ps ahead of the mean register arrival, and the choice is
measured and corrected in up to four rounds, to within 6 ps, since the wire
from the tree to the band is long. The macros need 50 ps of hold, 55 ps with
the 10% derate of their typical-only view and 65 ps with the 10 ps hold
uncertainty. A flop gives 30 to 45 ps of clock-to-Q at FF, depending on its
load, so 20 ps early covers 50 to 65 ps and the clock tree stage's hold
repair pads the inputs that fall short. The first plan had 35 ps, which covers
hold at the macro inputs almost without buffers. The macro clock pins count
in the skew limit, though (flow notes, section "Checks"), and at 35 ps they
were the earliest sinks of the tree, so the macros are clocked 20 ps early
and the difference is paid in hold buffers.

Power grid
----------

Bumps stand at a 50 um pitch over the outline, the first at (25, 25) um from
the lower-left corner, VDD where column plus row is even and VSS where it is
odd. On 298.512 x 186.570 um that is 6 x 4 = 24 bumps, 12 a rail.
``scripts/bump_map.py`` writes the map from the outline, and the grid and the
drop analysis read only that map.

The limit is 3% static drop at 1.25 times the peak workload's power, which is
2.4% (16.8 mV at 0.70 V) at the workload's own power, since static drop
scales with current. The logic area and the band's logic strips draw about
2.6 W/mm2. The six band macros draw 18.0 mW, about 1.1 W/mm2 over the
2 x 98.8 x 84 um of band that the lanes take. The lower corners are the
farthest points from a bump of either rail. The first plan gave 60% of the
drop to M8 and M9, 25% to M5 to M7 and 15% to the rails.

- Rails run on M1 and M2 over every row.
- Straps run on M5 at a pitch of 10.8 um and on M6 at 5.4 um over the whole
  core, and M5 over the macros joins their M4 supply pins. M7 straps are at
  10.8 um.
- Pairs of 2 um M8 straps and of 2 um M9 straps, each every 6.25 um, form
  the mesh. An M9 pair is centred on each bump column, so that a 16 um bump
  pad covers two or three M9 straps of its own net, and the parts of those
  straps under the pad are where the grid is fed. 2 um is the kit's largest
  width on M8 and M9. The second layout drew M9 in 8 um straps every 25 um,
  which sign-off's layout rule check rejected.

M8 and M9 carry nothing else, so they are widened rather than M5 to M7, whose
tracks the macro buses need. Every M5 strap is joined to the M2 rails by a via
stack at each row, which takes M3 and M4 tracks, so the M5 pitch is set from
the drop budget rather than at the densest that fits. The first grid had M5 at
5.4 um. At 10.8 um, with the logic strips counted, the floorplan analysis
still leaves a quarter of the limit in hand, and the via stacks are halved
(flow notes, section "Power grid and bumps"). This gives M5 a larger part of
the drop than the first plan's split. The record "Static drop at the
floorplan" sized the M8 and M9 straps.