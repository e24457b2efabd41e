Second floorplan: logic strips in the macro band
================================================

Runs: ``make OUT=build/r1 THREADS=8 global-route`` at commit 3bc2740 (flow)
on the RTL of 4359f05, against the first layout (flow at 5b8ad9b, same
netlist). Density by region is from ``scripts/region_density.tcl`` on
``detail_place.odb`` with six columns of 49.4 um, cut at the foot of the
macro band (y 101.5 um). A region's density is its standard-cell area over its
area outside the macros.

Cause
-----

The first floorplan gave the spare band width to the four channels between
macros, which came to 40.6 um each under soft blockages. About 13,900 um2 of
the 54,650 um2 core stayed empty, so every standard cell sat in the 100 um
below the band. Global placement at a target density of 0.62 packed that area
to 61 to 68% before the clock tree, and the detailed router's first pass
ended with 54,950 violations, spread over the whole logic area and three
quarters of them on M2 and M3.

Change
------

- Channels are 16 um (the pins need 11 to 12 um of tracks), and the spare
  98.7 um of band width is three logic strips of 32.9 um: west end, between
  the lanes under the clock pin, east end.
- Placement targets a density of 0.56, close to the average outside the
  channels, so that the cells spread into the strips.
- M5 straps at 10.8 um instead of 5.4 um, from the drop budget (see the flow
  notes, section Power grid and bumps).
- Global routing holds back 55% of M2 down to 25% of M6 and M7, in place of
  25% on every layer.

Placed density
--------------

.. list-table::
   :header-rows: 1

   * - region
     - first layout
     - second layout
   * - band, columns 0 to 5
     - 0.3, 1.1, 1.4, 0.3, 1.9, 1.4%
     - 32.0, 0.0, 24.7, 27.4, 2.2, 27.0%
   * - logic area, columns 0 to 5
     - 64.1, 63.3, 63.4, 68.2, 61.2, 62.2%
     - 46.7, 54.4, 55.5, 52.9, 49.8, 51.5%
   * - standard-cell area
     - 18,635 um2
     - 18,548 um2

Band columns 1 and 4 hold mostly macros and channels. Setup at SS after the
detailed placement stage's repair, with ideal clocks, was -15.4 ps against
-17.8 ps, on the same reset crossing path, and before that repair the placed
design read -397 ps against -653 ps.

Clock tree and global route
---------------------------

The clock tree stage cloned 589 gates (at most 32 registers each), repaired
17 ``scan_en`` and ``test_mode`` nets with 43 buffers, and then repaired hold
at SS, TT and FF with the kit's hold buffers freed: 5,504 buffers took the
worst hold from -43.1 ps to -16.6 ps (at a macro data input, ``wd_in[216]`` of
lane 1's ring macro), with 51 ps of total hold miss left against the 15 ps
margin. The first layout's repair with plain buffers stopped at -31.1 ps on
scan inputs after 4,255 buffers.

Global route usage by layer, before the stage's repair, and the stage's
timing after its repair (``global_route_timing.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - M2
     - 40.8%
     - 52.7% of a capacity held back by 55%
   * - M3
     - 34.8%
     - 39.5%
   * - M4
     - 32.4%
     - 43.6%
   * - M5
     - 9.0%
     - 13.3%
   * - M6
     - 14.2%
     - 24.6%
   * - M7
     - 0.5%
     - 1.2%
   * - M2 demand (tracks)
     - 433,564
     - 309,307
   * - overflow
     - 0
     - 0
   * - worst setup at SS after repair
     - -0.31 ps
     - +3.08 ps
   * - worst hold (FF)
     - -33.8 ps
     - -24.3 ps
   * - cell area
     - 33,183 um2
     - 33,833 um2

Usage counts against the capacity left after the adjustment, so the two
columns' percentages are not the same measure. Demand on M2 fell by 29%
and moved to M4 and M6. M7 stays almost empty, because the global router
takes the lowest layers that have room.

Detailed route, first pass
--------------------------

``make THREADS=8 detail-route`` on the second layout's global route, one pass
(``DETAIL_ROUTE_PASSES = 0``). A first attempt at up to 24 passes was stopped
at 50% of its first pass, once the pass rate showed that the passes would not
fit the time left (about 60 minutes a pass, against 33 for the first layout).

.. code-block:: text

   first layout   Number of violations = 54950   33 min   peak 47.8 GB
   second layout  Number of violations = 34333   63 min   peak 45.8 GB

   Viol/Layer     M2     M3     M4    M5    M6
   eolKeepOut  10089    761    701    54    30
   Recheck      7466   5173   1322   236    50
   Short        1839    402    391   162   120
   EOL          1457    199    165    11     8
   Metal Sp.     681   1191    620   194    49

The violations fell by 38%, and those on M3 by more than half (M3 carried
about 16,000 in the first layout). Of the 28,425 markers in the router's
report, 22,566 lie in the logic area and 5,857 in the band's strips, spread
evenly over the columns (3,600 to 4,700 a column below the band), so no
region stands out as congested. Most are end-of-line keep-out markers on M2,
at the cells' pin access, which lower density alone did not cure. The pass
took longer than the first layout's, with more wire on M4 and M6 (237,757 and
124,887 um against M2's 163,521 um). M7 carries 6,336 um.

Not done in this revision: a second and further passes in the route stage,
and a look at the M2 end-of-line markers by cell type.
