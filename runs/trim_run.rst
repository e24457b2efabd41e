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

Not finished at the time of writing.
