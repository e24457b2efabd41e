Mixed-stream throughput
=======================

The locked limits hold ``bench_mixed_throughput`` at 0.99 or more. The design
as built measures 0.5458 on the bench's ``mixed`` run (``signoff run
signoff/rdoq.toml --only lock,design,bench,coverage`` on commit ``aca8826``,
two lanes, 24 side entries a lane)::

    PASS  bench        16 of 16 items passed, 42 s
    figures: bench_lane_throughput=1.0031 bench_mixed_throughput=0.5458

We tried three lane designs on the RTL of that commit to find what limits the
rate. None reached 0.99, and none fits the memories or the area budget, so
the RTL is unchanged and the goal stands in ``signoff/pending``.

Cause
-----

A 32x32 unit spends 2,048 cycles in the forward pass of one slot and 1,024
in its traceback. The units behind it finish on the other three slots and
must wait in the lane for it to leave, each holding a side entry. With 24
entries a lane both side FIFOs are full a few hundred cycles after the large
unit starts, the input stops, and the free slots run dry.

Deeper side storage moves the limit elsewhere. A slot keeps at most four
units from assignment to the end of traceback, so a slot whose 32x32 unit is
in traceback stops after three small units for about 900 cycles. With more
units a slot, the lanes run at full rate for most of the run, and the rate is
then set by the end of the stream. Units are staged to slots in arrival order
within a lane, so the second 32x32 unit waits behind the lane's older small
units and starts its forward pass late. Its traceback and the drain of the
193 units behind it then end about 1,300 cycles after the last forward work.

Trials
------

Each trial changed only the lane and store parameters or logic listed,
built the bench as the sign-off command does (Verilator, ``+test=mixed``,
seed 1), and checked every level beat and cost against the model. Every
trial passed bit-exact. The trial RTL was not kept.

.. list-table::
   :header-rows: 1
   :widths: 26 10 40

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
     - side entries, and the input places more units behind the large one
   * - 120 entries
     - 0.7525
     - four units a slot while a 32x32 unit is in traceback
   * - 120 entries, 32 units a slot
     - 0.8073
     - side entries full from cycle 2,500 to 5,500, and one lane idle
   * - 255 entries, 32 units a slot, 10-bit sequence numbers
     - 0.7957
     - lanes at 31 of 31.25 groups per 500 cycles from cycle 1,000 to
       6,000; the last 32x32 unit is staged at cycle 3,879, and the run ends
       about 1,300 cycles after the last forward work
   * - as above, with 16x16 and 32x32 units staged ahead of older small
       units of their lane
     - 0.9197
     - the last 32x32 unit is staged at cycle 2,412; the 193 units behind
       it then drain at about one 4x4 unit every five cycles (0.4 beats a
       cycle on ``lvl_*`` from cycle 6,250 to 7,250)

The 120-entry trial also ran ``workload`` at 1.0031, as before. The peak
workload was not run on the other trials.

In the last trial a 4x4 unit leaves every four cycles from one lane's output
head (capture of the side entry, read request, read, release) and the output
unit loses one more cycle between units while it finds the next sequence
number. Two level beats a unit would need the next entry captured while the
present one drains, and the next sequence number matched before the last
beat of the present unit.

Storage
-------

The deep trials kept the side entries in flip-flops, 74 bits an entry
(descriptor, bank, sequence number, cost, done). At 255 entries that is
about 37,700 flip-flops for two lanes, far beyond the budget of 2,000 um2 of
added cell area. The entries would have to be RAM words, and the eight
macros have none to spare:

- The ring (256x256) holds one group of 16-bit coefficients or levels in
  every word, and its words are already allocated to the units in flight.
- Each survivor macro (256x128) holds eight positions of two-bit decisions
  for eight states in every word, and the peak workload needs all 256 words
  of a slot for one 32x32 unit in traceback and the next in the forward pass.
- The bin-cost macro (128x64) holds two banks of 64 table words. Only bytes
  4 to 7 of words 5 and 7 of each block are unused, 1,024 bits a lane.

Entries indexed by the unit's first ring word would never run out before the
ring does. With the slice flag dropped, descriptor and bank fit one 32-bit
word and the cost another, so two kit macros of 256x32 (8.36 x 42 um,
351 um2 each) a lane would hold them, 1,404 um2 of macro area for two lanes.
The sequence number would need 10 bits, because up to about 500 units can be
in flight, or an order FIFO of one bit per unit in the input unit. The slot
queues would need about 32 units a slot, which is about 3,500 flip-flops for
two lanes at 27 bits an entry. This adds a fourth kind of macro to every lane,
so it is an architecture change and needs its own review. It was not tried.

Not checked
-----------

- No synthesis, area figure or timing of any trial. The design as built
  synthesizes to the cell count in ``build/rdoq/cells.txt`` of its own run.
- The peak workload on the trials other than 120 entries.
- The trials with three lanes.
- The occupancy model now stages units in arrival order with four units a
  slot, as the RTL does. It gives 0.583 for the mixed run at 24 entries and
  0.706 at 120, against 0.5458 and 0.7525 on the bench, and it does not
  model the output head's time per unit.
