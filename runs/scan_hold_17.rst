Scan hold margin of 17 ps, routed
=================================

``make signoff`` on a fresh clone of commit ``5dbefba``, the first run that
started on the commit that it builds: the flow of release 1.1 (record
"Release 1.1") with the scan hold stage's margin raised from 15 to 17 ps
(``SCAN_HOLD_MARGIN``, record "Macro clock step and scan hold margin
trials"). It ran from 23:11:06 to 04:20:02, 5 h 8 min 56 s, every stage
once, and exited 0. The layout is not kept as the release: its worst hold
is lower than release 1.1's, and the margin went back to 15 ps.

What stayed the same
--------------------

Synthesis and the floorplan wrote the same files as release 1.1 (the same
checksums of ``synth.v`` and ``floorplan.odb``), and so did detailed
placement. The tree stage wrote the same timing report and macro clock
report; its database differs from release 1.1's in 15 bytes.

What changed
------------

The scan hold stage inserted 270 hold buffers instead of 33. The route
before the repair and the repair then differed: the repair's setup and hold
on the global route's estimate ended at -1.15 ps and +4.12 ps (release 1.1:
-4.55 ps and +5.72 ps at the same point). The detailed route took 2 h 32 min
at 13 threads with a peak of 47.75 GB, 0 violations after 7 passes
(34,291 / 4,057 / 2,363 / 34 / 2 / 2 / 0); ``.ci/run`` ran on two cores
beside it for the last 32 minutes. The Vt swap found 59 hold paths under
12 ps, made 112 steps to a slower flavour and 92 SLVT swaps for setup, and
ended at +12.6 ps of setup and +7.2 ps of hold.

Sign-off
--------

The sign-off run inside ``make signoff`` said **SIGNOFF OPEN, 24 passed**,
with the same four open as release 1.1 (``mutants`` 25 of 30, ``rtl`` the
same 44 cycle-0 differences, ``drc`` the same 46 M4.S.2 markers,
``goals`` the mixed-stream rate 0.5458). Every own check passed and
rejected its bad input.

.. list-table::
   :header-rows: 1

   * - figure
     - this run (flow at ``5dbefba``)
     - release 1.1 (flow at ``bd41366``)
   * - setup at SS, TT, FF (functional mode)
     - +12.6, +170.8, +240.1 ps
     - +13.7, +162.7, +233.2 ps
   * - hold at SS, TT, FF
     - +24.1, +16.6, +7.2 ps
     - +23.0, +15.6, +11.0 ps
   * - insertion delay, skew at SS (``make check-clock``)
     - 344.5 ps, 78.2 ps (63.2 ps over the registers)
     - 344.0 ps, 78.3 ps (61.5 ps)
   * - insertion delay, skew at TT and FF
     - 279.3 / 69.9 ps, 245.1 / 66.5 ps
     - 278.9 / 70.1 ps, 244.9 / 66.8 ps
   * - worst slew at SS, TT, FF
     - 308.0, 249.3, 263.6 ps
     - 287.5, 283.0, 296.5 ps
   * - IR drop VDD, VSS; power
     - 1.681 %, 1.567 %; 91.59 mW
     - 1.681 %, 1.567 %; 91.57 mW
   * - SLVT share
     - 20.36 % of 145,015 logic cells
     - 20.45 % of 144,787
   * - cell area, wire
     - 22,072 um2, 880,970 um
     - 22,044 um2, 878,850 um

The worst hold path at FF is the same as in release 1.1: lane 0's
``decisions[122]`` of its first traceback, an RVT flop, straight into the
scan input of ``survivor_pointer[6]``, with no cell between. Its data
arrived 0.2 ps later than in release 1.1, and its capture clock 4.0 ps
later: the capture leaf buffer ``clkbuf_leaf_29_clk_regs`` took 61.7 ps
against 54.8 ps, after the route took its 17 sinks' wires another way.
The scan hold stage had inserted nothing on this path at either margin, so
the margin did not reach the path that it was raised for.

Decision
--------

The margin went back to 15 ps, with which the flow rebuilds release 1.1
(byte for byte up to the detailed route, record "Release 1.1"). A repair of
that one path belongs on the routed database: a hold buffer inserted by the
ECO stage, or a scan order that does not step from an early gated branch to
a late leaf. Neither was tried.
