Release 1.2 rebuilt on a fresh clone
====================================

Release 1.2 was first built across three restarts and one rerun from the
Vt swap stage (record "Capture clock step"). This record gives one
``make signoff`` on a fresh clone of commit ``d64740b``, whose RTL,
constraints and flow are those of release 1.2 (the commits after
``071fd6b`` change documents, pictures, a comment in ``flow/config.mk``,
the pending list and ``runs/signoff.csv`` only), run on a new machine with
an empty ``build/``.

The run
-------

It started at 22:26 and exited 0 at 03:29 (UTC, 28 and 29 December 2026),
5 h 3 min in all, every stage once. CI ran beside it on seven of the 15
cores for its first 17 minutes; ``make signoff`` then had all 15.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - synthesis to detailed placement
     - 22:41
     - 15 min
   * - clock tree
     - 23:14
     - 33 min
   * - scan hold, global route, repair before the route
     - 23:54
     - 40 min
   * - detailed route
     - 02:12
     - 2 h 18 min
   * - extraction, Vt swap, final, GDS
     - 02:41
     - 29 min
   * - sign-off run beside the own checks
     - 03:29
     - 48 min

Results
-------

Each stage's figure that the records give came out the same:

- Clock tree stage, SS estimate: latest register 337.4 ps, earliest
  279.9 ps, mean 309.3 ps (record "Clock gate groups and tree buffer
  distance").
- Repair before the route, on the global route's estimate: -14.93 ps of
  setup and -1.10 ps of hold.
- Detailed route: 0 violations after 7 passes (34,279, 3,919, 2,168, 58,
  5, 5 and 0), 2 h 11 min of the router's own time on 13 threads, with a
  peak of 47.8 GB.
- Vt swap: the same five capture clock steps on the same three buffers,
  from -18.06 to +2.06 ps at the enable of lane 1's head clock gate clone,
  and 332.8 ps latest and 262.8 ps earliest clock arrival.
- ``make check-clock`` at SS: 332.8 ps insertion delay, 70.1 ps skew over
  all 24,375 sinks, 59.3 ps over the registers alone.

The sign-off run said **SIGNOFF OPEN, 25 passed**, with ``mutants``,
``drc`` and ``goals`` open, the same three pending rows, and ``record``
passed 17 of 17 against ``runs/signoff.csv``. Its figures line:

::

    setup_slack_ns=0.002056 hold_slack_ns=0.007374 cell_area_um2=22063
    wire_length_um=8.7642e+05 power_mw=91.354 bench_mixed_throughput=0.5458

Every own check passed and rejected its bad input.

The ``drc`` row, a ``tool:`` row, was run again by this sign-off run, at
sign-off 1.6d: the same 46 M4.S.2 markers inside the SRAM abstracts, on 114
of the die's 570 windows, every other rule passing.

So the committed files rebuild release 1.2 in one ``make signoff`` from an
empty ``build/``.
