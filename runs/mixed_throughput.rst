Mixed-stream throughput
=======================

The locked limits hold ``bench_mixed_throughput`` at 0.99 or more. The design
as built measures 0.5458 on the bench's ``mixed`` run (``signoff run
signoff/rdoq.toml --only lock,design,bench,coverage`` on commit ``aca8826``,
two lanes, 24 side entries a lane)::

    PASS  bench        16 of 16 items passed, 42 s
    figures: bench_lane_throughput=1.0031 bench_mixed_throughput=0.5458

We tried three lane designs on the RTL of that commit. The best reached
0.9451. None reached 0.99, and each keeps its side entries in flip-flops far
beyond the area budget, because the eight macros have no words to spare for
them. The RTL is unchanged, and the goal stands in ``signoff/pending``.

Cause
-----

A 32x32 unit spends 2,048 cycles in the forward pass of one slot and about
1,030 in its traceback. The units behind it finish on the other three slots
and wait in the lane until it leaves, each holding a side entry. With 24
entries a lane both side FIFOs are full a few hundred cycles after the large
unit starts, the input stops, and the free slots run dry.

Deeper side storage alone moves the limit elsewhere:

- A slot keeps at most four units from assignment to the end of traceback,
  so a slot whose 32x32 unit is in traceback stops after three small units
  for about 900 cycles.
- Units go to slots in arrival order within a lane, so the second 32x32
  unit of the run waits behind its lane's older small units and starts its
  forward pass late. Its traceback and the drain of the 193 units behind it
  then end about 1,300 cycles after the last forward work.
- Each slot has one traceback, which takes the slot's units in order.
  During a 32x32 unit's traceback the same slot's forward pass finishes
  about 30 small units. The traceback then takes about 25 cycles for each
  4x4 unit against 32 in the forward pass, so the backlog clears slowly and
  sets the end of the run.

Trials
------

Each trial changed only the RTL listed, built the bench as the sign-off
command does (Verilator, ``+test=mixed``, seed 1), and checked every level
beat and cost against the model. Every trial in the table passed bit-exact.
Cycle numbers count from the start of simulation. The trial RTL was not
kept.

.. list-table::
   :header-rows: 1
   :widths: 30 10 40

   * - change
     - ``mixed_throughput``
     - what limits it
   * - as built (24 entries, four units a slot)
     - 0.5458
     - side entries full while a 32x32 unit is in flight
   * - eight units a slot
     - 0.5512
     - side entries
   * - 48 entries, eight units a slot
     - 0.5441
     - side entries
   * - 120 entries
     - 0.7525
     - four units a slot while a 32x32 unit is in traceback
   * - 120 entries, 32 units a slot
     - 0.8073
     - side entries full from cycle 2,500 to 5,500, and one lane idle
   * - 255 entries, 32 units a slot, 10-bit sequence numbers
     - 0.7957
     - the last 32x32 unit is staged at cycle 3,879 behind older small
       units, and the run ends about 1,300 cycles after the last forward
       work
   * - as above, with 16x16 and 32x32 units staged ahead of the older small
       units of their lane
     - 0.9197
     - the last 32x32 unit is staged at cycle 2,412; the units behind it
       wait for traceback and drain at about 0.4 beats a cycle
   * - as above at 120 entries
     - 0.9129
     - as above
   * - 255 entries as above, and the output head captures the next side
       entry in the cycle that the present unit leaves, and the output
       unit pops a unit's first beat in the cycle that it finds its
       sequence number
     - 0.9451
     - forward work ends at about cycle 6,500 in both lanes; at cycle 6,000
       up to 27 units a slot wait for traceback, and the last starts at
       cycle 6,950
   * - as above at 120 entries
     - 0.9139
     - the last units wait for side entries

The row with 120 entries is the first design (a deeper side FIFO alone).
The rows with 8 or 32 units a slot are the second (deeper side FIFO and slot
queues), and the last four rows the third (large units staged first and a
faster output head). With 120 entries the
``workload`` run gave 1.0031, and with the last design at 255 entries it
gave 1.0030, and ``backpressure`` and ``wrap`` passed. The peak workload was
not run on the other trials.

At 0.9451 the window is 5,916 cycles, and 0.99 needs 5,648. At cycle 6,000
the two slots of lane 0 held 17 and 27 units that had left the forward pass
and waited for traceback, and slot B of lane 1 held 16. Each slot started a
traceback about every 25 cycles, and the last started at cycle 6,950, so the
last 570 cycles of the run drain at about 0.4 beats a cycle. A faster
traceback of small units is the next limit to remove. The output head is a
further one: a lane delivers a 4x4 unit every three cycles at best, because
it requests the next word only when the low half of the present one moves
to the output register. A trial that requested it in the cycle that the
present word lands gave 0.9447 and hung the ``backpressure`` run, so it was
dropped.

Storage
-------

The trials kept the side entries in flip-flops, 74 bits an entry
(descriptor, bank, sequence number, cost, done). At 120 entries that is
about 17,800 flip-flops for two lanes, and at 255 about 37,700, far beyond
the budget of 2,000 um2 of added cell area (the design as built has 24,569
flip-flops in 16,478 um2 of cells, ``make synth``). The slot queues at 32
units a slot add about 3,500 flip-flops at 27 bits an entry. The entries
would have to be RAM words, and the eight macros have none to spare:

- The ring (256x256) holds one group of 16-bit coefficients or levels in
  every word, and in the deep trials it was full for about 1,000 cycles.
- Each survivor macro (256x128) holds eight positions of two-bit decisions
  for eight states in every word. A slot reserves a unit's words when the
  unit is assigned, so the peak workload needs all 256 words for one 32x32
  unit in traceback and the next in the forward pass.
- The bin-cost macro (128x64) holds two banks of 64 table words. Only bytes
  4 to 7 of words 5 and 7 of each block are unused, 1,024 bits a lane.

The survivor macros are the only place with room. The next unit's forward
pass writes 66 words during the 1,030 cycles of the previous unit's
traceback, so a slot that reserved words group by group, not unit by unit,
would need 194 words at the peak and leave about 60 a macro, 120 a lane. At
two 64-bit entries a word (descriptor without the slice flag, bank and cost)
that is 240 entries a lane, but every entry write would be a read, modify
and write of a port that the forward pass must never wait for. We did not
try it.

Outside the eight macros, two kit macros of 256x32 a lane (8.36 x 42 um,
351 um2 each) would hold the entries, indexed by the unit's first ring word,
with 1,404 um2 of macro area for two lanes. That adds a fourth kind of macro
to every lane against the memory plan of the specification, and a floorplan
change, so it needs its own review. It was not tried either.

Not checked
-----------

- No synthesis, area figure or timing of any trial.
- The peak workload on the trials other than the two named above.
- The trials with three lanes.
- The occupancy model now stages units in arrival order with four units a
  slot, as the RTL does. It gives 0.583 for the mixed run at 24 entries and
  0.706 at 120, against 0.5458 on the bench and 0.7525 in the 120-entry
  trial. It does not model
  large units staged first, the traceback's time per unit beyond its
  positions, or the output head's time per unit.
