Clock gate groups and tree buffer distance
==========================================

The layout of record "Port handshake RTL, routed" (RTL of ``b99a126``,
flow at ``88cbddc``) missed the specification's insertion delay and skew at
SS (367.9 ps against 350 ps, 90.1 ps against 80 ps), and its clock tree
stage's own database already read 375.4 ps for the latest register. This
record finds the cause in the tree, changes the clock tree stage (commit
``be94b4a``) and builds the layout again.

Cause
-----

A script outside the flow walked the tree of that run's ``cts.odb`` from
the clock port and gave, for each buffer, its place, fanout and the
arrivals of the registers below it (SS, placement estimate). The tree
builder takes the 814 clock gates and clones as the sinks of ``clk`` and
the 1,814 ungated registers as a second tree (``clk_regs``), balanced
against the first by delay buffers. Its log says that it allowed groups of
up to four gates 168 um across. The leaf buffers, each driving four gates,
then had outputs from 234 to 297 ps: a leaf far from its level buffer, with
its gates spread around it, took up to 76 ps where a near one took 36 to
42 ps. Below each gate the builder put two buffer levels (a root buffer and
its leaves, about 65 ps); in its log every gate net of 24 to 32 registers
got a first H-tree level. The latest registers sat below the leaves of one
level buffer, ``clkbuf_4_15_0_clk``, whose seven leaves lay up to 110 um
(Manhattan) from it.

Trials
------

Each trial ran a copy of ``flow/cts.tcl`` outside the flow on that run's
detailed placement database, with options added to
``clock_tree_synthesis``, two threads each and up to seven side by side.
The figures are the estimate at SS of the 24,367 register clock pins, on
the tree as built and with the level buffers sized, before the delay
buffer trim ("untrimmed"), and for some trials after the trim and after
the whole stage ("final", with the macro clock pins):

.. list-table::
   :header-rows: 1

   * - options added
     - untrimmed latest / earliest / mean (ps)
     - over 350 ps
     - delay buffers
     - trimmed latest; final latest / earliest (ps)
   * - none (the flow of ``88cbddc``)
     - 415.3 / 311.5 / 363.1
     - 19,517
     - 81
     - 368.9; 375.4 / 297.6 (record "Port handshake RTL, routed")
   * - ``-balance_levels``, or ``-delay_buffer_derate 0.5``
     - the same figures as with none
     - 19,517
     - 81
     - not run
   * - gates by 8 within 50 um
     - 419.4 / 296.1 / 357.1
     - 15,739
     - 64
     - not run
   * - gates by 16 within 50 um
     - 422.5 / 284.2 / 351.4
     - 11,471
     - 53
     - not run
   * - gates by 4 within 30 um
     - 364.2 / 295.6 / 335.4
     - 2,554
     - 70
     - 357.3 from round 7 to round 31, where the trial was stopped
   * - a buffer every 50 um
     - 398.9 / 297.3 / 347.9
     - 11,012
     - 73
     - not run
   * - gates by 4 within 30 um, a buffer every 30 um
     - 386.7 / 313.4 / 350.0
     - 12,859
     - 65
     - not run
   * - gates by 4 within 30 um, a buffer every 40 um
     - 373.3 / 290.3 / 335.3
     - 2,180
     - 67
     - not run
   * - **gates by 4 within 30 um, a buffer every 50 um** (taken)
     - 354.4 / 289.9 / 323.1
     - 26
     - 63
     - 341.5; 337.4 / 276.9
   * - gates by 4 within 30 um, a buffer every 70 um
     - 346.9 / 283.8 / 322.5
     - 0
     - 50
     - 344.7; 350.6 after the macro clocks
   * - gates by 4 within 20 um, a buffer every 50 um
     - 359.8 / 289.8 / 322.9
     - 109
     - 73
     - not run
   * - gates by 8 within 30 um, a buffer every 50 um
     - 347.5 / 281.8 / 320.2
     - 0
     - 45
     - 341.5; macro clock pins from 264.5 ps

Compact gate groups remove most of the leaves' spread, and a buffer on the
long trunk wires lowers the mean. The buffer distance is not monotonic: at
30 and 40 um the added buffers cost more than the wire they split. Three
settings trimmed to within 3.2 ps of each other; the one taken ended the
stage lowest, with the macro clock pins closest to the mean. Its trim
removed 56 of 63 delay buffers and stopped on 341.5 ps, the latest of the
registers with no delay buffer above them, below one clone of lane 0's
forward-pass gate; the 400 latest registers lie in many gate subtrees
between 327 and 337 ps at the end of the stage, with no outlier group. Its
hold repair inserted 583 buffers, against 11,227 on the tree of the
previous layout; the cause was not traced further than the tree's smaller
spread.

Gates driving their registers directly were also tried: after the tree,
each gate's two buffer levels were removed and the gate sized up to
``ICGx4`` (or kept at ``ICGx2``). With gates by 4 within 30 um the
untrimmed mean fell from 335.4 to 320.8 ps, but the earliest register from
295.6 to 271.2 ps and the latest stayed at 365.1 ps, since a gate then
drives the wire to up to 32 registers itself; with ``ICGx2`` the latest
rose to 426.4 ps. This was not kept.

Change
------

Commit ``be94b4a``:

- ``clock_tree_synthesis`` gets ``-macro_clustering_size 4
  -macro_clustering_max_diameter 30 -distance_between_buffers 50``
  (``CTS_GATE_CLUSTER_SIZE``, ``CTS_GATE_CLUSTER_DIAMETER``,
  ``CTS_BUFFER_DISTANCE``).
- The delay buffer trim keeps each round's latest arrival and undoes the
  removals after the round with the lowest one, rebuilding each buffer
  where it stood. A script outside the flow removed three delay buffers
  from the untrimmed tree of the taken trial and rebuilt them, and every
  register clock arrival came back to the same value.
- The stage writes ``cts_clock.txt``: the latest, earliest and mean
  register clock arrival and the macro clock pins' earliest and latest at
  SS, after the macro clocks, the repair and legalization. ``make`` prints
  it after the stage.

The first run
-------------

``make signoff`` on a fresh clone of commit ``be94b4a`` started at 06:10.
Synthesis to detailed placement ran as in the previous run, and the clock
tree stage built the taken trial's tree (the same ``cts_tree.odb`` size).
Its trim reached 341.5 ps at round 14 and stayed there to round 56, so it
rebuilt the 42 delay buffers removed after round 14. The macro clock step
then started from arrivals without the rebuilt buffers' parasitics: it
read a mean register arrival of 296.8 ps, which its own report read as
323.5 ps once measured, and left lane 0's ring macro 79.5 ps and lane 1's
first survivor macro 91.1 ps ahead of the mean. The skew could not have
been met, so the run was stopped after the stage, at 07:17.

Commit ``c56691e`` keeps the last round whose latest arrival is within
0.1 ps of the lowest, so that removals which leave the latest where it is
stay, and estimates the wires after any rebuild.

The run
-------

The same clone took in ``c56691e``, and ``make signoff`` started again at
07:18; every stage before the clock tree stage kept its database, since
none of their files had changed. The clock tree stage ended at 08:13. Its
trim removed 56 delay buffers and rebuilt none, and the stage's database is
the taken trial's: ``cts_clock.txt`` reads, at SS on the placement
estimate, 337.4 ps latest, 279.9 ps earliest and 309.3 ps mean over the
24,367 register clock pins, and 276.9 to 308.1 ps at the eight macro clock
pins (lane 0's ring macro 32.7 ps ahead of the mean, where the step aims
for 20 ps). The hold repair inserted 583 buffers (11,227 on the previous
layout), and the stage's estimate was -3.30 ps of setup and -2.14 ps of
hold (-1.75 and -22.32 ps before). The scan hold stage inserted 39 hold
buffers.

The global route stage stopped at 08:35 with GRT-0116: its first route had
no overflow, but the incremental route after its repair ended congested.
Commit ``9c69356`` lets that incremental route, and those of the repair
stage's edits and setup steps, end congested, and routes the whole design
again after each, which stops the stage on any overflow. With it the
stage's second whole route had no overflow (08:49), on 1,125,867 um of
wire, and the stage's own estimate read -88.14 ps of setup: the repair had
been made on the incremental route's wires, and the worst path ran
through a lane's ``assign_index`` net, buffered across the die. The
repair stage's first whole route read -23.41 ps (-51.23 ps on the previous
layout). After its three steps (2,379, 89 and 831 cells) the estimate read
-14.93 ps of setup and -1.10 ps of hold, with two pins over the slew limit
(-2.42, +2.79 and none before). The worst setup path runs through a hold
buffer, ``HB4xp67`` at 154.8 ps, at the output of a lane's table buffer
register (which hold repair inserted it was not traced). The
detailed route started at 09:25.

The route ended with 0 violations after 7 passes, and the run reached the
sign-off run, which failed on setup at SS at two clock gate enables
(-18.06 ps), while ``make check-clock`` passed at every corner: 327.5 ps
insertion delay and 64.7 ps skew at SS, against 367.9 and 90.1 ps on the
layout of record "Port handshake RTL, routed". The record "Capture clock
step" gives the route, the first sign-off and the repair of the two
paths.
