Slew margin, tree trim and scan port buffers
============================================

This record follows the record "Single-route flow" (release 1.0). It takes
three of that layout's misses to their causes, changes the flow for each,
and runs the flow again from the scan stage.

Slew at SS
----------

Release 1.0 left seven pins over the 320 ps limit at SS. A session at SS on
the release's ``final.odb`` with sign-off's ``SS.spef`` reported the same
seven:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   hold7942/Y                            320.00  348.54  -28.54 (VIOLATED)
   _203453_/B                            320.00  348.01  -28.01 (VIOLATED)
   _203937_/A1                           320.00  347.99  -27.99 (VIOLATED)
   _203367_/B                            320.00  334.92  -14.92 (VIOLATED)
   _203895_/A1                           320.00  334.88  -14.88 (VIOLATED)
   _202405_/Y                            320.00  332.60  -12.60 (VIOLATED)
   _202382_/Y                            320.00  324.18   -4.18 (VIOLATED)

- ``hold7942`` is an ``HB4xp67`` RVT hold buffer from the repair before the
  route. Hold buffers are on the dont-use list, so the Vt swap after the
  route left it alone. The swap's slew step may now swap a hold buffer to
  its twin while the worst hold slack stays at least ``ECO_HOLD_MARGIN`` or
  does not fall. Run on the release's routed database and SPEF
  (``route_vt`` in a scratch folder), the step swapped 37 of 47 drivers
  (36 before), ``hold7942/Y`` read 243.7 ps at SS, and the worst hold slack
  stayed at +1.63 ps.
- ``_202405_`` and ``_202382_`` are ``AO22x1`` SLVT gates of the output unit
  (``u_lvl_out.beat_data[46]`` and ``[65]``). ``_202405_`` stands at
  x = 163 um and drives two loads at x = 268 um. The repair before the route
  worked 10% below the limit, so these pins read 288 ps or less on the
  global route's estimate and 324 to 348 ps on the routed wires. Only a
  larger cell or a buffer mends them, and both need routing, so the margin
  of the repair before the route is now 20% (``ROUTE_SLEW_MARGIN``).

Insertion delay
---------------

The record "Clock tree structure", section "Delay buffer trim", gives the
analysis and the trials. The stage now removes the builder's delay buffers
by measurement; on the release placement that took the latest arrival from
381.8 to 370.7 ps and the skew from 77.5 to 66.5 ps at SS on
placement-estimated wires. The gated tree's depth is left as it is.

Timing models of the scan outputs
---------------------------------

The release's models read the ``scan_*`` outputs 12.9, 14.7 and 15.8 ps
(SS, TT, FF) early. Scratch sessions in ``sta`` on the release's views
(netlist and each corner's SPEF) repeated the project's flat and model port
timing to 0.1 ps and then took the difference apart, port by port (SS,
model minus flat, ps):

.. code-block:: text

   port          run from the buffer  wire R   wire C    SS
   scan_out[1]   194 um               5856 ohm 28.8 fF  -14.8
   scan_out[2]   176 um               5337 ohm 35.0 fF  -12.9
   scan_out[3]   133 um               4034 ohm 19.2 fF   -7.7
   scan_out[4]   117 um               3562 ohm 10.2 fF   -6.6
   scan_out[8]    17 um                439 ohm           -0.9

Every ``scan_out`` pin was driven by the ``BUFx2`` that the scan stage
places beside the chain's last flop, over a run of up to 234 um to the
south edge. With no output load the model and the flat block agree to
0.04 ps (``scan_out[2]``: 553.24 ps both). The constraints' 5 fF at the pin
cost the flat block 23.7 ps, about the wire's resistance times 5 fF, and the
model 10.8 ps: the model writer gives an output arc the driver cell's own
table, with the wire's capacitance on the pin and no wire resistance, so the
external load is charged as if it hung on the driver. The ``lvl_*``
outputs, whose port buffers stand 2.5 to 5 um from their pins, agree to
0.3 ps.

With a port buffer at each ``scan_out`` pin, in the same scratch sessions on
the unchanged wires, the models agreed within 0.4 ps at all three corners,
but the long run then ended on a cell pin at 406 and 496 ps of slew. The
scan stage therefore places a port buffer at each ``scan_out`` pin, so that
the later repairs see that run (flow notes, section "Placement and scan").
On the release placement the twelve chains still passed the floorplan
check's scan targets, and the run's worst slew was 303 ps there, before
any later repair.

The run
-------

``make signoff`` in a clone of the flow at commit d87bda6. The stages up to
placement (synthesis, floorplan, grid, placement) are the release run's own
outputs, copied in, since no file that they read changed after deb9774; the
run rebuilt everything from the scan stage on, in one go, from 23:49 to
03:45 (3 h 56 min).

Clock tree (8 threads): 589 gate clones, one delay buffer trimmed
(``delaybuf_53_clk``; latest 382.6 to 372.6 ps on the placement's estimate),
the same figures as the scratch run on the release placement.

Repair before the route (8 threads, 36 min):

.. code-block:: text

   edits: 107 wide nets, 322 buffers (release 1.0: 303 nets, 871 buffers); 1,379 cells added
   setup: 59 cells added, 0 pins over the slew limit
   hold:  699 cells added, 0 pins over the slew limit
   after the hold session, global route's estimate: setup -3.49 ps, hold +9.59 ps

The 20% margin let ``repair_design`` mend most of the nets that the split
took at 10%, so the split found a third as many.

Detailed route (13 threads): 0 violations after 7 passes, 2 h 09 min,
47.76 GB peak:

.. code-block:: text

   pass  0       1      2   3  4  5  6
         34,544  4,019  2,170  40  8  8  0

Vt swap on the extracted wires: setup -41.0 to +14.4 ps, hold +3.39 ps;
16 of 20 drivers near the slew limit and 232 cells on setup paths to SLVT.

Sign-off (``signoff run signoff/rdoq.toml -j 11``): SIGNOFF OPEN, 23 passed;
open are mutants, rtl (``tool:``), drc (``tool:``), electrical and goals, as
on release 1.0. ``record`` passed against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - setup at SS (TT, FF)
     - +11.8 (+156.1, +229.7) ps
     - +14.4 (+157.3, +230.8) ps
   * - hold at SS, TT, FF
     - +25.8, +14.6, +1.6 ps
     - +14.3, +8.8, +3.4 ps
   * - slew over 320 ps
     - 7 pins at SS, worst 348.5 ps
     - 5 pins at SS, worst 340.3 ps; 21 at FF, worst 329.3 ps
   * - insertion delay, skew at SS (``make check-clock``)
     - 369.4, 74.5 ps
     - 361.3, 64.8 ps (insertion over 350 ps)
   * - at TT, at FF
     - 293.6 / 62.4, 251.5 / 57.0 ps
     - 285.9 / 53.0, 247.7 / 50.2 ps
   * - sign-off clock skew, port skew, clock-pin slew at TT
     - 71.3, 35.4, 55.1 ps
     - 60.7, 35.1, 51.7 ps
   * - ``scan_*`` latest, model against the flat block, SS / TT / FF
     - -12.9 / -14.7 / -15.8 ps
     - -0.4 / -0.3 / -0.4 ps (``make views`` passes)
   * - IR drop VDD, VSS; power
     - 1.682%, 1.568%; 91.68 mW
     - 1.682%, 1.568%; 91.70 mW
   * - placed cells, cell area, SLVT share
     - 143,794, 21,906 um2, 20.54%
     - 144,071, 21,953 um2, 20.58%

The slew misses:

- SS: 5 pins on two nets of the output unit, each again an ``AO22x1`` SLVT
  gate driving two loads 108 to 120 um east of it (``_202334_`` at
  x = 161 um, ``u_lvl_out.beat_data[105]``, to ``_203807_`` and
  ``_203187_`` at x = 269 um, 340.3 ps; ``_202409_`` at x = 145 um,
  ``beat_data[42]``, to x = 266 um, 329.1 ps). A probe on the repair stage's last database
  (``route_repair.odb``, routed globally again, SS) read 295.9 ps at
  ``_202334_/Y`` and 305.3 ps at ``_203807_/A1``: over the 256 ps that the
  20% margin aims at, so ``repair_design`` left a net that its margin
  covered, and why is not found (it may have run on an earlier shape of the
  net, before setup and hold repair). The route then added 35 ps. A limit on
  the length that such a gate drives, a check after the hold session, or the
  output unit's beat multiplexer placed nearer its loads is the next step;
  none is tried.
- FF: 21 ``SE`` pins of the rate unit's registers on the ``scan_en`` tree,
  worst 329.3 ps (309.2 ps at TT, within the limit at SS). On release 1.0
  the same pins read 309.0 ps at FF.

The own checks in the same run passed (floorplan and scan targets, SLVT
share, macro supply-pin spacing, scan shift 12 of 12, the four-state run,
the views and the slot registers' clocking, each also failing on its bad
input) except ``check-clock`` (SS insertion delay), so ``make signoff``
exited with an error.

Worst setup paths at SS (``make worst-paths`` on the same layout; the first
five of ``func``)::

    mode    slack ps stages  startpoint -> endpoint
    func        14.4     24  u_lane_gen[1].u_lane.u_forward.feed_slot$_SDFF_PP0_/QN -> u_lane_gen[1].u_lane.u_forward.buffer_data[465]$_DFFE_PP_/D
    func        17.1     23  u_table_load.table_write_address[3]$_DFFE_PP_/QN -> u_table_load.u_skid.spare_data[56]$_DFFE_PP_/D
    func        17.3     23  u_table_load.table_write_address[3]$_DFFE_PP_/QN -> u_table_load.u_skid.spare_data[62]$_DFFE_PP_/D
    func        17.4     13  lvl_ready -> u_lvl_out.u_skid.spare_data[16]$_DFFE_PP_/D
    func        17.6     23  u_table_load.table_write_address[3]$_DFFE_PP_/QN -> u_table_load.u_skid.spare_data[48]$_DFFE_PP_/D

The worst ``shift`` path has 471.1 ps of slack (``rst_n`` to the APB reset
synchronizer). ``make image-routed`` and ``make drop-maps`` redrew
``doc/figures/routed.png``, ``doc/figures/clock_tree.png`` and the drop maps
from this layout.
