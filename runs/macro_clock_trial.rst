Macro clock step and scan hold margin trials
============================================

Three stage runs on the databases of release 1.1 (record "Release 1.1"),
each on a scratch clone with the clock tree stage or the scan hold stage
run alone (at 8 threads, except where noted). No layout was routed. The two
macro clock trials decided to keep the macro clock step as it is; the scan
hold trial set the scan hold margin of the flow (``SCAN_HOLD_MARGIN``).

Macro clock step
----------------

Release 1.1 keeps 1.7 ps of the 80 ps skew limit at SS, and the earliest sink
is a macro clock pin, lane 0's first survivor macro, 41.9 ps ahead of the
mean register arrival where the step aims for 20 ps. The tree stage's own
estimate had already put it 31.1 ps ahead, and the eight macros between
13.5 ps behind and 31.1 ps ahead of the mean, so the step itself missed by
up to 33.5 ps before the route. Its log shows why: the first choice of net
assumes 30 ps for the buffer into the macro's clock pin, and the buffers
took 53 to 63 ps at SS; four rounds of correction then moved six to eight
buffers each and did not settle.

An ad hoc probe on the tree stage's database and on the final layout read
the wire from a tree net to each macro buffer at 0.15 to 0.23 ps a um by the
placement estimate, and found that the route put the macros with a long
wire 6 to 11 ps further ahead of the registers than the estimate, and those
beside their net about 1 ps.

The trial rewrote the step (not kept): a net's prediction for a macro was
its arrival, 62 ps for the buffer and 0.18 ps a um of wire, with a target
15 ps ahead of the mean and 0.1 ps a um charged against far nets; each
round then corrected the prediction by what it measured, moved the macro to
the best net it had not yet tried, and at the end each macro took the net
with the smallest error measured. Results from ``cts.log`` and
``cts_macro_clocks.txt`` (target 304.4 ps, mean register arrival 319.4 ps
when the step began):

.. list-table::
   :header-rows: 1

   * - point
     - error of the eight macros against the target (ps)
     - spread (ps)
   * - first choice, round 0
     - +15.9, +16.3, +8.3, -3.0, +13.7, +13.9, +10.4, -3.6
     - 19.9
   * - round 2
     - -53.3, -27.1, -49.3, +3.9, -13.3, -27.8, -68.9, +19.6
     - 88.5
   * - after eight rounds and the best net each (mean register arrival
       now 325.0 ps)
     - 35.8, 26.9, 24.7, 23.3, -6.1, -5.6, -11.7 and 23.7 ps ahead of the
       mean
     - 47.5

The first choice was closer than release 1.1's step, and every later round
was worse. Six of the eight macro clock pins lie at the north edge of the
core, at y = 185 um, and the tree nets that the step may use, reached from
the clock through buffers only, lie at y = 30 to 125 um, apart from the
clock pin's own delay chain, which arrives at 62 to 134 ps. Every candidate
is therefore 60 to 120 um from its macro. The correction moved macros onto
upper-level nets, several onto one net, and their long wires slowed the
registers below those nets (the mean rose by 5.6 ps) and the other macros
on them, so that a correction measured on one net did not carry to the
next.

A second trial (not kept) put each macro's buffer, a BUFx8, beside the tree
net's driver, so that the tree net carried one more input pin and the
buffer drove the long wire; it predicted 40 ps for the buffer and 0.2 ps a
um, allowed moves only within 40 um of the first net's driver and to nets
that no other macro used, and ran at 6 threads on a tree that was not
identical to release 1.1's. The first choice missed by +16 to +117 ps: a
buffer driving 36 to 163 um of unbuffered wire into a macro pin is far
slower than a linear model says, and its delay grows with the square of the
length. By round 4 the errors still ran from -57 to +110 ps, and the run
was stopped there.

The step was left as in release 1.1. The long wire to the north macros needs
repeaters at whichever end the buffer stands; a buffered branch of its own,
taken from a leaf-level net and trimmed beside the macros, is the next idea,
and it was not tried.

Scan hold margin
----------------

Release 1.1's worst hold path at FF (+11.0 ps, sign-off) runs from a
survivor decision flop's output straight into the scan input of the next
flop in its chain, with no cell between, from an RVT flop that the Vt swap
after the route cannot step to a slower flavour. The scan hold stage had
repaired such paths to the tree's 15 ps by the placement estimate. On
release 1.1's tree database the stage alone gave:

.. list-table::
   :header-rows: 1

   * - margin
     - endpoints under it
     - hold buffers
     - cell area
   * - 15 ps (release 1.1)
     - 34
     - 33
     - +0.0 %
   * - 17 ps
     - 272
     - 270
     - +0.1 %
   * - 20 ps
     - 634
     - 633
     - +0.2 %

The flow now repairs scan paths to 17 ps (``SCAN_HOLD_MARGIN``), which
allows for the 4 ps that the worst path lost between the estimate and the
route in release 1.1. 20 ps would have added twice as many buffers for
3 ps more.
