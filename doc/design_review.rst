Design review
=============

The faults below were found in the architecture plan before design work, by
working concrete cases against the requirements. A second reading of the plan
added DR-12 to DR-15. Each row gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. The status column gives the result of that test or run and names
the run.

Most statuses come from three runs:

- the whole sign-off run (record "Whole sign-off run"), ``signoff run
  signoff/rdoq.toml --record`` on the routed layout of the flow at commit
  5b8ad9b, RTL of 4359f05. Its ``gatesim`` check repeats every bench run on
  the synthesized and the routed netlist, each from three random starts and
  from all ones, which is what "gate level" means below.
- ``signoff run signoff/rdoq.toml --only bench`` at commit 90b0476, after the
  testbench's reset runs were extended. It passed all twelve runs (16 of 16
  items). The whole sign-off run on release 1.2 (record "Capture clock
  step") ran the testbench of that time at gate level (``gatesim``, 24 of
  24).
- ``python3 -m pytest -q tests/test_model.py`` at commit 90b0476, 32 of 32
  model tests passed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
     - status
   * - DR-1
     - high
     - The kit's macro models OR a write into the old word, so an overwritten
       coefficient reads back wrong, and a fresh array reads X.
     - Own overwrite models of the three macros, named in the sign-off
       configuration.
     - bench run ``wrap`` (every ring wraps twice, every level checked);
       gate-level runs from random starts
     - passes: ``wrap`` on RTL in both bench runs, at bench seed 25 since
       the seed was pinned (verification notes, section "Final-level
       writes"), and at gate level at its default seed in release 1.2's
       whole sign-off run
   * - DR-2
     - high
     - Normalizing the metrics makes every cost zero, and the normalizing
       subtract does not fit the cycle.
     - No normalization; 32-bit saturating metrics, best final metric is the
       cost.
     - bench run ``edge`` (QP 0 and 51, lambda 1023, full scale); model test
       of saturation; recurrence path at placement and in sign-off ``slack``
     - ``edge`` passes on RTL and at gate level, model tests pass; placed
       recurrence within 8 ps of zero slack (record "Placement at two
       lanes"); in the whole sign-off run no trellis register is among the
       76 endpoints that miss setup at SS, but ``slack`` fails
   * - DR-3
     - high
     - Per-slot rings stall the in-order input, and side FIFOs sized by ring
       space overflow on 4x4 units under back-pressure.
     - One ring per lane, admission by ring space and side entry, output by
       sequence number, side depth from the occupancy model.
     - bench runs ``workload`` (``lane_throughput``), ``mixed``,
       ``backpressure``
     - ``workload`` 1.0031, ``backpressure`` passes, ``mixed`` passes
       bit-exact at 0.5458 against 0.99 (DR-12), in both bench runs and at
       gate level
   * - DR-4
     - high
     - Full HEVC context rules give up to eleven edges into a state, which a
       2-bit decision cannot name.
     - Reduced transition set with at most four edges per state, for both
       standards.
     - model assertion at every step; model test over every state and
       candidate case
     - passes (model tests at 90b0476)
   * - DR-5
     - high
     - Two slots sharing one bin-cost macro keep its port busy, so table loads
       stall the lane.
     - Eight words per group cover both context sets; the port is at most
       half busy.
     - bench run ``workload`` with a table reload in flight
     - ``workload`` passes at 1.0031 with a reload in flight, in both bench
       runs and at gate level
   * - DR-6
     - medium
     - AVC 4:2:0 units do not fit the framing (chroma DC, AC, categories).
     - Descriptor carries the AVC category; chroma DC is one beat; AC sends 15
       coefficients in 16 positions.
     - bench run ``mixed`` with every AVC category
     - ``mixed`` passes on RTL in both bench runs and at gate level
   * - DR-7
     - medium
     - Gated registers see no edge during a synchronous reset and keep random
       state.
     - Internal reset ORed into every clock-gate enable; minimum reset lengths
       cover the gate latch.
     - bench run ``reset_min``; four-state run; gate-level runs from random
       starts
     - ``reset_min`` passes from a random start in both bench runs and at
       gate level; the four-state run passes on the routed netlist (``make
       xprop-sim`` on ``final.v`` of the flow at 5b8ad9b, no control output
       unknown on 5,365 ``clk`` and 600 ``pclk`` edges)
   * - DR-8
     - medium
     - A descriptor in the same cycle as a table's last beat binds to a bank
       that the next table then overwrites.
     - Binding is explicit: a ``slice_start`` unit takes the next loaded table,
       and a table loads only into a free bank.
     - bench run ``tables``
     - ``tables`` passes (same cycle lined up with the first table's last
       beat) in both bench runs and at gate level
   * - DR-9
     - medium
     - The IR budget used the block average, but the logic area is denser and
       the lower corners are far from bumps.
     - Straps sized for the logic area, checked at both lower corners; macros
       counted at their stated figures.
     - floorplan IR record in ``runs/``; sign-off ``ir`` with the bump map
     - sign-off ``ir`` passes on the grid now built (M5 straps at 10.8 um):
       1.679% VDD and 1.565% VSS against 2.4% at the workload, with the
       macros at their stated figures, on release 1.2 (record "Capture clock
       step"), and between 1.680% and 1.682% VDD on every layout since
       release 1.0 (record "Single-route flow"). The first layout, with M5
       straps at 5.4 um, read 0.90% VDD and 1.02% VSS.
   * - DR-10
     - medium
     - Macro hold needs two or more buffers per input when macros share one
       tree with the flops.
     - Macro clock pins taken off before the tree and fed from the register
       tree by their own buffers, ahead of the mean register arrival (35 ps
       planned, 20 ps as built, because the macros count in the skew).
     - clock-tree stage report; hold at FF in sign-off
     - fails with the 35 ps aim: the macros came 26 to 46 ps ahead at SS
       (``make cts`` of the flow at 5b8ad9b, ``cts_macro_clocks.txt``), and
       hold failed at SS, TT and FF in the whole sign-off run, at FF on 849
       endpoints, three of them data inputs of the coefficient macros. With
       the 20 ps aim, hold passes at SS, TT and FF on every layout since
       release 1.0 (record "Single-route flow"); on release 1.2 at +26.2,
       +16.8 and +7.4 ps (record "Capture clock step"), where the macro
       clock pins came 1.2 to 32.4 ps ahead of the mean register arrival at
       the tree stage, lane 1's first survivor macro 36.9 ps ahead at SS
       after the route as the earliest sink, and the skew at SS is 70.1 ps.
       ``make macro-paths`` gives +11.8 ps of hold into a macro at FF, an
       estimate on the macros' typical view.
   * - DR-11
     - low
     - The trellis registers more flip-flops than estimated.
     - Outline derived from the first synthesis.
     - cell count by module in ``runs/``; sign-off ``size``
     - done, record "First synthesis and the number of lanes"; ``size``
       passes in the whole sign-off run (112,539 logic cells against at most
       156,000)
   * - DR-12
     - high
     - One 32x32 unit followed by 192 4x4 units fills the side FIFOs while the
       large unit drains, and the input stalls at well under one coefficient
       per lane per cycle.
     - None within the eight macros. Near full rate needs side entries for
       every unit in flight (up to about 250 a lane), slots that take about
       32 units past one in traceback, large units staged ahead of older
       small ones, and a faster traceback of small units. The entries need
       RAM words that the macros do not have. The miss is listed in
       ``signoff/pending``.
     - bench run ``mixed`` (``mixed_throughput``); occupancy model; run
       record "Mixed-stream throughput"
     - open: ``mixed`` 0.5458 as built; best trial 0.9451 with flip-flop
       entries far over the area budget
   * - DR-13
     - high
     - The table a unit used depended on stalls between the coefficient and
       table ports.
     - ``slice_start`` flag in the descriptor; such a unit waits for the next
       loaded table; others keep the current one.
     - bench runs ``slices`` and ``tables``
     - ``slices`` and ``tables`` pass in both bench runs and at gate level
   * - DR-14
     - high
     - Without the HEVC scan index, intra units are costed with the diagonal
       scan's positions.
     - Scan index in the descriptor's ``kind`` field; significance costs are
       indexed by the position under that scan, and 8x8 luma units with a
       horizontal or vertical scan use their own group type.
     - bench run ``mixed`` with every scan index; model tests of the index
     - ``mixed`` passes in both bench runs and at gate level; model tests
       pass
   * - DR-15
     - medium
     - A reset assertion near a clock edge reaches port registers and clock
       gate enables inside their setup windows.
     - Two plain flops after each reset synchronizer, so the internal reset is
       clock-aligned; counted in the minimum reset length. The handshake
       registers at the ports clear from the first of them, one edge ahead
       of the logic behind them (commit b99a126).
     - bench runs ``reset_core`` and ``reset_min``, ``reset_apb`` then
       ``reset_ports``; ``crossings`` check
     - ``reset_ports`` fails on the RTL before b99a126 and passes on it in
       ``signoff run --only design,bench`` at commit b6d2ca3 (verification
       notes, section "Port handshakes in reset"); the earlier reset runs
       pass in both bench runs and at gate level; the whole sign-off run
       on release 1.2 (record "Capture clock step") passes ``bench`` (16 of
       16), ``gatesim`` (24 of 24), ``rtl`` and ``crossings`` (7 of 7
       items), the last on structure only, with ``rst_n`` listed with its
       reason and not verified
