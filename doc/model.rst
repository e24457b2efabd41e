Reference model and occupancy estimate
======================================

The reference model in ``model/rdoq_model.py`` computes the levels and costs
of the block bit for bit from the arithmetic of the design plan (sections
"Quantization", "Rate model" and "Trellis") and the port rules of the
interface note. It uses only the Python standard library. The testbench
compares the RTL against its output, and the RTL authors can compare each
unit against the intermediate values it exposes.

Functions
---------

.. list-table::
   :header-rows: 1

   * - function
     - returns
   * - ``decode_descriptor(word)``
     - the descriptor fields (``tag``, ``qp``, ``size``, ``log2n``,
       ``standard``, ``component``, ``kind``, ``slice_start``, ``lam``)
   * - ``descriptor_error(d, table_current)``, ``unit_beats(d)``,
       ``unit_groups(d)``
     - the descriptor checks and the unit's length in beats and groups
   * - ``candidates(c, d, position)``
     - ``L``, ``Lg``, ``sign`` (1 for a negative coefficient), ``D0``,
       ``D1``, ``DG``, ``valid_o``, ``valid_g``
   * - ``group_type(d, group)``, ``sig_index(d, position)``
     - the table block and the significance index
   * - ``branch_costs(cand, d, group, position, table_words)``
     - the Z cost, the O costs by ``(x, f)`` and the G costs by ``(x, q)``,
       lambda-scaled, with the validity of O and G
   * - ``forward_unit(d, coefs, table_words)``
     - decisions per step in walk order, survivor words and write-back words
       in the order ``rdoq_forward`` emits them, the end state and the cost
   * - ``traceback(d, forward, writeback)``, ``process_unit(d, coefs,
       table_words)``
     - the unit's levels in scan order, and its cost
   * - ``group_words(d, coefs)``
     - the unit's groups as ``group_coefs`` words, group 0 first
   * - ``BlockModel().run(coef_beats, bins_beats)``
     - the expected ``lvl_*`` beats of a stream and its counts (errors,
       tables, units, bank and sequence number of every unit)

``forward_unit`` checks at every step that each state has at most four live
edges and that each of them has a decision code (the four-edge bound). A
reachable state always selects a real edge.

Choices where the specification leaves room
-------------------------------------------

- A unit with a descriptor error binds to no table and changes no bank state,
  even with ``slice_start`` set. It neither waits for a loaded table nor takes
  one.
- After a core reset the first table goes to bank 0. A table then always
  goes to the one free bank, so tables loaded without error alternate
  between banks 0 and 1. A discarded table leaves its bank free, and the next
  table uses the same bank.
- The branch cost of an edge inside a group uses the class ``(x, q)`` of the
  edge's predecessor. At a boundary step it uses ``(x', 0)``.
- A state that no path reaches records decision 0, since every key of its
  edges is ``{1, 2^32 - 1}`` and the lowest ``d`` wins the tie.
- A position that the unit's category does not carry has a Z cost of zero, no
  significance cost and a write-back value of zero, whatever coefficient was
  sent.
- A chroma DC unit is one group of 16 positions. Positions 4 to 15 are not
  carried, and positions 8 to 15 are not sent.

Once every reachable metric of a unit has saturated, all keys tie at
``{0, 2^32 - 1}`` and every state takes its lowest decision. With 16-bit
coefficients, ``qbits`` of at least 15 and 8-bit costs this cannot happen on
the best path: a full-scale 32x32 unit at the largest lambda with every cost
at 255 stays below 2^32 (model test
``test_full_scale_cost_fits_without_normalization``). Only paths that zero
large coefficients saturate.

Test cases
----------

``model/gen_cases.py`` writes the stimulus and expected output of every
testbench run into ``tests/cases/`` from fixed seeds, using ``BlockModel``
for the expected beats. ``tests/test_model.py`` holds the model's own tests
and fails when the committed cases differ from the generator's output. The
runs hold about 98,000 coefficients in all. The occupancy model below puts
them at about 57,000 cycles with three lanes and ``D = 24``, before the
testbench's own stalls and resets.

Occupancy estimate
------------------

``model/occupancy.py`` is a cycle-level model of the lanes as the plan
describes them. It is an estimate of the architecture, not of the RTL. Each
lane has two slots, a ring of 256 words and a side FIFO of depth ``D``. The
input bus carries one beat a cycle, and a unit is admitted to the lane with
ring space and a free side entry that has the least queued forward work.
Inside the lane, loaded units go in arrival order to the first slot that has
taken every group of its previous unit, and a slot holds at most four units
from assignment to the end of its traceback, as in the RTL. Each slot's
forward pass takes one coefficient every two cycles, its traceback one
coefficient a cycle, and the shared output drains one beat a cycle in
sequence order with ``lvl_ready`` high. Pipeline latencies of 4, 12 and 4
cycles are assumed between load, forward pass, traceback and drain. The
figure is ``lane_throughput`` as the plan defines it (section
"Verification").

.. list-table:: ``lane_throughput`` with three lanes
   :header-rows: 1

   * - stream
     - D = 8
     - 16
     - 24
     - 32
     - 48
   * - peak workload, 24 units (workload run)
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - peak workload, 96 units
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - mixed run
     - 0.298
     - 0.419
     - 0.437
     - 0.449
     - 0.473
   * - one 32x32 then 192 4x4, four times
     - 0.376
     - 0.397
     - 0.412
     - 0.427
     - 0.453
   * - one 32x32 then 64 4x4, eight times
     - 0.205
     - 0.213
     - 0.426
     - 0.461
     - 0.604

.. list-table:: ``lane_throughput`` with two lanes
   :header-rows: 1

   * - stream
     - D = 8
     - 16
     - 24
     - 32
     - 48
   * - peak workload, 24 and 96 units
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - mixed run
     - 0.412
     - 0.541
     - 0.583
     - 0.530
     - 0.622
   * - one 32x32 then 192 4x4, four times
     - 0.492
     - 0.515
     - 0.533
     - 0.552
     - 0.594
   * - one 32x32 then 64 4x4, eight times
     - 0.293
     - 0.310
     - 0.318
     - 0.325
     - 0.636

The peak workload runs at full rate at every depth, because the ring holds at
most four 32x32 units a lane and the side FIFO never holds more than four
entries.

Mixed streams are limited by the latency of one 32x32 unit, not by the side
FIFO alone. Its forward pass takes 2,048 cycles in one slot, and about 3,200
cycles pass from its admission to its last beat. Every unit behind it must
wait in a side FIFO until it has left. Once the side FIFOs are full the input
stops, so the small units that could use the free slots meanwhile are not
admitted. With three lanes the stream of one 32x32 and 192 4x4 units reaches
0.49 at ``D = 64``, 0.84 at 96 and 0.99 at 128, but the mixed run stays at
0.70 from 96 on. Such depths cost 74 flip-flops an entry (descriptor, bank,
sequence number, cost, done), or more than 7,000 flip-flops a lane at 96,
which is out of proportion to the lane's budget.

Figures above 1 come from the measuring window, which starts after unit
``2 * LANES`` has left while the lanes already hold later units. With two
lanes the model gives 0.583 for the mixed run at ``D = 24`` and 0.706 at
120, against 0.5458 on the bench and 0.7525 in the bench's 120-entry trial.
Its traceback takes one cycle a position, while the RTL's starts a 4x4 unit
about every 25 cycles, which sets the end of a stream of many small units
behind a large one (run record "Mixed-stream throughput").

We keep ``D = 24``. It is the smallest depth at which the peak workload stays
at 0.99 or more and both mixed streams reach 90% of their figure at
``D = 48``. With two lanes the same rule gives 48, and we keep 24 for both
lane counts (``CONFIG`` reads 24 with either). The testbench measures
the mixed rate on the mixed run as ``mixed_throughput``.
