Single-route flow
=================

Until this record the flow ran the detailed router three times: the route
stage's single pass, then two ECO rounds that each destroyed every wire and
routed the repaired database afresh (records "Full reroute of the ECO" and
"Second ECO round, routed afresh"). From a clean checkout that took about
nine hours, longer than a working session, so the release's ``make
signoff`` could not be run. This record changes the flow to route once and
gives the run of ``make signoff`` from a clean checkout.

Parasitics read once for three corners
--------------------------------------

The second round's layout left 4 pins at TT and 25 at FF over the 320 ps
slew limit, on nets whose drivers the round's Vt swap had already made
SLVT, although the ECO stage had seen no slew miss at any corner. A probe
on that layout's final database timed ``clone22821/A`` with the three
corners loaded in one session and the final stage's SPEF read once, then
read once for each corner (``read_spef -corner``):

.. list-table::
   :header-rows: 1

   * - corner
     - slew, SPEF read once (rise, fall)
     - slew, SPEF read for each corner
   * - SS
     - 316.0, 310.1 ps
     - 316.0, 310.1 ps
   * - TT
     - 308.3, 305.1 ps
     - 325.1, 321.8 ps
   * - FF
     - 304.0, 302.2 ps
     - 345.4, 343.6 ps

Read once, only the first corner took the wires' values. Read for each
corner, the FF figure is sign-off's (345.4 ps at ``clone22821/A``), and the
worst hold slack moves from 6.2 ps to 9.4 ps, sign-off's figure at FF. The
ECO stage (``flow/eco.tcl``) read its SPEF once, so both ECO rounds
repaired TT and FF slew and hold on wrong values; the Vt swap stage already
read it for each corner. ``flow/eco.tcl`` now reads it for each corner, as
the swap does.

A second probe set the platform's via resistances (``setRC.tcl``) on the
cut layers before extraction, since the technology LEF gives them none.
On the same layout the worst setup and hold slack stayed at 13.09 ps and
9.41 ps, so that change was not kept.

Third ECO round, repaired only
------------------------------

``make THREADS=4 build/rdoq/eco3_place.odb`` repaired the second round's
Vt-swapped database with the SPEF read for each corner. It split 15 nets of
61 to 96 loads (106 ``BUFx4`` buffers), among them ``net23094`` (75 loads),
one of the two nets over the limit at sign-off, inserted 9 buffers in 23
other nets and 13 hold buffers, and added 128 cells. It was not routed: the
flow changed to route once instead (below), and a third whole reroute would
have taken the session's time for the release run.

The stage also showed a fault in the new shared repair code: a net name
that the slew report gives for an output port (``scan_out[2]``) is no pin,
and the wide-net search stopped on it. Such names are skipped now.

The flow
--------

``flow/route_repair.tcl`` makes the ECO rounds' repairs before the route,
on the global route's estimate, at SS, TT and FF together. The route stage
then routes the repaired database to no violation (``DETAIL_ROUTE_PASSES =
64``, 13 threads), its wires are extracted, and the Vt swap
(``flow/eco_vt.tcl``) on them feeds the final stage (``FINAL_INPUT =
route_vt``). The ECO rounds stay in the Makefile, off the flow's path.

The stage met two tool faults on the way:

- ``repair_tie_fanout`` places each new tie cell through the detailed
  placer's legality search, and in a session where the placer had not yet
  run the first new tie cell stopped it with SIGFPE
  (``dpl::Opendp::pointOffMacro``). A ``detailed_placement`` first builds
  the placer's grid; on the legal placement it moved no cell (total
  displacement 0.0 um).
- Once parasitics are estimated, every edit made outside a resizer command
  (a clock buffer moved or resized by odb, the wide-net buffers, a
  legalization) marks nets as stale, no command clears the mark, and the
  resizer's next command stops with ``EST-0104`` (inconsistent parasitics
  state). Four versions of the stage stopped so, in ``repair_design``.

The stage therefore runs in three sessions, each of which times and
repairs before it edits:

.. list-table::
   :header-rows: 1

   * - session
     - work
   * - ``edits``
     - tie cells (before any estimate), a new global route,
       ``repair_design`` with ``scan_en`` and ``test_mode`` free, then the
       wide nets and the clock leaves found by timing and edited by odb,
       and a legalization
   * - ``setup``
     - a new global route, ``repair_design`` again, setup at 10 ps margin
       inside an incremental global route
   * - ``hold``
     - hold at 15 ps margin, the nets keeping the global route's estimate
       while the source is set to placement, so that the repair runs
       without an incremental global route (inside one it ran for over 20
       minutes without a pass); a legalization and a new global route

Each session was first tried on the second layout's global-route database
in ``build/rdoq`` (``THREADS=4``):

.. list-table::
   :header-rows: 1

   * - session
     - result on the global route's estimate
   * - ``edits``, wide nets within 10% of the limit
     - 264 tie-low and 6 tie-high cells added, 239 buffers in 132 nets and
       15 cells resized for slew, no wide net, 4 clock leaf buffers moved or
       resized; 503 cells added
   * - ``setup``
     - 27 buffers in 18 nets for slew, setup to +6.0 ps (3 buffers, 2
       clones), 0 pins over the slew limit
   * - ``hold`` on the placement's estimate alone
     - 366 hold buffers; hold +3.1 ps, but setup -30.0 ps, with no
       overflow in the new global route
   * - ``hold`` as above, existing nets on their global routes
     - 119 hold buffers; setup -0.1 ps, hold +3.7 ps, 7 pins over the slew
       limit, no overflow

With the wide nets found at the ECO rounds' 10% margin the ``edits``
session found none on the global route's estimate, where the rounds had
split nets of 41 to 96 loads on their routed wires, so the stage's margin
is 25% (``ROUTE_SPLIT_MARGIN``). Only the clean-checkout run below split at
25%.

Clean-checkout run
------------------

``git clone`` of ``/work/main`` into ``/var/cache/rdoq/release/rdoq`` at
commit 21494c2, then ``make signoff`` there with an empty ``build/``
(``THREADS = 8``, the route at 13 threads), started at 17:55. The run
stopped twice in the repair before the route and went on from there each
time, in the same checkout, after the fix had been committed and pulled:

.. list-table::
   :header-rows: 1

   * - checkout
     - what happened
   * - 21494c2
     - synthesis to global route, then the repair stage stopped with
       ``EST-0104``
   * - c318162
     - the stage in three sessions; the hold session repaired on the
       placement's estimate alone and left setup at -43.4 ps on the global
       route's estimate, so the run was stopped ten minutes into the route
   * - deb9774
     - the repair stage again from its first session, and every later
       stage; the run ended at 22:18

The commits after 21494c2 change only ``flow/route_repair.tcl``,
``flow/repair.tcl``, the Makefile's rule of the repair stage and
``ROUTE_SPLIT_MARGIN`` in ``flow/config.mk``, which no earlier stage reads,
so the stages before the repair ran on the same inputs as a clean checkout
of deb9774 gives. The figures of release 1.0 are this run's, and name
deb9774. ``make signoff`` exited with an error, because two own checks
failed (below).

Repair before the route (8 threads):

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - ``edits``
     - 264 tie-low and 6 tie-high cells added; slew: 239 buffers in 132
       nets, 15 cells resized; 303 wide nets of 13 to 104 loads split
       behind 871 ``BUFx4``; 4 clock leaf buffers moved or resized; 1,374
       cells added; worst setup -10.3 ps on the new global route
   * - ``setup``
     - 32 buffers in 17 nets for slew; setup +10.2 ps (6 buffers, 1 clone)
   * - ``hold``
     - 191 hold buffers (510 cells added by the session); setup -2.9 ps,
       hold +3.6 ps, 5 pins over the slew limit on the global route's
       estimate; no overflow (27.8% of the routing resources used)

Detailed route, ``flow/detail_route.tcl`` at 13 threads, 0 violations
after 7 passes in 2 h 02 min, peak 47.8 GB (up to 6 GB in swap):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 33,715
     - 29.5 min
   * - 1
     - 3,837
     - 46.4 min
   * - 2
     - 2,386
     - 28.8 min
   * - 3
     - 29
     - 14.4 min
   * - 4 to 6
     - 2, 2, 0
     - 2.2 min

Vt swap on the extracted wires (``route_vt``, about 5 minutes): setup
-8.7 ps to +11.8 ps with 104 cells to SLVT, refused for hold none; 36 of
47 drivers of nets within 10% of the slew limit to SLVT; hold +1.6 ps
unchanged.

Sign-off
~~~~~~~~

``signoff run signoff/rdoq.toml -j 11`` inside ``make signoff``:

    SIGNOFF OPEN rdoq (not signed off): 23 passed; open: mutants, rtl,
    drc, electrical, goals; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

``lock`` is not applicable there, because the clone has no locked limits
beside it; ``signoff run signoff/rdoq.toml --only lock`` in the project's
own checkout passed (2 of 2). Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS / TT / FF
     - +11.8 / +156.1 / +229.7 ps
   * - hold, func and shift, SS / TT / FF
     - +25.8 / +14.6 / +1.6 ps
   * - slew
     - 7 pins over 320 ps at SS, worst 348.5 ps (``hold7942/Y``); 0 at TT
       (worst 291.2 ps) and FF (worst 309.0 ps)
   * - capacitance
     - 0 pins over at every corner
   * - clock-pin slew at TT, port skew
     - 55.1 ps (at most 60), 35.4 ps (at most 56.1)
   * - routing, LVS
     - pass: 0 violations, 0 shorts, 0 opens
   * - DRC
     - 46 markers of M4.S.2 in 114 of 570 windows (``tool:`` row)
   * - static IR drop at the workload (91.68 mW at TT)
     - VDD 1.682% (11.8 mV), VSS 1.568% (11.0 mV), both worst at lane 0's
       table macro (75.0, 51.3 um)
   * - cells, cell area, wire
     - 143,794 placed, 21,906 um2, 874,252 um
   * - mutants, rtl, goals
     - 25 of 30 (bar 26) and 18 of 20; the same 44 cycle-0 differences;
       ``mixed_throughput`` 0.5458

The seven slew misses lie on three nets: ``net7942`` behind the hold buffer
``hold7942`` (``HB4xp67`` RVT), and ``u_lvl_out.beat_data[46]`` and
``[65]`` behind ``AO22x1`` gates already in SLVT. The repair before the
route saw them within the limit on the global route's estimate. After the
route only the Vt swap can act; it cannot upsize an x1 gate, and the hold
buffers are kept out of it. Fixing them needs a larger slew margin before
the route, or an ECO round with its own route.

Own checks
~~~~~~~~~~

``make -k -j 4`` of the own checks, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan`` and its wrong-settings run
     - pass; the wrong settings fail as they must
   * - ``check-clock``
     - SS: insertion 369.4 ps (over 350, miss), skew 74.5 ps; TT 293.6 /
       62.4 ps; FF 251.5 / 57.0 ps
   * - ``check-slvt``
     - SLVT 20.54% of 143,794 logic cells (at most 32%)
   * - ``check-macro-pins`` and its injected wire
     - pass (598 pin edges of the kit's abstracts under 40 nm, not the
       block's); a wire 30 nm away fails
   * - ``scan-sim`` and its cut chain
     - 12 of 12 chains; the cut chain fails
   * - ``xprop-sim`` and its held input
     - pass; the held ``coef_ready`` shows unknown
   * - ``views`` and ``views-fails``
     - the views build and read back; the models read ``scan_*`` latest
       12.9, 14.7 and 15.8 ps early at SS, TT and FF (over 5 ps, miss);
       every other port group within 1.7 ps; the FF model fails against
       the SS block as it must
   * - ``bench-clocking`` and its mutant
     - 12 of 12; mutant 12 stops on the check

Worst setup paths at SS (``make worst-paths`` on the same layout, ten of
each mode; the first five of ``func``)::

    mode    slack ps stages  startpoint -> endpoint
    func        11.8     18  u_lane_gen[0].u_lane.u_forward.writeback_buffer[0]$_DFF_P_/QN -> u_lane_gen[0].u_lane.u_store.u_ring.u_macro/wd_in[235]
    func        11.9     21  u_lane_gen[1].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> u_lane_gen[1].u_lane.u_forward.buffer_data[973]$_DFFE_PP_/D
    func        14.3     23  u_lane_gen[1].u_lane.u_forward.feed_pointer[0]$_SDFFE_PP0P_/QN -> u_lane_gen[1].u_lane.u_forward.buffer_data[759]$_DFFE_PP_/D
    func        15.2     21  u_lane_gen[1].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> u_lane_gen[1].u_lane.u_forward.buffer_data[1001]$_DFFE_PP_/D
    func        15.6     18  u_lane_gen[0].u_lane.u_forward.writeback_buffer[0]$_DFF_P_/QN -> u_lane_gen[0].u_lane.u_store.u_ring.u_macro/wd_in[231]

The worst ``shift`` path has 493.4 ps of slack (``rst_n`` to the APB
reset synchronizer). ``make image-routed`` redrew ``doc/figures/routed.png``
and ``doc/figures/clock_tree.png`` from this layout.

Compared with the second ECO round's layout, this one has setup +11.8 ps
against +12.9 ps, hold +1.6 ps against +9.4 ps at FF, slew misses at SS
only (7 pins) against TT and FF (29 pins), insertion delay 369.4 ps
against 370.7 ps, and the same IR drop. It took one detailed route
instead of three. The stages that made the result ran for about 3 h 50 min
in all (2 h 02 min of it in the route, 40 min in the sign-off run and the
own checks side by side), and the run took 4 h 23 min from start to end
with its two stops, against about nine hours for the old flow from a clean
checkout.
