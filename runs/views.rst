Hand-off views
==============

Run: ``make views THREADS=2 -o build/rdoq/final.odb -o build/rdoq/final.gds``
and then ``make views-fails``, on 2026-12-24, with OpenROAD 26Q2 and OpenSTA
3.1.0. The input is a copy of ``final.odb``, ``final.def``, ``final.v`` and
``final.gds`` of the flow at commit 5b8ad9b, the two-pass routed layout of
the whole sign-off run. The ``-o`` options keep make from rebuilding the
final database, since the flow's stages were not run again. From an empty
``build/rdoq/views/`` the target took 20 minutes with two threads, and a
corner's session peaked at 2.5 GB. It ends with exit status 2 on the miss
below, after every view has been written and read back.

Readback
--------

Every view but the GDS was read back, and each readback passed:

.. list-table::
   :header-rows: 1

   * - view
     - readback
   * - ``rdoq.lef``
     - 298.512 x 186.570 um, 481 pins (479 signal pins, ``VDD``, ``VSS``),
       obstructions on M1 to M9 and the threshold implant layers; linked
       under ``rdoq_top`` with every signal pin joined
   * - ``rdoq.v``
     - 143,136 instances, 8 of them macros, linked
   * - ``rdoq_physical.v``
     - 838,652 instances, of them 695,516 taps and fillers, which leaves the
       143,136 of ``rdoq.v``; nets ``VDD`` and ``VSS`` present
   * - ``rdoq_func.sdc``, ``rdoq_shift.sdc``
     - read on ``rdoq.v``, clocks ``clk`` and ``pclk``, every name found
   * - ``rdoq_SS.spef``, ``rdoq_TT.spef``, ``rdoq_FF.spef``
     - read on the final database for the flat block's port timing; each
       equals ``final.spef`` apart from its date line (``cmp``)
   * - ``rdoq_SS.lib``, ``rdoq_TT.lib``, ``rdoq_FF.lib``
     - read by OpenSTA under ``rdoq_top``, port timing below

Port timing
-----------

The table was written by ``scripts/compare_views.py`` in that run
(``build/rdoq/views/port_timing.txt``). Figures are in ps, the slack of the
inputs and the clock-to-output time of the outputs, worst over each group of
ports, under ``timing_model.sdc``. The difference is the model's figure less
the flat block's. The verdict judges the figures without derates against
5 ps. The hold checks of ``rst_n`` and ``presetn`` and every check of
``test_mode`` are untimed in both views and left out of the table.

======  =======  ========  ======  ======  ==========  ============  =============  ==================  ========
corner  ports    figure    flat    model   difference  flat derated  model derated  difference derated  verdict
======  =======  ========  ======  ======  ==========  ============  =============  ==================  ========
SS      apb_*    setup     5764.2  5764.2  +0.0        5750.7        5764.2         +13.5               PASS
SS      apb_*    hold      1.2     1.2     +0.0        -4.5          1.2            +5.7                PASS
SS      bins_*   setup     447.1   447.1   +0.0        409.0         447.1          +38.1               PASS
SS      bins_*   hold      -232.4  -232.4  +0.0        -254.9        -232.4         +22.5               PASS
SS      coef_*   setup     552.5   552.5   +0.0        516.3         552.5          +36.2               PASS
SS      coef_*   hold      -234.3  -234.3  +0.0        -256.9        -234.3         +22.6               PASS
SS      lvl_*    setup     374.8   374.8   +0.0        338.4         374.8          +36.4               PASS
SS      lvl_*    hold      -211.6  -211.6  +0.0        -235.6        -211.6         +24.0               PASS
SS      presetn  setup     1037.9  1091.8  +53.9       1033.7        1091.8         +58.1               reported
SS      rst_*    setup     971.5   1295.3  +323.8      962.7         1295.3         +332.6              reported
SS      scan_*   setup     747.0   747.0   +0.0        722.0         747.0          +25.0               PASS
SS      scan_*   hold      -286.0  -286.0  +0.0        -304.8        -286.0         +18.8               PASS
SS      apb_*    latest    188.3   188.1   -0.2        197.7         197.5          -0.2                PASS
SS      apb_*    earliest  151.5   159.6   +8.1        143.9         151.6          +7.7                reported
SS      bins_*   latest    477.1   476.3   -0.8        500.9         500.1          -0.8                PASS
SS      bins_*   earliest  454.6   474.5   +19.9       431.9         450.8          +18.9               reported
SS      coef_*   latest    506.7   506.4   -0.3        532.1         531.8          -0.3                PASS
SS      coef_*   earliest  484.6   504.1   +19.5       460.4         478.9          +18.5               reported
SS      lvl_*    latest    589.8   589.6   -0.2        619.3         619.0          -0.3                PASS
SS      lvl_*    earliest  417.7   437.6   +19.9       396.8         415.8          +19.0               reported
SS      scan_*   latest    572.2   567.3   -4.9        600.8         595.7          -5.1                PASS
SS      scan_*   earliest  175.1   182.1   +7.0        166.3         173.0          +6.7                reported
TT      apb_*    setup     5824.9  5824.9  +0.0        5815.0        5824.9         +9.9                PASS
TT      apb_*    hold      -3.7    -3.7    +0.0        -8.1          -3.7           +4.4                PASS
TT      bins_*   setup     502.3   502.3   +0.0        473.6         502.3          +28.7               PASS
TT      bins_*   hold      -195.0  -195.0  +0.0        -212.4        -195.0         +17.4               PASS
TT      coef_*   setup     589.7   589.7   +0.0        562.2         589.7          +27.5               PASS
TT      coef_*   hold      -188.8  -188.8  +0.0        -208.1        -188.8         +19.3               PASS
TT      lvl_*    setup     403.9   403.9   +0.0        375.1         403.9          +28.8               PASS
TT      lvl_*    hold      -182.7  -182.7  +0.0        -201.1        -182.7         +18.4               PASS
TT      presetn  setup     1066.4  1107.4  +41.0       1063.6        1107.4         +43.8               reported
TT      rst_*    setup     1019.9  1275.9  +256.0      1013.9        1275.9         +262.0              reported
TT      scan_*   setup     712.9   712.9   +0.0        692.8         712.9          +20.1               PASS
TT      scan_*   hold      -218.4  -218.4  +0.0        -233.2        -218.4         +14.8               PASS
TT      apb_*    latest    133.5   133.2   -0.3        140.2         139.9          -0.3                PASS
TT      apb_*    earliest  109.2   114.6   +5.4        103.7         108.9          +5.2                reported
TT      bins_*   latest    364.0   363.2   -0.8        382.2         381.3          -0.9                PASS
TT      bins_*   earliest  348.4   362.6   +14.2       331.0         344.5          +13.5               reported
TT      coef_*   latest    388.4   388.1   -0.3        407.8         407.5          -0.3                PASS
TT      coef_*   earliest  373.5   387.7   +14.2       354.8         368.3          +13.5               reported
TT      lvl_*    latest    444.8   444.5   -0.3        467.0         466.7          -0.3                PASS
TT      lvl_*    earliest  316.8   330.5   +13.7       301.0         314.0          +13.0               reported
TT      scan_*   latest    433.7   428.1   -5.6        455.4         449.5          -5.9                FAIL
TT      scan_*   earliest  127.1   131.2   +4.1        120.7         124.7          +4.0                reported
FF      apb_*    setup     5856.0  5856.0  +0.0        5848.1        5856.0         +7.9                PASS
FF      apb_*    hold      -11.5   -11.5   +0.0        -14.9         -11.5          +3.4                PASS
FF      bins_*   setup     533.2   533.2   +0.0        509.8         533.2          +23.4               PASS
FF      bins_*   hold      -175.5  -175.5  +0.0        -189.9        -175.5         +14.4               PASS
FF      coef_*   setup     609.3   609.3   +0.0        586.6         609.3          +22.7               PASS
FF      coef_*   hold      -176.9  -176.9  +0.0        -192.9        -176.9         +16.0               PASS
FF      lvl_*    setup     412.8   412.8   +0.0        387.9         412.8          +24.9               PASS
FF      lvl_*    hold      -167.2  -167.2  +0.0        -182.5        -167.2         +15.3               PASS
FF      presetn  setup     1081.7  1116.3  +34.6       1079.0        1116.3         +37.3               reported
FF      rst_*    setup     1046.2  1265.3  +219.1      1041.7        1265.3         +223.6              reported
FF      scan_*   setup     698.1   698.1   +0.0        680.9         698.1          +17.2               PASS
FF      scan_*   hold      -188.0  -188.0  +0.0        -200.8        -188.0         +12.8               PASS
FF      apb_*    latest    101.9   101.7   -0.2        107.0         106.7          -0.3                PASS
FF      apb_*    earliest  85.6    89.1    +3.5        81.3          84.7           +3.4                reported
FF      bins_*   latest    301.1   300.2   -0.9        316.1         315.2          -0.9                PASS
FF      bins_*   earliest  289.3   299.9   +10.6       274.9         284.9          +10.0               reported
FF      coef_*   latest    322.5   322.2   -0.3        338.7         338.3          -0.4                PASS
FF      coef_*   earliest  311.0   322.0   +11.0       295.5         305.9          +10.4               reported
FF      lvl_*    latest    361.4   361.1   -0.3        379.5         379.2          -0.3                PASS
FF      lvl_*    earliest  260.6   270.0   +9.4        247.6         256.5          +8.9                reported
FF      scan_*   latest    358.9   352.2   -6.7        376.8         369.8          -7.0                FAIL
FF      scan_*   earliest  100.6   103.0   +2.4        95.6          97.8           +2.2                reported
======  =======  ========  ======  ======  ==========  ============  =============  ==================  ========

Without derates, setup and hold at every group of synchronous inputs match
the flat block exactly at all three corners, and the latest clock-to-output
time of ``apb_*``, ``bins_*``, ``coef_*`` and ``lvl_*`` is within 0.9 ps.
Two kinds of figure are optimistic on the model:

- ``scan_*`` outputs read 4.9, 5.6 and 6.7 ps early at SS, TT and FF, over
  the 5 ps at TT and FF, so ``make views`` fails. It stands in
  ``signoff/pending``. On the flat block at SS without derates (a scratch
  session of the same constraints), the 2x scan buffer drives 46 fF of port
  wire, and the wire itself takes 90 ps:

  .. code-block:: text

        Cap   Slew  Delay   Time   Description
       46.3  309.4   96.2  482.5 ^ scan_out_buffer_0/Y (BUFx2_ASAP7_75t_L)
             401.6   89.7  572.2 ^ scan_out[0] (out)

  The model puts the port wire on its pin as a lumped capacitance (27.2 fF on
  ``scan_out[3]``), so the top's load no longer works through the wire's
  resistance. The fix belongs in the layout, with the scan output buffers
  at their pins or larger, which would also bring the 402 ps slew at
  ``scan_out[0]`` under the 320 ps limit.
- The earliest clock-to-output time reads 2.4 to 19.9 ps late, because a
  model pin has one clock-to-output arc, the latest. Hold at the top must be
  timed on the netlist and SPEF, or with that margin on these outputs.

With the derates, the inputs of the model read 13.5 to 38.1 ps more setup
slack and 5.7 to 24.0 ps more hold slack at SS than the flat block, since the
model carries no OCV and OpenSTA derates no setup or hold arc. The latest
time of the outputs other than ``scan_*`` stays within 0.9 ps, as the top's
derate on the model's arc matches the flat block's on its path. ``rst_n``
and ``presetn`` read 324 and 54 ps more setup slack on the model at SS,
where their ``set_max_delay -ignore_clock_latency`` bound becomes a setup
arc.

Sessions
--------

The first runs wrote the model and took the flat block's figures in one
session, in either order, and each order spoilt the later result at SS
without derates:

.. list-table::
   :header-rows: 1

   * - group, figure
     - flat block after ``write_timing_model``
     - model written after the flat report
     - separate sessions, flat / model
   * - ``bins_*`` latest
     - 471.9
     - 484.8
     - 477.1 / 476.3
   * - ``lvl_*`` latest
     - 589.3
     - 598.0
     - 589.8 / 589.6
   * - ``scan_*`` latest
     - 554.6
     - 584.9
     - 572.2 / 567.3

Both errors look like the output load, which the model writer sets aside
and puts back, being counted twice or not at all. The model is now written
first in its corner's session, and the flat block is timed in a session of
its own. Both sets of figures came out the same in every later run.

Wrong corner
------------

``make views-fails`` reads the FF model in place of the SS one. Every judged
figure fails, and the target passes on the two lines that it looks for:

.. code-block:: text

   FAIL SS lvl_* latest: model 361.1 ps against flat 589.8 ps
   FAIL SS coef_* setup: model 609.3 ps against flat 552.5 ps

Not checked
-----------

- The GDS is a copy of ``final.gds`` and is not read back here. Sign-off's
  ``drc`` and ``lvs`` read the original.
- The comparison takes the worst figure of each group, which can hide a
  larger error on a single pin. In scratch sessions at SS without derates,
  ``scan_out[1]`` read 507.2 ps on the model against 520.8 ps on the flat
  block (13.6 ps early), while the group differs by 4.9 ps.
- The models are compared at the constraints' 5 fF output load and without
  input drivers, at no other load or drive.
- ``timing_model.sdc`` sets the macros' derates by cell, and OpenSTA reports
  those cells as not found in the model's session, where the macros are
  inside the model.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same RC.
- The layout carries the detailed router's violations, and the views carry
  them with it.
