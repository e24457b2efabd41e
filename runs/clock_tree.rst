Clock tree structure
====================

Runs: ``make cts`` and scratch sessions that stop after the tree
(``clock_tree_synthesis`` on ``detail_place.odb``, then the flow's SDC with
propagated clocks and placement-estimated wires). All figures are register
clock-pin arrivals of ``clk`` at SS 0.63 V 100 C in a session with only that
corner loaded. The target is 350 ps of insertion delay and 80 ps of skew.

The first tree, on the RTL of the trial netlist, came out at 504 to 695 ps,
191 ps apart:

.. code-block:: text

   rise -> rise   min 503.54  max 694.73  skew 191.20
   u_lane_gen[0].u_lane.u_forward_gate.u_icg/GCLK  (45 gates of the lane below it)

Every lane had 45 clock gates behind its forward-pass gate. The tree builder
balanced each gate's subtree against the others, so every branch was padded
up to the two-level path, with chains of up to 12 delay buffers. We changed
the RTL so that the inner gates take the free clock and the forward enable
ANDed into their own enables (commit "RTL: no clock gate behind another in the
forward pass"). The gated cycles are the same, and the bench passed with
unchanged figures.

The forward gate alone still clocked about 3,900 registers over a whole lane,
and its subtree set the latency of the whole tree. The flow now clones every
gate with more than ``CLOCK_GATE_SINKS`` registers, each clone taking a
compact group of them (recursive bisection by position), before the tree is
built. The clock pin's wire over the macro band was first driven by the
port's 4x buffer (73 ps at the port); a buffer under the pin now drives it.

.. list-table::
   :header-rows: 1

   * - tree
     - clone limit
     - buffers
     - mean (ps)
     - range (ps)
     - tree and delay buffers
   * - nested gates (trial RTL)
     - none
     - LVT
     - not taken
     - 504 to 695
     - not taken
   * - one gate level
     - none
     - LVT
     - 520 (both corners loaded)
     - 436 to 573
     - not taken
   * - clones, root moved under the pin
     - 400
     - LVT
     - 466
     - 350 to 513
     - 2,273
   * - clones, root moved under the pin
     - 24
     - LVT
     - 418
     - 310 to 461
     - 3,628
   * - clones, root moved under the pin
     - 48
     - LVT
     - 435
     - 330 to 468
     - 3,002
   * - clones, root moved under the pin
     - 96
     - LVT
     - 427
     - 310 to 460
     - 2,828
   * - clones, buffer under the pin
     - 96
     - LVT
     - 424
     - 380 to 460
     - not taken
   * - clones, buffer under the pin
     - 96
     - SLVT
     - 365
     - 320 to 400
     - not taken

The last two rows differ only in the threshold flavour of the tree's buffers.
SLVT takes 59 ps off the mean, so the flow builds the tree from SLVT buffers
(``CLOCK_VT`` in ``flow/config.mk``); about 2,800 buffers add some 2 points to
the SLVT share, which stays below 32%. The design plan had LVT buffers.

What is left of the latency is the trunk from the north-edge pin to the
tree's root in the middle of the logic area (about 115 ps to the root's output
with estimated M5 wires), four levels of the tree down to the gates, the gate
and two levels below it. The trunk is routed on M6 and M7 (see the flow
notes), whose resistance is about 60% of M5's, which the placement estimate
does not see. The mean of 365 ps is still over the 350 ps target, and this
stays open.

Not tried: an own trunk or H-tree with the builder run only below it, and
SLVT clock gates (the wrapper instantiates the RVT gate).

Second layout: gate cells, clone size and builder options
---------------------------------------------------------

Runs: scratch sessions of the clock tree stage on the second layout's
``detail_place.odb`` (logic strips in the band, placement density 0.56), four
threads each, stopped after the macro clocks. Figures are register clock-pin
arrivals at SS on placement-estimated wires, as above. Every run swaps the
gates to SLVT and repairs the ``scan_en`` tree after cloning.

The second layout's first tree showed where the latency goes. The builder
counts the 814 gates (clones included) as macro sinks and builds them a tree
of their own, then pads the 1,814 ungated registers' tree to the gates' depth
with five delay buffers on its trunk (``delaybuf_49_clk`` to
``delaybuf_53_clk``, 115 ps). The latest register is an ungated one, about
30 ps after the mean, so the padding overshoots.

.. list-table::
   :header-rows: 1

   * - trial
     - gate cell
     - clone limit
     - builder options
     - mean (ps)
     - latest (ps)
     - register spread (ps)
   * - A (taken)
     - ICGx2 SLVT
     - 32
     - as before
     - 349.0
     - 382.6
     - 75.6
   * - B
     - ICGx2 SLVT
     - 32
     - ``-no_insertion_delay``
     - 363.0
     - 435.7
     - 200.1
   * - C
     - ICGx4 SLVT
     - 32
     - ``-clk_nets {clk pclk}`` (no tree below the gates)
     - 322.1
     - 419.5
     - 153.8
   * - F
     - ICGx4 SLVT
     - 16
     - same as C
     - 320.1
     - 382.0
     - 97.0
   * - G
     - ICGx2 SLVT
     - 32
     - ``-macro_clustering_size 32 -macro_clustering_max_diameter 50``
     - 364.9
     - 421.5
     - 138.4

- B drops the gates' subtrees from the balance, so ungated registers arrive
  up to 200 ps before gated ones.
- C and F take the padding away and lower the mean by 27 to 29 ps, but a gate
  then drives its group directly, and a spread-out group of 32 registers gave
  57 ps of wire after the gate. Halving the groups (F) brought the spread to
  97 ps, still over the 80 ps skew limit.
- G clusters the gates and adds a level.

We keep A. Its latest arrival is still about 30 ps over the 350 ps limit, and
its spread of 75.6 ps before routing leaves little of the skew limit. Not
tried for lack of time: trimming the ungated trunk's delay buffers by
measurement after the tree, and an own H-tree over the gates with the builder
run only below it.

Delay buffer trim
-----------------

Runs: scratch sessions of the clock tree stage on the release layout's
``detail_place.odb`` (flow at commit deb9774), six threads each, the whole
stage, then ``make check-clock``'s script at SS on the stage's database with
placement-estimated wires. The release layout's tree, extracted after the
route, showed where its latest registers sat (``final.spef``, SS):

.. code-block:: text

   group                           registers  earliest  latest (ps)
   ungated, behind 5 delay buffers      1814     331.6  369.4
   gated, no delay buffer               6547     294.9  359.4
   gated, behind 1 delay buffer        13886     319.5  356.5
   gated, behind 2 delay buffers        2120     340.5  358.6

   clkbuf_3_0_0_clk_regs  out 289.4 ps at (128.6, 61.3) um
   clkbuf_leaf_29_clk_regs in 321.3 ps, slew 100.1 ps, at (136.3, 177.1) um

The builder gives the ungated registers a tree of their own and pads it with
a chain of five delay buffers (``delaybuf_49_clk`` to ``delaybuf_53_clk``)
to the gates' depth, and the padding overshoots: the ungated registers
arrived up to 10 ps after the latest gated register. One leaf of that tree
stands 116 um from the buffer that drives it.

The stage now removes delay buffers by measurement (flow notes, section
"Clock tree"). On the release placement, one buffer of the chain went:

.. code-block:: text

   trim round 0: latest 382.6 ps at u_lane_gen\[0\].u_lane.g_traceback\[0\].survivor_pointer\[6\]$_SDFFE_PP0P_/CLK, earliest 307.0 ps, removing delaybuf_53_clk
   trim round 1: latest 372.6 ps at u_lane_gen\[0\].u_lane.u_forward.buffer_data\[248\]$_DFFE_PP_/CLK, earliest 307.0 ps, no buffer to remove

.. list-table::
   :header-rows: 1

   * - tree (release placement, SS, placement estimate)
     - latest (ps)
     - mean (ps)
     - skew (ps)
   * - release, as built (flow at deb9774)
     - 381.8
     - 347.0
     - 77.5
   * - one delay buffer trimmed (taken)
     - 370.7
     - 345.7
     - 66.5
   * - trimmed, and every gate driving its leaf buffers without the builder's root buffer
     - 375.5
     - 340.7
     - 75.5
   * - ``-delay_buffer_derate 0.8``
     - 381.8
     - 347.0
     - 77.5
   * - ``-balance_levels`` (the builder reports it obsolete)
     - 381.8
     - 347.0
     - 77.5
   * - gate clones of at most 16 registers
     - 385.7
     - 362.2
     - 59.5
   * - ``BUFx8`` to ``BUFx24`` in the tree, ``BUFx24`` at the root
     - 410.3
     - 369.6
     - 74.9

The trim takes 11 ps off the latest arrival and 11 ps off the skew. The
latest register is then a gated one, and no delay buffer lies on its path.
What is left is the depth of the gated tree: the 814 gates' clock inputs
arrive at 234 to 302 ps (clock pin buffer, trunk, four levels and a leaf),
and every gate has two buffer levels below it, a root buffer and its leaves,
63 to 97 ps. Without the root buffers (third row) the mean fell by 5 ps, but
a gate then drives its leaves across its group directly, and groups spread
over 35 to 73 um arrived later. Smaller groups (16 registers) added a tree
level above the gates. Larger buffers loaded every level more. None of
these is taken.

The release layout's extracted figures came out about 12 ps below these
estimates (369.4 ps latest at SS against 381.8 ps), so the trimmed tree is
expected near 359 ps after the route, still over the 350 ps limit. The
layout of the record "Slew margin, tree trim and scan port buffers" measures
it.

Band trim
---------

That layout measured 361.3 ps at SS (``final.spef``), and its latest
registers sat behind delay buffers that the estimate had not put last. A
scratch session at SS on its ``final.odb`` listed every register's clock
path (53 delay buffers left):

.. code-block:: text

   361.3  g_side[22].descriptor[1]   behind delaybuf_18_clk, delaybuf_13_clk
   360.8  u_cand.lambda_1[6]         behind delaybuf_26_clk, delaybuf_24_clk
   359.9  buffer_data[528]           behind delaybuf_40_clk
   registers over 350 ps: 1,732 of 24,361

   delaybuf_13_clk  20 registers  358.2 to 361.3 ps  own delay 23.6 ps
   delaybuf_24_clk  96 registers  353.1 to 360.8 ps  own delay 25.6 ps

On the estimate at the tree stage the same buffers sat 1 to 10 ps under the
latest register (372.6 ps), which had none, so the trim stopped after one.
We wrote a wider rule: each round takes the registers within
``CTS_TRIM_BAND`` (20 ps) of the latest, latest first, and removes the
delay buffer nearest to the first of them that has a removable one. A
buffer is removable when all its registers, less its delay, still arrive
no earlier than the earliest register or the latest less ``CTS_TRIM_SKEW``
(70 ps), whichever is lower. Replayed on the arrivals of the routed tree
(each removed buffer's registers moved by its own delay, loads unchanged),
the buffers that this rule picks on the stage's estimate would give
356.6 ps latest, 9 registers over 350 ps, and 67.7 ps of skew. The rest
over 350 ps is one gate clone's subtree with no delay buffer.

The stage with the rule (six threads, on the same ``detail_place.odb``)
removed 45 of 54 delay buffers in 45 rounds of about 30 s each:

.. list-table::
   :header-rows: 1

   * - tree (SS, placement estimate, whole stage)
     - latest (ps)
     - mean (ps)
     - skew (ps)
     - registers over 350 ps
     - delay buffers
   * - one delay buffer trimmed (in the layout)
     - 370.7
     - 345.7
     - 66.5
     - 9,217
     - 53
   * - band trim
     - 369.1
     - 332.3
     - 61.2
     - 1,792
     - 9

The setup slack at the stage's end was +2.3 ps (+5.0 ps with one buffer
trimmed), and the worst hold -4.7 ps (-17.8 ps). The band trim was not in
that layout; the flow takes it from commit c0a8d2b on, with the level
buffers of the next section. It moves the tree, and with it every stage after the tree, and
a run from the tree stage with the route and the sign-off run takes longer
than what was left of the session after the slew repair had been started
(record "Slew margin and scan_en leaves"). Its replayed figure is still
over the 350 ps limit.

Tree level buffers
------------------

Runs: scratch sessions at SS on the band trim's ``cts.odb`` (the stage run
above, placement-estimated wires, clock wires on M5), four or eight threads
each; then two to four scratch runs of the clock tree stage on the same
``detail_place.odb``, six threads each, stopped after the first trim round.
The band trim's tree, stage by stage, on its latest register:

.. code-block:: text

   stage                          cell        wire in   cell delay  out (ps)
   clock_pin_buffer               BUFx12       3.9      26.7        30.6
   clkbuf_0_clk (builder's root)  BUFx12      15.9      34.6        81.1
   four levels of the gates' tree BUFx12      4 to 5    26 to 29   207.0
   clkbuf_leaf_48_clk             BUFx8       29.3      42.8       279.1
   gate clone u_icg_clone_112     ICGx2        2.7      17.2       299.0
   the clone's root buffer        BUFx12       0.2      23.7       322.9
   the clone's leaf buffer        BUFx12       4.2      30.2       357.3
   register clock pin                         11.8                 369.1

   leaf buffers of the gates' tree: 204 BUFx8, 26.8 to 48.6 ps (median 37.3)
   leaf buffers of the registers' tree: 61 BUFx8, 34.5 to 46.8 ps

Four ideas were tried against it. Each row is one change on that tree,
measured at once (latest, mean and earliest register arrival, ps):

.. list-table::
   :header-rows: 1

   * - change
     - latest
     - mean
     - earliest
     - outcome
   * - none (band trim)
     - 369.1
     - 332.3
     - 300.9
     -
   * - every leaf buffer ``BUFx12``
     - 370.7
     - 333.1
     - 302.6
     - worse: the leaves sit at the end of long wires, and a larger input
       slows the wire more than the stronger output gains
   * - every leaf buffer ``BUFx16f``
     - 377.3
     - 336.4
     - 305.2
     - worse, as above
   * - each gate drives its registers directly (subtree removed), gate
       ``ICGx4`` / ``ICGx5``
     - 372.3 / 363.8
     - 318.5 / 315.4
     - 284.9 / 283.9
     - not taken: clock-pin slew up to 227 / 208 ps at SS, on groups spread
       over up to 160 um; the latest gates are such groups
   * - clock pin buffer ``BUFx24``, then also the root
     - 369.8, 369.4
     - 333.0, 332.7
     - 301.7, 301.4
     - no gain
   * - the gates' tree's four levels ``BUFx24``
     - 369.3
     - 332.3
     - 300.4
     - no gain: the larger input loads the level above
   * - the gates' tree's four levels ``BUFx16f``
     - 362.5
     - 318.2
     - 285.4
     - gain; the latest register is then an ungated one
   * - and the registers' tree's levels ``BUFx16f``
     - 354.1
     - 316.5
     - 285.4
     - gain; 40 registers over 350 ps, all below gate clone 112
   * - and every leaf of the gates' tree ``BUFx12``
     - 355.4
     - 317.2
     - 286.8
     - no gain
   * - and every gate's root buffer ``BUFx16f`` (leaves as built)
     - 352.6
     - 315.7
     - 285.4
     - 1.5 ps for 814 larger buffers; not taken

Two ideas changed the gate clones, run as the whole stage and stopped after
the first trim round (latest and earliest on the estimate, against 382.6 and
307.0 ps with the flow's 589 clones of at most 32 registers):

.. list-table::
   :header-rows: 1

   * - clones
     - count
     - latest
     - earliest
   * - groups also halved until the half-perimeter of their box is at most
       50 um (the builder's cluster diameter)
     - 753
     - 405.4
     - 339.6
   * - the same at 40 um
     - 955
     - 421.3
     - 350.6
   * - at most 64 registers a clone
     - 217
     - 448.2
     - 335.8
   * - at most 48 registers a clone
     - 321
     - 384.9
     - 322.0

More gates gave the gates' tree more depth, and fewer gave each gate a
deeper subtree; 32 registers a clone stays. None of these four is taken.

The stage now sizes every level buffer of both trees (a buffer whose loads
are all buffers, below the builder's root, other than a delay buffer) as
``BUFx16f``, then runs the band trim (flow notes, section "Clock tree";
commit c0a8d2b). On the same ``detail_place.odb``, eight threads, it resized
41 level buffers and removed 37 of 54 delay buffers in 38 rounds; the trim
ended at 358.2 ps latest. At the stage's end (after the macro clocks and
the setup and hold repair), a scratch session on its ``cts.odb`` read:

.. list-table::
   :header-rows: 1

   * - tree (SS, placement estimate, whole stage)
     - latest (ps)
     - mean (ps)
     - earliest (ps)
     - skew (ps)
     - registers over 350 ps
   * - band trim (above)
     - 369.1
     - 332.3
     - 307.9
     - 61.2
     - 1,792
   * - level buffers and band trim (flow at c0a8d2b)
     - 362.5
     - 318.5
     - 296.6
     - 65.9
     - 30

The 30 registers over 350 ps are below two gate clones of lane 0's forward
gate whose 32 registers each are spread (``u_icg_clone_114`` over a box of
160 um half-perimeter, ``u_icg_clone_112`` over 99 um). On the layout of the
record "Slew margin and scan_en leaves" the tree stage's estimate had put the
latest register of those two subtrees 18.7 and 12.5 ps above its routed
arrival (348.7 against 330.0 ps, 369.1 against 356.6 ps). The routed layout of
the record "Level buffers and band trim" measured this tree at 344.0 ps
latest, 307.6 ps mean and 78.3 ps skew at SS (``make check-clock``, macros
included), under the 350 ps limit.
