Verification
============

The top-level testbench ``rdoq_tb`` runs the RTL against the reference model's
expected level stream in twelve runs, each named by its ``+test=`` argument
and fed from its own folder of generated cases. ``workload`` and ``mixed``
measure ``lane_throughput`` and ``mixed_throughput`` on the peak workload and
on a stream of every size, standard and scan. ``backpressure``, ``tables`` and
``slices`` stress ``lvl_ready`` stalls, table reloads and table binding under
stalls, ``descerr`` sends every kind of descriptor error, ``edge`` holds
full-scale coefficients and near ties of the trellis, ``wrap`` wraps every
ring twice, ``apb`` exercises every register and error response, and
``reset_core``, ``reset_apb`` and ``reset_min`` apply both resets in traffic,
at their minimum lengths and across a snapshot transfer (section "Reset
runs"). Every run checks each
level beat, tag, ``lvl_last`` and cost, the hold of ``lvl_*`` under
back-pressure, and the error flags and counters over APB. All twelve take
about 2 s of simulation in Verilator.

Reset runs
----------

Each reset is tested alone in mid-traffic, with a transfer offered in the
first cycle after it ends: ``coef_valid`` and ``bins_valid`` are held high
through the core reset, and the APB master sets up an access at the first
falling ``pclk`` edge after either reset rises. The table shows where each
case is run.

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - core reset alone in mid-traffic, cutting a unit on ``lvl_*``
     - ``reset_core``
   * - APB reset alone in mid-traffic, with an access phase across its
       release, and again at its minimum length
     - ``reset_apb``
   * - both resets together at their minimum lengths from a random start
     - ``reset_min`` (``+verilator+rand+reset+2``)
   * - core reset alone at its minimum length from a random start, the APB
       domain left unreset and unread until its own reset, alone and at its
       minimum length, in mid-traffic
     - ``reset_core`` (``+verilator+rand+reset+2``)
   * - core, APB and both resets at their minimum lengths, at swept offsets
       after the first table of each segment
     - ``reset_min``, 96 resets
   * - core, APB and both resets at their minimum lengths in each ``clk``
       cycle of one snapshot transfer
     - ``reset_min``, 84 resets

Once both domains run, the snapshot transfer takes exactly three ``pclk``
cycles. The last sweep restarts it in a known phase before each reset, by
releasing ``rst_n`` 1 ns after a rising ``pclk`` edge, and then places the
reset under test in clock cycle 0 to 27 after an acknowledge edge, which
covers the whole transfer. Reads of ``UNITS`` and ``TABLES`` run back to back
through this sweep, and every one set up four ``pclk`` cycles or more after
``rst_n`` falls must not exceed the units and tables sent since. On a copy of
the RTL whose APB copies survive a core reset, this check failed the
``reset_min`` run (``TABLES`` read 1 with no table sent since the reset),
which no run caught before.

Sign-off allows twelve runs, and the bench already had twelve, so these cases
were added to the existing reset runs instead of as runs of their own. Not
covered: a start from a random state with the APB reset alone, and the
transfer's three-cycle rhythm itself, which the sweep takes from the RTL and
does not observe at the ports.

Mutant survivors
----------------

The sign-off mutant check (default draw, ``LANES = 2``) first left six of the
30 general mutants and three of the 20 control mutants alive. We added near
ties to the ``edge`` run, which caught one of them. The control bar (70 %) is
met. The general bar (85 %) is not, because none of the five general survivors
left can change an output in simulation.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught after
     - bar
   * - general
     - 24 of 30 (80 %)
     - 25 of 30 (83.3 %)
     - 85 %
   * - control
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)
     - 70 %

.. list-table::
   :header-rows: 1
   :widths: 6 30 14

   * - mutant
     - change
     - outcome
   * - 2
     - ``rdoq_rate``, lane 0: bit 8 of the offset ``16 * tag_sig_index[4]``
       into ``sig_slot`` inverted
     - not observable
   * - 5
     - ``rdoq_forward``, lane 1: ``header_unit_first[2]`` stuck at 1 on the
       path to ``feed_unit_start``
     - masked
   * - 10
     - ``rdoq_table_load``: ``frame_bank`` loaded in every cycle except the
       table's first beat
     - equivalent
   * - 12
     - ``rdoq_rate``, lane 1: clock inverted at the gate of significance word
       2 of slot 0
     - timing only
   * - 22
     - ``rdoq_traceback``, lane 1 slot 0: bit 6 of ``words_left`` set at start
     - masked
   * - 29
     - ``rdoq_rate``, lane 0: bit 3 of ``more_cost_8[3]`` inverted in the
       compare of G from ``(1, 3)`` against Z
     - caught by ``edge``
   * - 103
     - ``rdoq_table_load``: the write register loads whenever its gated clock
       runs
     - reset only
   * - 106
     - ``rdoq_lane``, lane 0: the return FIFO's full test stuck at not full
     - redundant
   * - 107
     - ``rdoq_traceback``, lane 1 slot 0: no prefetch of the next survivor
       word
     - rate only

Mutant 29 changes the choice between Z and G from state ``(1, 3)`` only when
the two branch costs are within 8 of each other, which random data almost
never produces. The ``edge`` run now ends with 8x8 HEVC units whose two large
levels in each of the first two groups walked lead the trellis into ``(0, 3)``
or ``(1, 3)``, followed by a coefficient whose Z and G costs differ by at most
8 on either side of the tie. The generator finds the coefficient and lambda
with the model's own branch costs, with bit 3 of lambda times the G rate terms
both clear and set on each side, and sends every unit twice so that both lanes
take one.

The reasons for the eight survivors that remain:

- Mutant 2. The offset is at most 240, so bit 8 is a constant zero, and the
  inverted bit moves the select outside the 256-bit vector. Yosys leaves that
  result undefined, so the proof cannot close, but Verilator wraps the offset
  modulo the vector width and reads the same word. No bench in this simulator
  can see it.
- Mutant 5. The stuck bit only raises ``step_unit_start`` on the first step
  of a later group of a unit, and that step is always a boundary step. At a
  boundary the trellis takes its predecessor metrics from ``metric`` and a
  zero base for the new group, never from ``start_metric``, which is the only
  user of ``step_unit_start``.
- Mutant 10. Later beats take ``~bank_free[0]`` of the previous cycle instead
  of the value at the table's first beat, and that value cannot change in
  between. A table starts only with no loaded table and a free bank, so the
  current bank stays current until the table ends and the other bank has
  already drained. The mutant is equivalent for every input sequence, and the
  proof ran out of time.
- Mutant 12. The word then loads at the falling edge in the middle of the
  read-data cycle, with the same read data, instead of at the next rising
  edge. The copy into the significance registers that would see the
  difference waits for the job's reads to finish, so no rising edge samples
  the register in between. Only timing analysis can tell it apart.
- Mutant 22. A larger count only allows one more survivor read after the
  unit's last word, because ``active`` ends the walk at the last group. That
  read lands within a few cycles, while the slot's next start waits for the
  last group's classes to reach the ring, so it never lands on a new unit's
  words.
- Mutant 103. The write register's clock gate opens only on ``write_load`` or
  during reset, so the register changes only while reset is asserted.
  ``table_write_valid`` is low after reset, and the next ``write_load``
  reloads every field before anything reads it.
- Mutant 106. A group enters the forward pass only into one of its slot's two
  buffers when that buffer is free, and the write-back that pops its address
  comes in the cycle after the buffer frees. A slot therefore holds at most
  three addresses and the count never reaches four.
- Mutant 107. Without the prefetch the traceback of that slot stalls about
  three cycles every eight positions, but its levels and costs do not change.
  The mutant measured a ``lane_throughput`` of 1.0049 on the peak workload
  (limit 0.99), because the traceback has margin over the forward pass, and
  the specification sets no other rate or latency that a check could hold.

We also ran mutants 5, 10, 12, 22, 103, 106 and 107 on seven runs with eight
bench seeds each (``+seed=1`` to ``8``), and every run passed, as the reasons
above predict.

Gate-level runs of our own
--------------------------

Two simulations of the final netlist (``final.v``) run in ``make signoff``.
Cell models are written at build time from the Liberty functions of the
cells used, and the clock gate's model is written by hand, since Liberty
describes its latch only in part.

- ``scan-sim`` (Verilator) puts the block in shift mode (``test_mode`` and
  ``scan_en`` high), shifts a pseudo-random stream of 2,215 bits past its
  length into every chain at once, with ``clk`` and ``pclk`` at 100 MHz, and
  compares every ``scan_out`` bit. The expected polarity of each chain comes
  from tracing the chain in the netlist. On the placed netlist it passed on
  all twelve chains (eleven of 2,215 flops, inverted; one of 96).
- ``xprop-sim`` (Icarus, four-state) starts with every flop unknown, holds
  both resets for their minimum lengths, and samples every control output on
  both edges of each clock for 300 cycles after release, through an ID read,
  a STATUS read, the first table and 4x4 unit of the ``backpressure`` case
  (both level beats compared with the expected file) and a descriptor error.
  On the placed netlist it first found ``lvl_last`` unknown on 722 of 5,365
  sampled edges, straight from the output skid buffer's data register, which
  has no reset. The RTL now holds ``lvl_last`` low outside a beat.

Each also runs on a netlist broken on purpose and must fail: chain 3 with
its middle flop skipped, and the flop behind ``coef_ready`` holding its
unknown start value.
