Capture clock step
==================

The run of record "Clock gate groups and tree buffer distance" (RTL of
``b99a126``, flow at ``9c69356``) reached sign-off with the clock inside
the specification at every corner, but two setup paths at SS failed. This
record gives the route and the first sign-off, the cause of the two paths,
the step that the Vt swap on the routed database now takes for them
(commit ``071fd6b``), and the run of the stages after the route again.

Route and first sign-off
------------------------

The detailed route of that run ended with 0 violations after 7 passes
(34,279, 3,919, 2,168, 58, 5, 5 and 0), 2 h 42 min of the router's own
time on 13 threads, with a peak of 47.8 GB; 876,421 um of wire and
1,447,443 vias. On the extracted wires setup read -53.01 ps and hold
-0.42 ps over the corners; the Vt swap moved 263 cells to SLVT for setup
and made 143 steps to a slower flavour for hold, and ended at -18.06 ps of
setup and +7.33 ps of hold.

``make check-clock`` on that layout passed at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (limit 350 ps)
     - skew (limit 80 ps)
   * - SS
     - 327.5 ps (lane 1's first traceback, ``decisions[12]``)
     - 64.7 ps (59.1 ps over the registers alone); mean 297.3 ps, earliest
       262.8 ps at lane 1's first survivor macro
   * - TT
     - 264.4 ps
     - 59.3 ps
   * - FF
     - 232.3 ps
     - 58.6 ps

Every other own check passed too. The sign-off run said **SIGNOFF FAIL**,
23 passed, with ``slack`` and ``record`` failed and ``mutants``, ``drc``
and ``goals`` open (the pending rows). ``slack`` failed on setup in
functional mode at SS:

::

    fail setup/func/SS: -0.018056 ns (at least 0),
      u_lane_gen[1].u_lane.u_store.head_index[0]$_SDFFE_PP0P_/QN to
      u_lane_gen[1].u_lane.u_store.u_head_gate.u_icg_clone_1/ENA;
      2 of 50920 endpoints miss, by 0.03301 ns in all

``record`` failed on the same figure against the one in
``runs/signoff.csv``. ``rtl`` passed, 7 of 7.

Cause
-----

Both failing endpoints are the enables of lane 1's head clock gate and its
clone (-18.06 and -14.96 ps). The path starts at ``head_index[0]``, whose
register clock arrives at 290.0 ps through the register tree, and runs
through a chain of seven ``BUFx16f`` load buffers and four more after an
inverter (975 ps from clock to enable, every cell SLVT). The gates take
their clock from the gate tree, at 189.6 and 202.0 ps (leaf buffers
``clkbuf_leaf_94_clk`` and ``clkbuf_leaf_157_clk``, each driving four
gates), so the path has some 100 ps less than a period, and the Vt swap
had nothing left to change on the data side. The same path on earlier
layouts was not read.

A scratch script outside the flow swapped clock buffers on the extracted
layout, one corner a session. ``clkbuf_leaf_94_clk`` to RVT took the clone's
slack from -18.06 to -2.35 ps; ``clkbuf_leaf_157_clk`` to RVT took the
other gate's from -14.96 to +5.14 ps, with its 26 gated registers' latest
arrival at 332.9 ps. The leaf level alone did not close the clone, and a
step one level up moves every gate below it.

Change
------

Commit ``071fd6b`` adds a capture clock step to the Vt swap on the routed
database (``flow/eco_vt.tcl``), after the setup swaps and before the hold
steps. For each setup endpoint still failing, the buffers of its capture
clock step to a slower flavour, from the leaf buffer up and one flavour at
a time, until the endpoint passes. A step stays only if the endpoint gains,
the setup TNS does not fall, no hold path fails, the stepped buffer's
sinks stay within ``ECO_CLOCK_SLEW_PS`` and the clock's latest arrival and
skew stay ``ECO_SKEW_MARGIN_PS`` (5 ps) inside 350 and 80 ps. A slower
buffer only delays its sinks, so the earliest arrival never falls.

The step run on the route's database (the stage's script, run by hand
with its outputs under another name) kept five steps:

::

    clkbuf_leaf_94_clk BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, slack -18.06 to -12.21 ps
    clkbuf_leaf_94_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, slack -12.21 to -2.35 ps
    clkbuf_1_1_0_clk BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, slack -2.35 to 2.06 ps
    clkbuf_leaf_157_clk BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, slack -15.01 to -7.59 ps
    clkbuf_leaf_157_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, slack -7.59 to 5.09 ps
    2 failing setup endpoints, 5 capture clock steps, clock latest 332.8 ps, earliest 262.8 ps

The two levels between the clone's leaf and ``clkbuf_1_1_0_clk`` were
refused (their steps lowered the worst hold slack, which was -0.42 ps
before the hold steps). ``clkbuf_1_1_0_clk`` is one of the gate tree's two
first-level buffers, so the step delays every gate below it by about
4.4 ps. The hold steps then made 207 steps on 118 paths under 12 ps, and
the stage ended at +2.06 ps of setup and +7.37 ps of hold over the
corners.

The run
-------

The clone took in ``071fd6b`` and ``make signoff`` started again at
16:30. Only the Vt swap stage and those after it ran, since no earlier
stage's files had changed: the swap (16:30 to 16:52, 8 threads) kept the
same five steps and ended at the same +2.06 ps and +7.37 ps, then the
final stage, the GDS, and the sign-off run beside the own checks (17:00
to 17:50). ``make signoff`` exited 0.

Results
-------

The sign-off run said **SIGNOFF OPEN, 25 passed**; open are ``mutants``
(25 of 30, the same five survivors), ``drc`` (the same 46 M4.S.2 markers,
``tool:``) and ``goals`` (the mixed-stream rate 0.5458), all on the
pending list. ``slack`` passed 45 of 45 and ``record`` 17 of 17, against
release 1.1's figures. Every own check passed and rejected its bad input.
``signoff run signoff/rdoq.toml --record -j 10`` on the same clone then
said SIGNOFF OPEN, 24 passed, with the same three open, and wrote this
layout's figures into ``runs/signoff.csv`` (setup 2.056 ps, hold 7.374 ps,
cell area 22,063.3 um2, wire 876,422 um, power 91.35 mW).

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - before the step (first sign-off)
     - after the step
   * - setup at SS, TT, FF
     - **-18.06 ps (miss)**, two clock gate enables
     - +2.06, +128.20, +184.45 ps
   * - hold at SS, TT, FF, both modes
     - worst +7.33 ps
     - +26.21, +16.80, +7.37 ps
   * - insertion delay, mean, skew at SS (``make check-clock``)
     - 327.5, 297.3, 64.7 ps
     - 332.8, 299.7, 70.1 ps; 59.3 ps over the registers alone
   * - insertion delay, skew at TT and FF (``make check-clock``)
     - 264.4 / 59.3 ps, 232.3 / 58.6 ps
     - the same
   * - clock-pin slew at TT, port skew
     - not read
     - 45.5 ps, 17.3 ps (clk at SS, functional mode)
   * - slew, worst pin at SS, TT, FF (limit 320 ps)
     - not read
     - 280.7, 264.3, 281.2 ps
   * - IR drop VDD, VSS at the workload; power
     - not read; 91.36 mW
     - 1.679%, 1.565%; 91.35 mW
   * - logic cells placed, SLVT share (``make check-slvt``)
     - 144,933, 19.73%
     - 144,933, 19.72%

The latest register at SS is now ``head_cost[23]`` of lane 1, below the
head gate whose leaf buffer stepped to RVT. At TT and FF the latest
register and the earliest sink did not move, since the stepped buffers'
sinks are neither. The worst hold path at FF is a scan hop below two cost
gates of lane 1's store (``g_side[5].cost[1]`` QN to ``g_side[7].cost[1]``
SI); its launch flip-flop is RVT already and no other cell lies on
it.

The final stage's own report read -2.23 ps of setup from ``lvl_ready`` to
``u_lvl_out.u_skid.spare_data[142]``, with the input delay referred to
``decisions[68]`` of lane 1's first traceback at 312.4 ps. The constraints
refer the port budgets to the register at the mean clock arrival, and the
stage reads them before the wires; sign-off reads the wires first and
passed every port path (``lvl_ready`` to a gate clone's enable, +128.2 ps
at TT, is its worst setup item outside SS). This was not traced further.

Macro paths
-----------

``make macro-paths`` on the same layout gives, as estimates on the
macros' typical view with the 10% derate on their checks:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup into a macro
     - hold into a macro
   * - functional, SS
     - +23.1 ps (lane 0's ring macro, ``wd_in[164]``)
     - +63.0 ps
   * - functional, TT
     - +234.8 ps
     - +31.9 ps
   * - functional, FF
     - +320.6 ps
     - +11.8 ps (lane 1's ring macro, ``wd_in[162]``)
   * - shift, SS
     - +8,918.0 ps
     - +74.8 ps
   * - shift, TT
     - +9,169.2 ps
     - +40.6 ps
   * - shift, FF
     - +9,308.7 ps
     - +13.3 ps

Paths out of the macros have at least 745.3 ps of setup and 82.8 ps of
hold in functional mode; shift mode has none, since ``scan_en`` disables
the scan flip-flops' D inputs.

Not done
--------

- The ``head_index`` load buffering and the RTL were not changed; the
  path keeps 2.06 ps of setup at SS.
- Hold at FF stays under the swap's 12 ps aim (7.37 ps), and the top's
  flat timing was not run.
- The run is not one ``make signoff`` from a fresh clone: its stages ran
  across three restarts and the rerun from the Vt swap stage, each stage
  once on the files of ``071fd6b``.
