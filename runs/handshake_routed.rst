Port handshake RTL, routed
==========================

The layout of the RTL and constraints of commit ``b99a126``, which clears
the port handshake registers in the first cycle of a reset, masks
``STATUS`` in a core reset, arms the ``skid_overflow`` assertion only after
a reset and derates the macros' setup and hold checks by 10% (README,
section "RTL freeze"). The flow's stages are release 1.1's (record "Release 1.1"):
between ``bd41366`` and the commit that this run built they changed only
in naming the scan hold margin as a setting of its own, at the same 15 ps,
and the Makefile gained own checks, proofs and the CI split. The layout misses the specification's insertion delay and
skew at SS, which release 1.1 met, so it is not a release.

The first run
-------------

``make signoff`` on a fresh clone of ``b99a126`` started at 16:00 in the
session before this one. Commit ``b6d2ca3`` (bench, generated cases and
documents only) was pulled into the clone during the clock tree stage, and
``design.json``, which synthesis lists as an input, was set back to its old
date so that synthesis was not redone. The run reached pass 2 of the
detailed route (pass 0: 34,052 violations after 1 h 35 min; pass 1: 3,970
after 2 h 20 min) when the session ended, which ended the run. The router
peaked at 47.8 GB, with up to 12 GB in swap while ``make proofs`` and
``.ci/run`` ran beside it. No figure of that run stands in the README.

Run
---

``make signoff`` ran once on a fresh clone of commit ``88cbddc`` (the RTL
and constraints of ``b99a126``, the bench of ``b6d2ca3``, and documents)
in ``/var/cache`` with an empty build folder, started at 23:13, with no
other job beside it until the sign-off run. Every stage ran once, in one
go, on the files of that commit. Stage ends (log times):

.. code-block:: text

   synthesis           23:16      global route           00:20
   placement           23:21      repair before route    00:49
   detailed placement  23:26      detailed route         03:18   (2 h 19 min 36 s, 13 threads, peak 47.8 GB)
   clock tree          00:08      extraction, Vt swap    03:26
   scan hold           00:10      final, GDS             03:32
                                  sign-off run, checks   04:19

The clock tree
--------------

The builder inserted 81 delay buffers (54 in release 1.1) and the trim
removed 69 of them in 69 rounds of about 35 s each, so the stage took
42 min against 27 in release 1.1. The tree estimate's latest register
arrival fell from 415.3 ps to 366.4 ps by round 50 and ended at 368.9 ps
(release 1.1: 362.5 ps), with the mean register arrival at 327.8 ps and
the macro clock target at 307.8 ps. The first run gave the same 368.9 ps
and 81 buffers. Three removals raised the latest arrival (rounds 54, 62
and 67), and the trim, which keeps no best state, ended 2.5 ps above its
best. This was seen and not changed.

Repair, route and Vt swap
-------------------------

The global route had no overflow. The repair before the route ended at
-2.42 ps of setup and +2.79 ps of hold on the global route's estimate
(release 1.1: -4.55 and +5.72 ps), as in the first run. The detailed route
left 0 violations after 5 passes (34,052 / 3,970 / 2,154 / 15 / 0; release
1.1 needed 9), 876,338 um of wire and 1,445,257 vias, with up to 6 GB in
swap in pass 1. Pass 0 took 37 min here against 1 h 35 min in the first
run, which shared the machine.

On the flow's extraction setup at SS was -47.1 ps and hold +2.85 ps
(release 1.1: -13.2 ps of setup). The Vt swap moved 67 cells to SLVT for
setup and made 82 steps to a slower flavour on 69 hold paths under 12 ps,
and its own timing ended at +10.40 ps of setup and +12.06 ps of hold over
the three corners. The paths that set the -47.1 ps were not read.

Results
-------

``make signoff`` took 5 h 6 min 58 s (23:12:44 to 04:19:42) and exited 2:
every own check passed and rejected its bad input but ``check-clock``,
which failed at SS (below). The sign-off run inside it said **SIGNOFF OPEN,
25 passed**; open are ``mutants`` (25 of 30, the same five survivors),
``drc`` (the same 46 M4.S.2 markers, ``tool:``) and ``goals`` (the
mixed-stream rate 0.5458), all on the pending list. ``rtl`` passed, 7 of 7:
0 differences from the RTL in 64 random runs of 20,000 cycles and 24,938 of
24,950 registers' next states proved, where every layout from the second
to release 1.1 gave 44 cycle-0 differences with the default draw. Sign-off
noted that nothing failed under the pending row ``rdoq:rtl`` and that the
row should go, so it was removed. ``record`` passed, 17 of 17, against the
figures of release 1.1's ``--record`` run in ``runs/signoff.csv``; no
``--record`` run was made on this layout.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - this layout (flow at ``88cbddc``, RTL of ``b99a126``)
     - release 1.1 (flow at ``bd41366``)
   * - setup at SS, TT, FF
     - +10.4, +133.7, +192.5 ps
     - +13.7, +162.7, +233.2 ps
   * - hold at SS, TT, FF, both modes
     - +28.9, +19.1, +12.1 ps
     - +23.0, +15.6, +11.0 ps
   * - insertion delay, mean, skew at SS (``make check-clock``)
     - **367.9 ps (miss, limit 350)**, 315.6 ps, **90.1 ps (miss, limit
       80)**; 83.0 ps over the registers alone
     - 344.0, 307.6, 78.3 ps; 61.5 ps over the registers
   * - insertion delay, skew at TT and FF (``make check-clock``)
     - 293.1 / 74.4 ps, 253.5 / 66.6 ps
     - 278.9 / 70.1 ps, 244.9 / 66.8 ps
   * - slew, worst pin at SS, TT, FF (limit 320 ps)
     - 284.8, 247.6, 261.5 ps
     - 287.5, 283.0, 296.5 ps
   * - clock-pin slew at TT, port skew
     - 49.1 ps, 32.6 ps (clk at SS, functional mode)
     - 55.7, 24.9 ps
   * - IR drop VDD, VSS at the workload; power
     - 1.680%, 1.566%; 91.45 mW
     - 1.681%, 1.567%; 91.57 mW
   * - logic cells placed, SLVT share (``make check-slvt``)
     - 144,768, 19.63%
     - 144,787, 20.45%
   * - router violations, DRC markers
     - 0 after 5 passes; 46 M4.S.2 (``tool:``)
     - 0 after 9 passes; 46 M4.S.2 (``tool:``)
   * - mutants, ``rtl``, mixed-stream rate
     - 25 of 30; pass; 0.5458
     - 25 of 30; 44 cycle-0 differences (``tool:``); 0.5458
   * - hand-off views (``make views``)
     - every judged port group within 5 ps, ``scan_*`` latest within
       0.4 ps
     - the same

Macro paths
-----------

``make macro-paths`` on this layout's ``final.odb`` and ``final.spef``
(the worst path into and out of the macros in each mode and corner, with
the 10% check derate of ``b99a126``). The macros have only a typical
Liberty view, so every slack here is an estimate:

.. code-block:: text

   mode   corner  setup into  setup out of  hold into  hold out of
   func   SS         15.4 ps      756.0 ps    64.3 ps      97.8 ps
   func   TT        230.0 ps      781.1 ps    32.4 ps     110.9 ps
   func   FF        322.8 ps      791.9 ps    12.3 ps     114.5 ps
   shift  SS       8893.4 ps       no path    82.9 ps      no path
   shift  TT       9158.6 ps       no path    40.6 ps      no path
   shift  FF       9306.2 ps       no path    12.8 ps      no path

Shift mode holds ``scan_en`` at 1, which disables the scan flops' D
inputs, and OpenSTA finds no path out of a macro in that mode. The first try of ``make macro-paths`` stopped
there with its error FLW-0004 ("no max path through a macro"); the script
now reports that case as "no path found" for shift mode only, and stops on
any other empty report. The worst setup into a macro at SS,
``u_store.load_pending`` into lane 1's level ring macro, has 15.4 ps.

The clock miss
--------------

``make check-clock`` fails at SS: the latest sink is lane 1's
``g_traceback[0].u_traceback.decisions[30]`` at 367.9 ps and the earliest
is the clock pin of lane 1's second survivor macro at 277.8 ps, 37.8 ps
ahead of the mean where the macro clock step aims for 20 ps. At TT and FF
both figures pass. The latest sink's capture clock, read by
``report_checks -format full_clock_expanded`` at SS on ``final.odb`` with
``final.spef`` and on the tree stage's database with the placement
estimate, runs through the root buffer, ``clkbuf_0_clk``, the delay buffer
``delaybuf_74_clk`` that the trim left above half of the tree, three
BUFx16f level buffers, ``clkbuf_4_15_0_clk`` (nine loads, 41.7 fF),
``clkbuf_leaf_74_clk`` (a BUFx8 with four clock gates on it, 56.2 ps
behind a 46.3 ps input slew), a clone of the decisions clock gate and two
more buffer levels below it. Its arrival without derates came out 6.7 ps
earlier routed than on the tree estimate (320.1 against 326.8 ps with the
early derate), whereas release 1.1's latest sink came out 18.5 ps earlier
routed than its estimate's latest; the insertion delay that the tree stage
left (368.9 ps) therefore stood after the route. Release 1.1's margin at
SS rested on that gain, which the estimate does not promise.

Every clock pin's late arrival at SS, read from the tree stage's database
(``cts.odb``, placement estimate) and from ``final.odb`` with
``final.spef`` by a scratch script outside the flow, gives:

.. code-block:: text

                                      tree stage estimate   routed
   latest register                    375.4 ps              367.9 ps
   mean register                      327.3 ps              315.6 ps
   registers over 350 ps              1,786                 79
   routed minus estimate, per pin     mean -11.7 ps, from -23.3 to +3.4 ps
   macro clock pins                   297.6 to 320.6 ps     277.8 to 304.1 ps

(The trim's last round read 368.9 ps; the stage's steps after it, the
macro clock buffers, the timing and hold repair and legalization, left
375.4 ps, which the stage does not report.) The 79 registers over 350 ps after the route are the 32
below lane 1's first traceback's clone 2 of the decisions clock gate
(359.4 ps mean, 367.9 ps latest) and 47 below the clones of lane 0's and
lane 1's forward clock gate ``forward_clock_clone_114``. Each of the twelve
decisions gate clones drives 32 registers through two buffer levels, and
their means run from 298.6 to 359.4 ps. The macro clock pins came 10 to
20 ps earlier routed than estimated, more than the registers' mean gain,
which widened the skew.

Not done
--------

- No repair of the clock tree was tried on this layout. A repair needs the
  tree stage to reach the limit on its own estimate with margin: the delay
  buffer at the top of the tree, the leaf buffers that drive clock gates
  and the two buffer levels below each gate clone are where the latest
  branch spends its time, and the trim should keep its best state. The
  per-pin comparison above was made with a scratch script, which is not
  part of the flow.
- The paths that set the setup of -47.1 ps on the first extraction were not
  read.
- The layout picture (``doc/figures/routed.png``,
  ``doc/figures/clock_tree.png``) was redrawn from this layout by ``make
  image-routed``.
