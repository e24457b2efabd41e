Verification
============

The top-level testbench ``rdoq_tb`` runs the RTL against the reference model's
expected level stream in twelve runs, each named by its ``+test=`` argument
and fed from its own folder of generated cases. ``workload`` and ``mixed``
measure ``lane_throughput`` and ``mixed_throughput`` on the peak workload and
on a stream of every size, standard and scan. ``workload`` fails below the
specification's 0.99, and ``mixed`` below 0.535, 2% under the 0.5458 that the
interface states for it with two lanes (Cefalonia-RDOQ interface, section
"Transform units"). The mixed run is not held to full rate, which it misses.
``backpressure``, ``tables`` and ``slices`` stress ``lvl_ready`` stalls, table reloads and table binding under
stalls, ``descerr`` sends every kind of descriptor error, ``edge`` holds
full-scale coefficients and near ties of the trellis, ``wrap`` wraps every
ring twice at bench seed 25 (section "Final-level writes"), ``apb`` exercises every register and error response, and
``reset_core``, ``reset_apb`` and ``reset_min`` apply both resets in traffic,
at their minimum lengths and across a snapshot transfer (section "Reset
runs"). ``reset_apb`` then goes on with the ``reset_ports`` cases, which
judge the handshake ports and ``STATUS`` at every edge of a reset (section
"Port handshakes in reset"). Every run checks each
level beat, tag, ``lvl_last`` and cost, the hold of ``lvl_*`` under
back-pressure, and the error flags and counters over APB. The sign-off bench
check gives ``rtl_simulation_s`` as 6.3 s for all twelve in Verilator,
against a budget of 40 s.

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
     - ``reset_min`` (``+verilator+rand+reset+2``, ``+verilator+seed+3``)
   * - core reset alone at its minimum length from a random start, the APB
       domain left unreset and unread until its own reset, alone and at its
       minimum length, in mid-traffic
     - ``reset_core`` (``+verilator+rand+reset+2``, ``+verilator+seed+5``)
   * - core, APB and both resets at their minimum lengths, at swept offsets
       after the first table of each segment
     - ``reset_min``, 96 resets
   * - core, APB and both resets at their minimum lengths in each ``clk``
       cycle of one snapshot transfer
     - ``reset_min``, 84 resets
   * - core reset with beat 0 of a unit and of a table held on ``coef_*``
       and ``bins_*``, with the block idle, with a unit leaving on ``lvl_*``,
       and released and asserted again between ``clk`` edges 3 and 4
     - ``reset_apb`` then ``reset_ports``, 6 of each
   * - APB reset of minimum length with an ID read set up in its first
       ``pclk`` cycle
     - ``reset_apb`` then ``reset_ports``, 6 resets
   * - core reset with a table current and a unit in flight, with one
       ``STATUS`` read answered on ``pclk`` edge 2, 3 or 4 after ``rst_n``
       falls
     - ``reset_apb`` then ``reset_ports``, 6 resets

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

Port handshakes in reset
~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_ports`` cases check the rule that no port takes a transfer while
the logic behind it is in reset (Cefalonia-RDOQ interface, section
"Resets"). Edges are counted as in that section, and the bench judges each
value at the edge that samples it, so a port that falls on edge 2 is judged
low from edge 3. In these cases the bench checks the following at every
edge.

- ``coef_ready``, ``bins_ready`` and ``lvl_valid`` are low from the third
  ``clk`` edge after ``rst_n`` falls to the fifth after it rises, and
  ``coef_ready`` and ``bins_ready`` are high at the sixth. A reset that is
  asserted again before then extends the window.
- ``apb_pready`` is low from the third ``pclk`` edge after ``presetn`` falls
  to the fifth after it rises.
- An ID read set up in the first ``pclk`` cycle of an APB reset is answered
  on the fifth edge after ``presetn`` rises (``apb_pready`` loaded then), with
  the ID and without ``apb_pslverr``.
- Every ``STATUS`` read that shows ``CORE_RESET`` shows bits 1 to 3 clear.
  With ``rst_n`` falling 150 ps after a ``pclk`` edge and ``STATUS`` at 0xa
  before, a read answered on edge 2 returns 0xa and one answered on edge 3
  or 4 returns 0x1.

Each core reset holds ``coef_valid`` and ``bins_valid`` high with beat 0 of
the next segment, a descriptor and word 0 of a table, from the first falling
``clk`` edge after ``rst_n`` falls, so a ready that is high in the window is a
transfer. The cases come in six rounds of five, with ``rst_n`` at random
phases in either half of a ``clk`` cycle:

- the block idle with both readies high,
- a 32x32 unit leaving on ``lvl_*`` with ``lvl_ready`` high, after 80 cycles
  of ``lvl_ready`` low so that its beats leave on every cycle,
- ``rst_n`` released and asserted again between ``clk`` edges 3 and 4 after
  the release,
- an APB reset of minimum length with the ID read,
- a core reset with a unit held in flight by ``lvl_ready`` and one
  ``STATUS`` read, 150 ps after a ``pclk`` edge in the first three rounds and
  at a random phase in the others.

A run fails when no idle or leaving case had its handshake live at the fall,
or when no ``STATUS`` read showed ``CORE_RESET``. The other runs keep the
older check, which judges the ports from the fourth ``clk`` edge after
``rst_n`` falls.

The sign-off check allows no more runs, so ``reset_ports`` follows
``reset_apb`` in one run (``+test=reset_apb +then=reset_ports``). It starts
once ``reset_apb`` has passed its final checks, with both resets and its
own folder of cases, and ends with final checks of its own. ``reset_apb``
itself runs as before. ``+test=reset_ports`` runs the cases alone.

The assertion ``skid_overflow`` in ``rdoq_coef_store`` judges nothing until
the internal reset has been seen high. The random-start runs take a seed each
(``+verilator+seed+5`` for ``reset_core`` and ``+verilator+seed+3`` for
``reset_min``), which comes after the ``+verilator+seed+1`` that the sign-off
check puts first and overrides it.

We built the bench as the sign-off check does (``--x-initial unique``,
``--x-assign unique``) on the RTL before and after ``b99a126``, and on four
copies of ``b99a126`` with one of its repairs undone each. Every run below was
started with ``+verilator+seed+1`` first, as in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - RTL
     - ``reset_apb`` then ``reset_ports``
     - ``reset_core``, seed 5
     - ``reset_min``, seed 3
   * - ``b99a126``
     - pass
     - pass
     - pass
   * - ``09abef7``
     - fail, first at the start case (``coef_ready 1 bins_ready 1 ...
       sampled by clk edge 3 after rst_n fell``)
     - stops at 1 ns on ``skid_overflow``
     - stops at 1 ns on ``skid_overflow``
   * - ``b99a126``, port skid buffers cleared by the internal reset
     - fail, as ``09abef7``
     - pass
     - pass
   * - ``b99a126``, ``apb_pready`` cleared by the APB internal reset
     - fail (``ID read case: apb_pready 1 ... sampled by pclk edge 3 after
       presetn fell``)
     - pass
     - pass
   * - ``b99a126``, ``STATUS`` without the mask
     - fail (``STATUS 0000000b shows CORE_RESET with bits 1 to 3 set``)
     - pass
     - pass
   * - ``b99a126``, ``skid_overflow`` checked whenever the internal reset
       is low
     - pass
     - stops at 1 ns on ``skid_overflow``
     - stops at 1 ns on ``skid_overflow``

``signoff run --only design,bench`` on a copy of this bench with the RTL of
``09abef7`` failed these three runs and passed the other nine.

With ``+max_errors=1000`` the ``reset_ports`` cases on ``09abef7`` missed 47
checks. Every idle, leaving, pulse, ID read and ``STATUS`` read case of the
six rounds failed, and so did the reset that starts the cases. The
``STATUS`` read answered on edge 3 returned 0xb, and three reads at random
phases also showed 0xb.

On ``09abef7`` with ``+verilator+rand+reset+2``, seeds 3, 5, 8 and 12 stopped
``reset_core``, ``reset_apb`` and ``mixed`` at 1 ns, while seeds 1, 2 and 4
passed. ``reset_min`` stopped at seeds 3, 5 and 8 of seeds 1 to 8. On
``b99a126`` the same four runs pass at seeds 3, 5, 8 and 12.

The sign-off bench builds two lanes only, and the bench may not override
parameters. On a copy of the RTL with ``LANES`` set to 3, ``reset_apb`` then
``reset_ports`` passes on ``b99a126`` and fails on ``09abef7`` at the same
first check, with 48 misses under ``+max_errors=1000``.

Mutant survivors
----------------

The sign-off mutant check (default draw, ``LANES = 2``) first left six of the
30 general mutants and three of the 20 control mutants alive. We added near
ties to the ``edge`` run, which caught general mutant 29, and a rate floor to
the ``mixed`` run, which caught control mutant 107. The control bar (70 %) is
met. The general bar (85 %) is not, because five general mutants survive.
Four of them are proved equivalent by our own proofs, mutant 12 with one
fact read from the RTL (section "Weaknesses"), and the fifth reads outside
its vector, which no bench in Verilator can see. The sign-off check's own
proofs stop after 20 s of CPU time and closed on none of the five, and it
does not take ours, so it still counts all five as survivors. Its ``patience`` setting does not
lengthen them: a run of ``signoff run --only lock,design,bench,mutants -j 4``
on commit ``dbd1987`` with a scratch configuration that added
``patience = 4`` to ``signoff/rdoq.toml`` gave the same 25 of 30 and 18 of
20, and each proof's command line still read ``prlimit --cpu=20``. No
port-level check can catch any of the five. Mutant 12 loads a register on the wrong clock edge, and our own
clocking check of the rate unit's slot registers catches it, but that check
reaches inside the design, so it runs on a build of its own and not in the
sign-off bench (section "Clocking of the slot registers"). The general bar
stays open while the draw is unchanged.

The last run, ``signoff run signoff/rdoq.toml --only
lock,design,bench,coverage,mutants --out build/signoff/m3 -j 2`` at commit
``c7fce07``, passed lock, design, bench and coverage and left mutants open at
25 of 30 general and 18 of 20 control, as at ``ee8c64e``. The general
survivors are 2, 5, 10, 12 and 22, and the control survivors 103 and 106. The
run at ``08c7108`` left 25 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - ``08c7108``
     - ``ee8c64e``
     - ``c7fce07``
     - bar
   * - general
     - 24 of 30 (80 %)
     - 25 of 30 (83.3 %)
     - 25 of 30 (83.3 %)
     - 25 of 30 (83.3 %)
     - 85 %
   * - control
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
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
     - not observable in Verilator
   * - 5
     - ``rdoq_forward``, lane 1: ``header_unit_first[2]`` stuck at 1 on the
       path to ``feed_unit_start``
     - proved equivalent
   * - 10
     - ``rdoq_table_load``: ``frame_bank`` loaded in every cycle except the
       table's first beat
     - proved equivalent
   * - 12
     - ``rdoq_rate``, lane 1: clock inverted at the gate of significance word
       2 of slot 0
     - proved equivalent; caught by ``make bench-clocking-fails``, not by
       the sign-off bench
   * - 22
     - ``rdoq_traceback``, lane 1 slot 0: bit 6 of ``words_left`` set at start
     - proved equivalent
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
     - caught by ``mixed``

Mutant 29 changes the choice between Z and G from state ``(1, 3)`` only when
the two branch costs are within 8 of each other, which random data almost
never produces. The ``edge`` run now ends with 8x8 HEVC units whose two large
levels in each of the first two groups walked lead the trellis into ``(0, 3)``
or ``(1, 3)``, followed by a coefficient whose Z and G costs differ by at most
8 on either side of the tie. The generator finds the coefficient and lambda
with the model's own branch costs, with bit 3 of lambda times the G rate terms
both clear and set on each side, and sends every unit twice so that both lanes
take one.

Mutant 107 leaves every level and cost as it is. Without the prefetch the
traceback of lane 1, slot 0 stalls about three cycles every eight positions.
On the peak workload the traceback has margin over the forward pass. The
last three units of each round of four leave about 314 cycles later than on
the RTL as written, but the rounds still start 2,048 cycles apart, and
``lane_throughput`` rises from 1.0031 to 1.0049 because the window starts at
a delayed unit. On the mixed stream the small units behind a 32x32 unit wait
for the traceback, and the rate falls. The ``mixed`` run now fails when ``mixed_throughput``,
rounded to four places, is below 0.535, 2% under the 0.5458 that the
interface states for two lanes. A first floor at 0.5458 itself left the RTL as
written one cycle of margin (0.54583, 10,244 cycles in the window), which a
gate-level run from another start could lose, so the floor was set between
the table's lowest figure as written (0.5458) and its highest with the mutant
(0.5277).

.. list-table:: ``mixed_throughput`` on the ``mixed`` run
   :header-rows: 1

   * - design, start
     - as written
     - mutant 107
   * - RTL, own build, random starts (``+verilator+rand+reset+2``,
       ``+verilator+seed+1`` to ``5`` as written at ``b99a126``, ``1`` to
       ``4`` with the mutant before it)
     - 0.5458 or 0.5464
     - 0.5210 to 0.5220
   * - sign-off mutant netlist, zeros (run at ``ee8c64e``)
     - 0.5512
     - 0.5277
   * - sign-off mutant netlist, ones (same run) and random starts
       (``+verilator+seed+1`` to ``8``)
     - 0.5461 or 0.5512
     - not run
   * - sign-off gate-level runs, synthesis and final netlists (run record
       "Second layout sign-off run", bench before the floor)
     - 0.5458 (10,244 cycles) and 0.5464
     - not run

``make bench-fails`` applies mutant 107 to a copy of the RTL in
``build/bench_mutants`` with ``tests/proofs/mutant_copy.py`` (in lane 1,
slot 0 alone, through a parameter of the copies), builds the bench on it and
requires the ``mixed`` run to end in BENCH FAIL on the floor. At ``ee8c64e``,
with the floor at 0.5458, it printed ``mismatch: mixed_throughput 0.5210 is
below 0.5458``. A build of
the RTL as written passed at 0.5458, and a bench of the same copy passed
``workload`` at 1.0049. The gate-level runs were not repeated with the floor,
since they need the synthesis and final netlists of a flow run.

Clocking of the slot registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 12 inverts ``clk`` at the ``CLK`` pin of the kit clock gate of
significance word 2, slot 0, in lane 1. The gate then opens while ``clk`` is
high and the word loads on the falling edge, half a cycle early, with the
same table data. Nothing reads the word before the next rising edge, so every
port stays as it is. The specification loads every register on the rising
edge of its clock, and we check that for the rate unit's slot registers.

``tb/rdoq_slot_clocking.sv`` is bound into every ``rdoq_rate``. It watches
``sig_next``, ``sig_now``, ``cost_next`` and ``cost_now`` of both slots (every
significance word and cost pair, and their copies) and stops the run with
``$fatal`` when any bit changes in a time step without a rising ``free_clk``
edge. ``make bench-clocking`` builds the bench with it on the RTL and runs
the twelve runs of ``design.json`` with ``+verilator+seed+1``, which a run's
own seed overrides.
``make bench-clocking-fails`` builds it on a copy of the RTL with mutant 12
(``tests/proofs/mutant_copy.py``, through a parameter down to the one gate)
and requires every run to stop on the check in lane 1.

The sign-off bench may not reach inside the design, and its mutant netlist is
one flat module whose registers have lost their names, so a bind to
``rdoq_rate`` would find no instance there. A bind to the kit's clock gate
cell, whose instance names the netlist keeps, would reach it, but also
reaches inside the design. The check is therefore kept out of the sign-off
bench, and the sign-off check still counts mutant 12 as a survivor.

Results at ``c7fce07`` (Verilator 5.046, our own builds):

.. list-table::
   :header-rows: 1

   * - build
     - runs passed
     - first stop
   * - RTL as written, with the check
     - 12 of 12
     - none
   * - mutant 12, without the check
     - 12 of 12
     - none
   * - mutant 12, with the check
     - 0 of 12
     - every run at 2.244 ns, in the first reset, where the gates are open
   * - mutant 12, check held off until 5 us
     - 7 of 12
     - ``workload``, ``mixed``, ``tables``, ``wrap`` and ``reset_min``, in
       traffic (first at 5,077 ns)

The second and fourth builds ran without ``+verilator+seed+1``. Every
stopped run printed a line such as this one (from ``workload``)::

  [2000] %Fatal: rdoq_slot_clocking.sv:23: Assertion failed in rdoq_tb.dut.u_lane_gen[1].u_lane.u_forward.u_rate.u_slot_clocking: clocking: slot register changed at 2.244 ns, after the rising free_clk edge at 1.683 ns

On the RTL before commit b99a126, ``workload``, ``mixed``, ``reset_core``,
``reset_min`` and ``tables`` also passed with ``+verilator+rand+reset+1``
and ``+2`` for ``+verilator+seed+1`` to ``4``, except seed 3 from random
starts, which stopped on ``skid_overflow``, then still armed before the
first reset. The check costs little.
The best of six runs took 0.229 s of CPU time against 0.236 s without it for
``workload``, 1.122 s against 1.086 s for ``reset_min`` (3.3 %) and 0.287 s
against 0.294 s for ``wrap``, on a shared machine.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

``make proofs`` runs the SBY proofs in ``tests/proofs`` and fails unless each
ends in PASS. ``make proofs-fails`` runs each of them once on a known fault,
which it must find. A mutant or a fault is applied to a copy of the RTL in
``build/proofs`` by ``tests/proofs/mutant_copy.py``, which stops when its text
is not found exactly once. Clock gates are modelled as a latch and an AND
gate, and every proof runs with ``multiclock on``, so a gated flop loads only
at an edge of its gated clock. Where two copies are compared, both start from
zeros, as in the sign-off check's own proofs.

.. list-table::
   :header-rows: 1
   :widths: 12 5 33 14 18

   * - proof
     - mutant
     - claim
     - engine, result
     - fault it finds
   * - ``table_bank``
     - 10
     - Every word that the loader writes carries the same bank whether
       ``frame_bank`` loads as written or as the mutant loads it, in every
       cycle after a reset, from any start state.
     - abc pdr, PASS in 528 s
     - ``frame_bank`` loaded with ``bank_free[0]`` not inverted
   * - ``rate_mutant5``
     - 5
     - Two rate units, the second also given ``feed_unit_start`` at any
       boundary feed, differ only in ``step_unit_start``, and only at a
       boundary step.
     - abc &scorr and pdr, PASS in 9 s
     - unit start taken one tag stage early
   * - ``trellis_mutant5``
     - 5
     - Two trellis copies, the second also given ``step_unit_start`` at any
       boundary step, have the same outputs in every cycle.
     - smtbmc z3, k-induction of depth 6, PASS in 158 s
     - boundary adders fed from the start metric
   * - ``traceback_mutant22``
     - 22
     - A slot's traceback and its mutant make the same classes, addresses and
       done pulses, and every survivor read of the design as written is made
       alike by the mutant.
     - smtbmc z3, k-induction of depth 6, PASS in 1 s
     - ``words_left`` one word short
   * - ``sig_load``
     - 12
     - After reset, no significance word loads in a cycle in which its slot
       copies the words, in the forward pass clocked through the lane's gate.
     - abc pdr, PASS in 48 s
     - ``block_ready`` set by reset, found by abc bmc3 within 20 steps
   * - ``forward_feed``
     - 12
     - From zeros with reset, the forward pass announces a unit only to a
       free slot, switches a block only with a coefficient and a ready block,
       and switches blocks with a slot's first coefficient after reset.
     - abc pdr, PASS in 1 s
     - the unit's first group without a block switch, found by abc bmc3 at
       step 35
   * - ``sig_mutant12``
     - 12
     - From zeros with reset, two rate units, the second with mutant 12, give
       the forward pass the same control and their trellises the same
       outputs in every cycle.
     - smtbmc z3, k-induction of depth 3, PASS in 1,023 s
     - the mutant's word also loaded in a copy cycle of slot 0, found by abc
       bmc3 at step 72 on the word's own assertions

The times are SBY's wall-clock times from one ``make proofs`` run with the
plain schedule described below, on the RTL of ``aca8826``, beside a flow run
on the same machine. The whole target took
29.6 minutes, and ``make proofs-fails`` took 39 s, with every fault run
ending in FAIL, as it must. On the RTL of ``b99a126`` every proof passed
again, in 44 minutes beside a detailed route (``make proofs`` at commit
3abef53), and ``make proofs-fails`` saw every fault run fail, in 61 s. Each fault run shows that its proof can fail,
but not every assertion was seen to fail on its own. For ``sig_load`` we
first tried a fault in which significance reads do not wait for the copy.
Its counterexample is deep, and neither PDR in 20 minutes nor a bounded
search of 48 steps found it, so the fault run now uses a fault found at the
first step after reset. The fault run of ``sig_mutant12`` checks only the
assertions on the mutant's word, which keeps the data paths out of the
search. With all assertions and a reset of one cycle, a bounded search
reached 22 steps in 15 minutes, short of the 42 steps at which the word's
assertions alone fail with that reset.

SBY runs ABC's PDR on its anytime schedule, which gives each output time
slices by the clock. On the same model ``sig_load`` passed in 13 s on a quiet
machine and ran 29 minutes without an end beside a flow run. ``make proofs``
therefore calls ABC through ``tests/proofs/abc_plain.sh``, which runs PDR on
its plain schedule. Two such runs of ``sig_load`` side by side printed the
same steps and passed in about a minute each.

What each proof takes as given, and what it leaves out:

- Mutant 10. The lanes are cut out, so their unit-done reports are free. We
  assume that a lane reports a unit done only for a unit that was bound to
  that bank, so that no bank count goes below zero. ``frame_bank`` reaches
  nothing but the bank bit of the skid buffer's words, which the proof
  covers.
- Mutant 5. The mutant's ``feed_unit_start`` equals the design's with
  ``feed_boundary & (feed_buffer == 2)`` added, and ``step_unit_start`` feeds
  only the trellis. Both facts were read from ``rdoq_forward``, not proved.
  The two proofs then cover the rate unit and the trellis. The trellis proof
  also states that every register pair matches, except the five sums of
  edges inside a group, which differ only after a boundary step, where they
  are not used. This lets induction close.
- Mutant 22. The lane is modelled, not included. We assume that a unit starts
  only in a cycle after the previous one is done and holds 1, 4, 16 or 64
  groups, and that the forward pass never writes the slot's survivor macro in
  two cycles running, since a slot steps in every other cycle and writes a
  word every eight steps. Each copy gets the same macro data when both read
  one address in the same cycle, and free data otherwise. The mutant's extra
  reads after the last word change the macro's enable and address pins only,
  and the proof shows that they end before the next start. The miter states
  the invariant that lets induction close: while a unit is walked, the
  copies differ only in the count of words left, by 64, and in reads after
  the last word.
- Mutant 12 outside reset. ``sig_load`` also states why its claim holds,
  which lets the engine close: a slot that has a switch in the tag stages
  before its copy, or a block ready to switch, still owes the copy, and a
  slot that owes it reads no significance word.
- Mutant 12 through reset. During reset every clock gate is open, so the
  mutant's copy of slot 0 leaves reset holding the macro's read data of the
  last reset cycle instead of the cycle before. ``sig_mutant12`` shows that
  this never reaches the trellis. It runs two rate units, the design's and
  the mutant's, on the same inputs, each driving a trellis of its own, and
  every input is a register on the rising edge of ``free_clk`` with free
  data. In the lane each input of the rate unit leaves a register of the
  forward pass or logic behind one, and the bin-cost data leaves the output
  register of the 128x64 macro, which the lane clocks with the pass's free
  clock. ``test_enable`` is held low. The proof takes as given what the
  forward pass gives the rate unit, and states the rest:

  * A block switch comes with a coefficient and only once the slot's block is
    ready, a slot's first coefficient after reset switches blocks, and a unit
    is announced only to a free slot. ``forward_feed`` proves these on the
    forward pass as written. It assumes in turn that the first group that a
    slot takes after reset is the first group of a unit. ``rdoq_lane`` sets
    ``slot_first`` when it assigns a unit to the slot and offers no group of
    a slot before that, which we read from the RTL and did not prove.
  * No significance word of a slot loads in a cycle in which the slot copies
    its words, outside reset. This is ``sig_load``'s claim.
  * Every register pair of the two rate units matches, and so does the latch
    of every clock gate, except the mutant's word, the copy of slot 0 and
    the significance data behind it.
  * The mutant's word differs only while ``free_clk`` is low in a cycle in
    which the design's gate of the word is open, and then holds the macro's
    data, which the design loads at the next rising edge.
  * The copy of slot 0 differs only until the slot's first copy after reset.
    A valid coefficient in tag stage 4 has its slot's copy behind it, since
    its slot has switched since reset and the switch reaches the copy in tag
    stage 3 at the latest.
  * Behind the copy, a stage's significance data differs only for a
    coefficient that is not valid, and the O and G costs at the trellis only
    when ``one_valid`` or ``more_valid`` is low. A pick of O or G implies its
    valid bit. The trellis makes such edges dead whatever their cost, and Z
    costs zero at a step that is not valid, so every trellis register,
    ``metric`` included, matches in every cycle.

  The forward pass takes nothing from its rate unit but ``unit_free``,
  ``block_ready`` and the table read port, and feeds the step outputs only
  to the trellis. As these match in every cycle, a forward pass built with
  the mutant runs exactly as the design's, and every output of the pass,
  ``end_cost`` included, is the same in every cycle. ``make proofs`` checks
  that wiring on the forward pass's netlist, with the rate unit and the
  trellis kept as boxes (``tests/proofs/forward_wiring.py``): every other
  output of the rate unit is read by the trellis port of its name alone, and
  the trellis takes nothing but those outputs and the clocks, enables and
  reset of the rate unit. ``make proofs-fails`` runs it on a copy in which
  ``cost_zero`` also reaches the trellis's ``step_unit_end``, and it fails
  there. A bounded search on a miter of two
  whole forward passes, which we tried first, reached 56 steps (28 cycles,
  after a reset of two cycles) in 40 minutes without a difference, too
  shallow to follow a unit through the trellis, so the proof is split at the
  rate unit.
- Mutant 2. The offset is 16 times a 4-bit index, so bit 8 is a constant
  zero, and the mutant makes it a negative offset (the index times 16, less
  256). Yosys leaves a select outside the vector unknown, so no equivalence
  proof can close. The sign-off check's netlist writes the select as
  ``[$signed({on, index, 4'h0}) +: 16]`` on the 256-bit vector, with ``on``
  the mutant's enable. Verilator reads the same word as without the mutant,
  so no bench can catch it either. ``make mutant2-select`` builds that select
  with the sign-off bench's Verilator settings (``--x-initial unique``,
  ``--x-assign unique``, random starts) and compares the word read with the
  mutant on and off for all 16 indices at three seeds, on the zero vector,
  the 256 one-hot vectors and 64 random vectors: all 5,136 words are equal
  at each seed. Each bit of a select is a constant or one bit of the vector,
  so equal words on the zero and one-hot vectors mean equal words on every
  vector, for every index. ``make mutant2-select-fails`` builds it with
  offset bit 4 inverted instead, inside the vector, and finds 1,536 of the
  5,136 words different at each seed. Both are among the own checks of
  ``make signoff``.

The reasons for the two control survivors:

- Mutant 103. The write register's clock gate opens only on ``write_load`` or
  during reset, so the register changes only while reset is asserted.
  ``table_write_valid`` is low after reset, and the next ``write_load``
  reloads every field before anything reads it. Outside the loader the
  fields reach only each lane's table buffer, whose compare is qualified by a
  flag that reset clears, and the bank of a finished table, which counts only
  with a taken last word. No port shows the value, and the sign-off rules keep
  the bench from reading the register itself, so no bench check can catch it.
- Mutant 106. A group enters the forward pass only into one of its slot's two
  buffers when that buffer is free, and the write-back that pops its address
  comes in the cycle after the buffer frees. A slot therefore holds at most
  three addresses and the count never reaches four.

We also ran mutants 5, 10, 12, 22, 103, 106 and 107 on seven runs with eight
bench seeds each (``+seed=1`` to ``8``), and every run passed before the
``mixed`` floor was added, as the reasons above predict. Mutant 12 also
passed ``reset_core`` and ``reset_min`` from random starts
(``+verilator+rand+reset+2``, ``+verilator+seed+2`` to ``5``) on the sign-off
check's mutant netlist of the RTL in ``4359f05``.

Weaknesses
~~~~~~~~~~

- The ``mixed`` floor has one cycle of margin on the RTL as written, so any
  change that slows a mixed stream by two cycles fails the run until the
  interface's figure is measured again.
- The clocking check covers the rate unit's slot registers only, and runs on
  our own RTL builds, not in the sign-off bench or on the netlists.
- The mutant 12 proofs take one fact from the RTL without proof: the lane
  offers a slot no group before it assigns the slot a unit. They cover
  functional mode only.
- The port and ``STATUS`` checks of section "Port handshakes in reset" run
  only in the ``reset_ports`` cases. The sign-off bench runs two random
  starts, one seed each for ``reset_core`` and ``reset_min``.
- The inverted final-level write completion is caught at one pinned seed
  of the ``wrap`` run, through the cycles at which two slots' writes meet,
  which a change to the lane's schedule can move (section "Final-level
  writes"). ``make bench-fails-level-done`` then fails in CI. The doubled
  ring accesses of groups whose levels stay right are not checked.

Final-level writes
------------------

The lane writes each group's final levels as a read-modify-write of its ring
word. The traceback of a slot offers the group's classes, the lane asks the
coefficient store for the word and marks the slot in service, and the
completion (``level_done``) clears the mark and takes the classes from the
traceback. A fault that inverts the completion's test in the lane, ``if
(!(level_done))`` in place of ``if (level_done)`` in the block that clears
``level_service`` (variant ``level_done_inverted`` of
``tests/proofs/mutant_copy.py``), clears the mark in the cycles without a
completion and keeps it in the cycle of one. Each group's word is then read
and written twice. The second write applies the same classes, and Z, O and G
applied twice give the same word, so most groups leave as they should. The
levels change where the other slot's write comes between the two, so that the
second write ends in the cycle in which the traceback offers the next group's
classes: its completion takes them, they are never written, and that group
leaves with the forward pass's write-back levels in place of its final ones.

Measured on own Verilator 5.046 builds of the RTL (unchanged since
``b99a126``), with and without the fault:

- With the runs as they stood at ``25eec7e``, all twelve passed with the
  fault. No level, cost or tag differed; ``lane_throughput`` read 1.0063
  against 1.0031 and ``mixed_throughput`` 0.5510 against 0.5458, and the
  ``lvl_*`` beats left in other cycles. The interface leaves the cycles of
  the beats free and holds the two rates to floors only, so no check reads
  that.
- At bench seeds 1 to 150 (``+seed=N``), ``wrap`` failed on a level at 22
  seeds with the fault. ``workload``, ``mixed``, ``backpressure``,
  ``tables``, ``descerr``, ``edge`` and ``slices`` failed at none of the 150
  each. ``wrap`` mixes every size under random ``lvl_ready`` stalls and 10%
  coefficient gaps, which brings both slots' tracebacks to the write port a
  few cycles apart.
- The RTL as written passed ``wrap`` at each of the 22 seeds.

The sign-off bench runs ``wrap`` at ``+seed=25`` (``design.json``). With the
fault, the run ends in BENCH FAIL on unit 12::

  mismatch: segment 0 beat 130 (unit 12 beat 0): expected data ffd200000044ff15ff66000000000000 cost 00000000 tag 0b last 0, got data 000000000000ff15ff66000000000000 cost 00000000 tag 0b last 0

``signoff run signoff/rdoq.toml --only design,bench,coverage,mutants -j 7``
ran on a clone of ``25eec7e`` with the seed and on one without it. Both
passed design, bench (16 of 16) and coverage (99.752% of lines, 99.133% of
branches, the same list of lines not reached), and both left mutants at 25
of 30 and 18 of 20 with the same survivors. The ``wrap`` run at seed 25 has
not run at gate level, since the sign-off gate-level runs need the synthesis
and final netlists of a flow run; release 1.2's sign-off ran ``wrap`` at its
default seed.

``signoff run signoff/rdoq.toml --only design,bench -j 2`` on a clone of
``bb7e878`` with the fault written into ``rtl/rdoq_lane.sv`` failed bench on
run ``test=wrap,seed=25`` alone, on the same mismatch, and passed the other
fifteen items.

``make bench-fails-level-done`` builds the bench on a copy of the RTL with
the fault in ``build/bench_mutants`` and requires the ``wrap`` run, with the
plus arguments that ``design.json`` gives it, to end in BENCH FAIL on a
level. It runs in ``make ci`` and among the own checks of ``make signoff``.
Before the seed was pinned it failed, since the run passed.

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
