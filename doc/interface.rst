Cefalonia-RDOQ interface
========================

The block takes transform units from the quantizer on ``coef_*``, a bin-cost
table for each slice from the context model on ``bins_*``, and sends the chosen
levels and each unit's rate-distortion cost to the entropy coder on ``lvl_*``.
Registers sit on an APB3 port in their own clock domain. This note gives what
is seen at the ports and registers. The levels and costs themselves follow the
rules in the plan (Cefalonia-RDOQ design plan, sections "Quantization",
"Rate model" and "Trellis"), and the Python reference model is bit-exact with
them.

Ports
-----

Every port is registered at the boundary, and each valid/ready interface has a
skid buffer, so no ready depends combinationally on the other side. All
``coef_*``, ``bins_*`` and ``lvl_*`` ports are in the ``clk`` domain and all
``apb_*`` ports in the ``pclk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 891 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1, 1
     - coefficient handshake
   * - ``coef_data``
     - in
     - 128
     - a descriptor or eight signed 16-bit coefficients
   * - ``bins_valid``, ``bins_ready``
     - in, out
     - 1, 1
     - bin-cost table handshake
   * - ``bins_data``
     - in
     - 64
     - one table word
   * - ``bins_last``
     - in
     - 1
     - marks the 64th word of a table
   * - ``lvl_valid``, ``lvl_ready``
     - out, in
     - 1, 1
     - level handshake
   * - ``lvl_data``
     - out
     - 128
     - eight signed 16-bit levels
   * - ``lvl_last``
     - out
     - 1
     - last beat of a unit
   * - ``lvl_cost``
     - out
     - 32
     - the unit's rate-distortion cost, valid with ``lvl_last``
   * - ``lvl_tag``
     - out
     - 8
     - the unit's tag, on every beat
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock (100 MHz) and reset, asynchronous to ``clk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB3 response
   * - ``test_mode``
     - in
     - 1
     - static in test, bypasses both reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift, also enables every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan chains, 11 in ``clk`` and chain 11 in ``pclk``

A transfer takes place on a rising clock edge where valid and ready are both
high. A sender must hold its data stable while valid is high and ready is low,
and the block does the same on ``lvl_*``.

Transform units
---------------

A unit on ``coef_*`` is one descriptor beat followed by its coefficient beats.
The descriptor is in ``coef_data[31:0]``, and bits 127 to 32 of that beat are
ignored.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``tag``
     - returned on ``lvl_tag``
   * - 13:8
     - ``qp``
     - quantization parameter, 0 to 51
   * - 15:14
     - ``size``
     - log2 of the width minus 2 (0 for 4x4, 3 for 32x32)
   * - 16
     - ``standard``
     - 0 for HEVC, 1 for AVC
   * - 17
     - ``component``
     - 0 for luma, 1 for chroma
   * - 20:18
     - ``kind``
     - HEVC scan index (0 diagonal, 1 horizontal, 2 vertical), or AVC block
       category (below)
   * - 21
     - ``slice_start``
     - first unit of a slice: the unit takes the next loaded table
   * - 31:22
     - ``lambda``
     - Lagrange multiplier, unsigned, 0 to 1023

.. list-table:: AVC block categories
   :header-rows: 1

   * - ``kind``
     - category
     - ``size``
     - ``component``
     - coefficients
   * - 0
     - Intra16x16 luma DC
     - 0
     - 0
     - 16
   * - 1
     - Intra16x16 luma AC
     - 0
     - 0
     - 15, in positions 1 to 15
   * - 2
     - luma 4x4
     - 0
     - 0
     - 16
   * - 3
     - chroma DC (2x2)
     - 0
     - 1
     - 4, in positions 0 to 3
   * - 4
     - chroma AC
     - 0
     - 1
     - 15, in positions 1 to 15
   * - 5
     - luma 8x8
     - 1
     - 0
     - 64

Coefficients arrive in the standard's forward scan order, eight per beat, scan
position ``8k + i`` of the unit in ``coef_data[16i+15:16i]`` of coefficient
beat ``k``. For HEVC the scan order is that of the 4x4 sub-blocks, each
sub-block's 16 coefficients in order, so one group of 16 fills two beats. For
AVC a group is 16 consecutive scan positions. A unit has ``N*N/8`` coefficient
beats for an ``N``x``N`` size, except AVC chroma DC, which has one beat with
its upper four coefficients zero. Positions that a category does not carry
(position 0 of the AC categories, positions 4 to 15 of chroma DC) must be sent
as zero, and their levels are always zero.

A descriptor is in error, and its unit is discarded, when any of these holds:

- ``qp`` is above 51.
- HEVC with ``kind`` above 2, or with ``kind`` other than 0 for sizes 16x16
  and 32x32.
- AVC with ``kind`` above 5, or with ``size`` or ``component`` other than the
  category's in the table above.
- ``slice_start`` is 0 and no table is current (after a core reset, say).

The length of a unit in error follows from its ``size`` field alone, or is one
beat for AVC with ``kind`` 3, and those beats are accepted and dropped. The
unit gets no sequence number, sends nothing on ``lvl_*``, and sets the
``DESC`` error flag. It binds to no table and changes no table state, even
with ``slice_start`` set.

Levels leave on ``lvl_*`` in the order in which units arrived, in the format of
the input: beat ``k`` of a unit carries the levels of scan positions ``8k`` to
``8k + 7``. ``lvl_tag`` holds the unit's tag on every beat, and ``lvl_last``
and ``lvl_cost`` are valid on the last beat. ``lvl_cost`` is zero on other
beats. The block sustains one coefficient per lane per cycle on a stream of
32x32 units in slices of at least eight units (with three lanes, three
coefficients a cycle, or about 40% of either bus). Shorter slices wait for
their tables, because a slice's table loads only once the bank of the slice
before the current one has drained.

On a stream that mixes sizes the rate is lower and depends on the order of
the sizes, because the units behind a 32x32 unit wait in the lanes until it
leaves. Each lane's side FIFO holds 24 units, from admission until the unit's
last ring word is read for the output. The rate is given for the stream of
the testbench's mixed run, with four tables and 438 units in this order
(HEVC units by size, AVC units by category):

- 16x16, AVC 1, 4x4, 8x8, 4x4, AVC 2, AVC 5, AVC 1, AVC 2, 8x8, 4x4, 4x4,
  8x8, AVC 5, 8x8, 16x16, 8x8, 8x8, AVC 4, 4x4, AVC 0, 4x4, 4x4, 8x8, AVC 5,
  32x32, AVC 3, 8x8, 4x4, AVC 4, 8x8, 4x4, AVC 1, AVC 5, 4x4, AVC 3, 4x4,
  AVC 1, AVC 1, 16x16, 8x8, AVC 3, AVC 1, 4x4, AVC 5, 8x8, 4x4, 4x4, 8x8,
  8x8, 4x4, with ``slice_start`` on the first and the 26th,
- twice a 32x32 unit followed by 192 units, of which unit ``k`` (from 0) is
  AVC ``k mod 5`` where ``k`` is a multiple of 4 and 4x4 otherwise, with
  ``slice_start`` on the first 32x32 unit,
- one 16x16 unit with ``slice_start``.

Counted over the coefficients of units 5 to 438, in the cycles from the last
beat of unit 4 on ``lvl_*`` to the last beat of unit 438, the sign-off
testbench measures 0.5458 coefficients per lane per cycle with two lanes on
that stream.

Bin-cost tables
---------------

A table is exactly 64 beats on ``bins_*``, word 0 first, with ``bins_last``
high on beat 63 and low on the others. Its layout is given in the plan
(section "Rate model"). Each lane holds two table banks.

- A table loads into a free bank: one that is neither current nor holding a
  loaded table, and that no unit in flight is bound to. ``bins_ready`` stays
  low while no bank is free.
- When its last beat is accepted, the table becomes the loaded table, waiting
  for a unit with ``slice_start``.
- A unit with ``slice_start`` set waits, with later units behind it, until a
  loaded table exists. That table then becomes current. The previous current
  bank becomes free once the last unit bound to it has passed its forward pass.
- A unit without ``slice_start`` is bound to the current table.
- A table whose ``bins_last`` arrives before beat 63 ends at that beat. A table
  whose beat 63 lacks ``bins_last`` continues to be accepted and dropped up to
  and including the next beat with ``bins_last``. Either way the table is
  discarded, the bank it was written into stays free, the current and loaded
  tables are unchanged, and the ``TABLE`` error flag is set.

Every lane keeps both banks in its own table memory, and the loader writes
each word to every lane. A lane's forward pass reads the current bank, and its
reads come first: a word from the loader waits in the lane's table buffer for
a cycle without a read, and the loader holds each word until every lane has
taken it. While the lanes are busy a table therefore loads more slowly, and
``bins_ready`` falls when the loader's own buffer is full. The writes go only
to the free bank, so they never change what a unit in flight reads.

A table becomes loaded on the edge at which the last lane takes its last
word. That is at the earliest the second ``clk`` edge after the edge that
accepts the table's last beat, and later while a lane's buffer still holds an
earlier word. A unit is bound to a table on the edge that takes its
descriptor out of the input skid buffer, and it sees the loaded table as it
was before that edge. A ``slice_start`` unit can therefore be taken on the
third edge after the table's last beat at the earliest. A unit without ``slice_start`` keeps the
current table even while a new one loads. The first beat of a table, good or
bad, is accepted only while a bank is free, no table is loaded and unused and
no other table is part way in, so a second table that arrives while one is
loaded and unused waits at ``bins_ready`` until a ``slice_start`` unit takes
the loaded one and the other bank drains. Slices that send no units must send
no table.

Because each unit binds to a table by these rules alone, the levels and costs
do not depend on when tables arrive, only on the order of units on
``coef_*`` and of tables on ``bins_*``.

After a core reset no table is current or loaded, so the system must send the
current slice's table again and mark the next unit ``slice_start``.

A discarded table shifts the binding. The waiting ``slice_start`` unit takes
the next good table, which is the next slice's, and every later slice takes
the table of the slice before it. After a ``TABLE`` error the context model
must therefore send the same table again, before any later one. A descriptor
error on a ``slice_start`` unit leaves that slice's table loaded and binds
the slice's other units to the previous table, and later slices shift in the
same way. Only the ``ERROR`` flags show either shift, so after a ``DESC``
error on a ``slice_start`` unit the system must reset the core and then send
the current slice's table again.

Registers
---------

The APB3 slave answers every access with one wait-free access phase:
``apb_pready`` is high in the first access cycle, except in the access cycle
that follows a completed one without an idle cycle, where it is high one
cycle later. The response (``apb_pslverr`` and the read data) is decided on
the ``pclk`` edge that answers the access, which is the edge at the end of its
setup phase, or the end of its first access cycle after a completed access.
Writes take effect at the end of the access phase, with the ``apb_pwdata``
held then. ``apb_pslverr`` is set, reads return zero and writes have no
effect for an address that is not
in the table below, for ``apb_paddr[1:0]`` other than zero, for a write to a
read-only register, and for any access other than a read of ``ID`` or
``STATUS`` while the APB side sees the core in reset (``STATUS.CORE_RESET``).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x52444F51
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``CORE_RESET``, bit 1 ``TABLE_CURRENT``, bit 2 ``TABLE_LOADED``,
       bit 3 ``BUSY`` (a unit in flight)
   * - 0x008
     - ``CONFIG``
     - RO
     - bits 1:0 number of lanes, bits 15:8 side FIFO depth per lane (24)
   * - 0x00C
     - ``ERROR``
     - RW1C
     - bit 0 ``DESC``, bit 1 ``TABLE``
   * - 0x010
     - ``UNITS``
     - RO
     - units completed on ``lvl_*`` (beats with ``lvl_last``) since the last
       core reset, modulo 2^32
   * - 0x014
     - ``TABLES``
     - RO
     - tables loaded without error since the last core reset, modulo 2^16,
       in bits 15:0

``STATUS`` bits 1 to 3, ``UNITS`` and ``TABLES`` are snapshots that the core
sends to the APB side by a request and acknowledge handshake. A read returns
counts and status bits that held in the core at most 8 ``clk`` cycles plus 8
``pclk`` cycles before the ``pclk`` edge that completes it, and no later than
the edge that answers it. ``UNITS`` counts a unit from the ``clk`` edge of its
beat with ``lvl_last``. The one exception follows an APB reset (section
"Resets"). Error events travel with the snapshots and are never lost: the
core keeps each event until the APB side has acknowledged the snapshot that
carries it. An event is raised on the ``clk`` edge that takes the beat that
shows it out of its port's skid buffer: the descriptor for ``DESC``, and for
``TABLE`` the early ``bins_last`` beat, or beat 63 without it. In an idle
block that is the edge after the beat is accepted, and later behind other
traffic. ``ERROR`` bits are
sticky, and a bit that is set by an event and written with 1 in the same
``pclk`` cycle stays set. No register changes how a unit is processed.

Resets
------

Both resets enter through a synchronizer with asynchronous assertion and
synchronous release, followed by two plain flip-flops, so the internal reset
of each domain is asserted and released on a clock edge. Inside, every
register is reset synchronously, and each domain's internal reset is ORed into
the enable of every clock gate, so that gated registers see clock edges during
reset. With ``test_mode`` high, ``rst_n`` and ``presetn`` drive the internal
resets directly.

Below, edge N after an event is the Nth rising edge of the named clock after
it. A register that changes on edge N shows its new value from edge N + 1 on,
so a handshake port that falls on edge N takes no transfer on edge N + 1 or
later. Where a reset rises or falls close to an edge, the synchronizer can add
one edge to each figure.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``pclk`` cycles
     - every unit in flight, both table banks, pending error events, the
       sequence numbers, the core side of the snapshot handshake
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``ERROR``, the snapshot registers, the APB response registers

A core reset drops the units in flight, including one that is part way out on
``lvl_*``: that unit ends without ``lvl_last``, and the entropy coder must drop
it. It also drops a table that is part way in, so ``TABLES`` does not count
it. The core's internal reset rises on the second ``clk`` edge after
``rst_n`` falls and falls on the fourth edge after ``rst_n`` rises.
``coef_ready``, ``bins_ready`` and ``lvl_valid`` fall on the second ``clk``
edge after ``rst_n`` falls, so a transfer on ``coef_*`` or ``bins_*`` on the
first or second edge is dropped with the rest. The readies rise on the fifth
edge after ``rst_n`` rises, so the first descriptor can be taken on the sixth.

An APB access answered on the third ``pclk`` edge after the core's internal
reset rises, or later, sees the core reset (``STATUS.CORE_RESET``), and one
answered on the second or earlier does not. The same holds after the
internal reset falls. While the core reset is seen, ``STATUS`` bits 1 to 3
read zero, and every access other than a read of ``ID`` or ``STATUS`` gets
``apb_pslverr``. Afterwards ``UNITS``, ``TABLES`` and ``STATUS`` bits 1 to 3
read zero until the first snapshot taken after the reset, and never show a
count from before it. ``ERROR`` keeps the
flags that it holds, but events that the APB side has not yet taken are
lost.

An APB reset alone leaves the core running. Events that the core raises
meanwhile are kept in the core and reach ``ERROR`` after the APB reset ends.
``apb_pready`` falls on the second ``pclk`` edge after ``presetn`` falls, and
an access that is under way then is answered on the fifth edge after
``presetn`` rises and completes normally. The snapshot that was in flight when
``presetn`` fell is taken once the APB side leaves reset, so reads answered
up to the eighth ``pclk`` edge after ``presetn`` rises may return counts and
status bits from before the APB reset, with ``clk`` and ``pclk`` at their
rates in section "Ports". Reads answered from the ninth edge on meet the age bound of section
"Registers".

Both resets may be asserted together or in any order, and either may be
asserted again in any cycle after it rises. The minimum lengths
cover the synchronizer and alignment stages, the clock-gate latch and one more
edge in each domain. ``rst_n`` must also last 3 ``pclk`` cycles so that the
APB side sees the core reset and clears its snapshot of the counters.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table last beat and descriptor in one cycle
     - the descriptor is bound as if the table were not yet loaded
   * - second table while one is loaded and unused
     - it waits at ``bins_ready``
   * - ``slice_start`` unit with no loaded table
     - it waits, and every later unit waits behind it
   * - unit without ``slice_start`` and no current table
     - descriptor error
   * - error event and ``ERROR`` write of 1 in one ``pclk`` cycle
     - the bit stays set
   * - APB access while the core is in reset
     - ``apb_pslverr``, no effect, except reads of ``ID`` and ``STATUS``
   * - core reset while a unit is leaving on ``lvl_*``
     - the unit is cut off without ``lvl_last``
   * - core reset while a snapshot is in flight
     - the snapshot completes or is dropped whole; no register takes part of one
   * - APB access answered while the APB side sees the core reset
     - ``apb_pslverr`` and no effect, except reads of ``ID`` and ``STATUS``;
       an access answered before that completes normally, and a write of
       ``ERROR`` answered before it takes effect at its completion
   * - APB reset while a snapshot is in flight
     - the snapshot is taken after the APB reset, and its events reach
       ``ERROR``
   * - table words while the forward passes read the other bank
     - reads first, the words wait; the levels and costs do not change
   * - ``slice_start`` unit while its table is still loading
     - it waits, with every later unit, until the last lane has taken word 63;
       if the table is bad, it waits for the next good one
   * - unit without ``slice_start`` while a table loads
     - it takes the current table
   * - descriptor in error while a table loads
     - it is dropped at once and takes no table
   * - core reset while a table loads
     - the table is dropped and not counted; it must be sent again
   * - both lanes' heads ready for ``lvl_*``
     - only the unit with the next sequence number leaves; the order of
       completion inside the block is free
