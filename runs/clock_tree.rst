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
