# Cefalonia-RDOQ

Cefalonia-RDOQ is the rate-distortion-optimized quantization trellis of one
4K60 channel of a broadcast HEVC/AVC encoder, in ASAP7 at 891 MHz. For each
coefficient from the quantizer it keeps up to three candidate levels and
chooses among them by an eight-state trellis over the entropy coder's bin
costs, then sends the levels and each unit's rate-distortion cost to the
entropy coder in arrival order. The block is one flat level, `rdoq`, with two
lanes (each running two interleaved units) and eight SRAM macros.

![routed layout](doc/figures/routed.png)

The design is **not signed off**. The layout shown is release 1.1, built by
one `make signoff` on a fresh clone of the flow at commit bd41366, every
stage once (record "Release 1.1"): the flow routes in detail once, after a
repair stage on the global route's estimate, and a Vt swap on the extracted
wires closes setup and keeps 12 ps of hold margin where setup allows. Since
release 1.0 (commit 46d52f3) the Vt swap may swap hold buffers and steps
cells of hold paths under the margin to slower flavours, each `scan_out`
pin has a port buffer, the repair before the route works 30% below the
slew limit and splits every `scan_en` leaf of more than 32 loads, and the
clock tree stage sizes the trees' level buffers up and trims the builder's
delay buffers over a band below the latest register (records "Slew margin,
tree trim and scan port buffers", "Slew margin and scan_en leaves", "Level
buffers and band trim" and "Release 1.1"). `signoff run` on it says
SIGNOFF OPEN, 24 passed. Setup, hold at every corner, slew and capacitance
at every corner, routing, LVS, sign-off's clock checks, IR drop and the
hand-off views pass, and so does the insertion delay at SS (344.0 ps
against 350 ps). Open are the mutant bar, the mixed-stream rate and two
`tool:` items (DRC markers inside the kit's SRAM abstracts, and the `rtl`
check's random runs). Every miss stands in `signoff/pending`.

Release 1.1 is built from the RTL and constraints before commit b99a126.
That commit mends the port handshakes in the first cycle of a reset and the
first `STATUS` read in a core reset, arms the `skid_overflow` assertion only
after a reset, and derates the macros' setup and hold checks by 10% as the
plan's clock plan budgets (section "RTL freeze"). No layout of the RTL and
constraints on main has been signed off yet, so the figures below are
release 1.1's, timed without the macros' check derate.

## RTL freeze

The RTL is frozen at commit 4359f05. The die outline that the 54% starting
utilization gave is **298.512 x 186.570 um, 55,693 um2** (`make floorplan`,
`outline.txt`), and the locked limits hold it as a goal. From here an RTL
change needs a reason from a report, a review or a failing test.

One change has been made since, at commit b99a126, for failing tests:

- The handshake registers at the ports (the skid buffers of `coef_*`,
  `bins_*` and `lvl_*`, and the APB response registers) clear from the
  first plain flop after each reset synchronizer, one edge ahead of the
  logic behind them, so `coef_ready`, `bins_ready`, `lvl_valid` and
  `apb_pready` are low while their domain is in reset.
- `STATUS` reads bits 1 to 3 as zero whenever it shows `CORE_RESET`.
- The assertion `skid_overflow` judges nothing until the internal reset has
  been seen high.
- The constraints derate the macros' setup and hold checks by 10%
  (`-cell_check`), besides their delay arcs.

The bench run `reset_apb` then `reset_ports` and the random-start runs of
`reset_core` and `reset_min` at pinned seeds fail on the RTL before it and
pass on it (verification notes, section "Port handshakes in reset").

## Targets and results

Every figure in the "release 1.1" column comes from one `make signoff` on
a fresh clone of the flow at commit bd41366, from synthesis to the sign-off
run in one go (record "Release 1.1", section "Results"): `signoff run
signoff/rdoq.toml -j 11` judged the layout, and the project's own checks
ran on it. Its routed database is identical byte for byte to that of the
layout of record "Level buffers and band trim" (flow at c0a8d2b), whose
figures differ only in hold (+23.0, +13.1, +0.012 ps) and TT setup
(+163.3 ps). Release 1.0's figures come
from one `make signoff` on a clean checkout of the flow at deb9774 (record
"Single-route flow"); the earlier layouts' are in the record "Slew margin
and scan_en leaves" and the record "Earlier layouts".

Setup and hold include paths into and out of the macros, whose only
Liberty view is typical, so their slacks on those paths are estimates.
Release 1.1 timed the macros' setup and hold checks without the 10% derate
of the plan's clock plan, which adds 5 ps to their 50 ps setup and hold
times. Its layout was not timed again with the derate.

| target | specification | release 1.1 (flow at bd41366) | release 1.0 (flow at deb9774) | run |
|---|---|---|---|---|
| lane throughput, peak workload | at least 0.99 | 1.0031 | 1.0031 | sign-off `bench` |
| mixed stream throughput | at least 0.99 | 0.5458 (miss); best trial 0.9451 | 0.5458 (miss) | sign-off `bench`, record "Mixed-stream throughput" |
| setup at SS 0.63 V 100 C | 1.122 ns | +13.7 ps (TT +162.7, FF +233.2 ps) | +11.8 ps | sign-off `slack` |
| hold at SS, TT, FF, both modes | no negative slack | +23.0, +15.6, +11.0 ps | +25.8, +14.6, +1.6 ps | same |
| insertion delay at SS | at most 350 ps | 344.0 ps latest, 307.6 ps mean | 369.4 ps (miss) | `make check-clock` on `final.spef` |
| skew at SS, macros included | at most 80 ps | 78.3 ps (61.5 ps over the registers alone) | 74.5 ps | same |
| insertion delay, skew at TT and FF | at most 350 and 80 ps | 278.9 / 70.1 ps, 244.9 / 66.8 ps | 293.6 / 62.4, 251.5 / 57.0 ps | same |
| clock-pin slew at TT, port skew | at most 60 ps, 56.1 ps | 55.7 ps, 24.9 ps | 55.1 ps, 35.4 ps | sign-off `clocks` |
| router violations | none | 0 after 9 passes (2 h 16 min, 13 threads, 47.7 GB) | 0 after 7 passes | route log |
| routing, LVS | pass | pass, pass | pass, pass | sign-off `routing`, `lvs` |
| slew | 320 ps | 0 pins over; worst 287.5 ps at SS, 283.0 at TT, 296.5 at FF | 7 pins over at SS (miss) | sign-off `electrical` |
| capacitance | Liberty's limits | 0 pins over | 0 pins over | same |
| DRC | no class beyond a stock block's | 46 markers of M4.S.2 inside the kit's SRAM abstracts (`tool:`); own M4 to the macros' supply pins pass | the same | sign-off `drc`, `make check-macro-pins` |
| static IR drop at the workload (3% at 1.25 times) | at most 2.4% per rail | VDD 1.681% (11.8 mV), VSS 1.567% (11.0 mV) at 91.57 mW; 2.10% and 1.96% at 1.25 times, scaled linearly (not measured) | 1.682%, 1.568% at 91.68 mW | sign-off `ir`, `power` |
| SLVT share | at most 32% of cells | 20.45% of 144,787 logic cells | 20.54% | `make check-slvt` |
| starting utilization, outline | 54%, 55,694 um2 at most | 53.9%, 55,693 um2 | the same | `make check-floorplan`, sign-off `goals` |
| cells | 156,000 at most | 112,539 (buffers and ties aside); 120,572 synthesized | the same | sign-off `size` |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (miss), 18 of 20; four survivors proved equivalent, one of them with one fact read from the RTL | the same | sign-off `mutants`, `make proofs` |
| equivalence, gate-level runs, crossings, coverage, power, grid | pass | pass | pass | sign-off `equiv`, `gatesim`, `crossings`, `coverage`, `power`, `grid` |
| RTL against the netlist | pass | the same 44 cycle-0 differences (`tool:`) | the same | sign-off `rtl` |
| scan shift, four-state run | every chain; no unknown control output | 12 of 12; pass | 12 of 12; pass | `make scan-sim`, `make xprop-sim` |
| hand-off views | built and read back; models within 5 ps of the block | pass; `scan_*` latest within 0.4 ps | `scan_*` 12.9 / 14.7 / 15.8 ps early (miss) | `make views` |

The sign-off run inside `make signoff` said **SIGNOFF OPEN, 24 passed**:
`size`, `bench`, `structure`, `design`, `coverage`, `crossings`, `equiv`,
`placement`, `gatesim`, `parasitics`, `electrical`, `slack`, `corners`,
`grid`, `lvs`, `power`, `macros`, `exceptions`, `clocks`, `constrained`
(19 of 19), `sdc`, `ir`, `routing` and `record`; open are `mutants`, `rtl`,
`drc` and `goals`. `lock` had nothing to compare in the clone, which has no
locked limits beside it; in this checkout `signoff run --only lock` passes.
`make signoff` exited 0 after 4 h 22 min: every own check passed,
`check-clock` included, and each rejected its bad input. `record` passed
against the figures of the `--record` run on commit e50f48a; a
`signoff run signoff/rdoq.toml --record` on the same layout afterwards
(SIGNOFF OPEN, the same four open) wrote this layout's figures to
`runs/signoff.csv`.

The runs table and the records of the runs are in `runs/`.

## What is here

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `rdoq`, one module per file; `rtl/model/` holds the project's overwrite models of the three macros |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the bit-exact Python reference model, the case generator and the occupancy model |
| `tests/` | the model's tests and the generated bench cases (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and, inside, by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/config.mk` |
| `scripts/` | bump map writer and picture, cell counter, floorplan and scan target check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | interface note, design plan, integration notes, flow notes, model notes, verification notes, design review |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3.11 with pytest
and KLayout's Python module, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from
`signoff run signoff/rdoq.toml` counts as signed off.

## Test command

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
synthesis and the flow through detailed placement, the floorplan and scan
target check (and its run on a wrong settings file, which must fail), and
`signoff run --early` on the placed database. The sign-off function checks
and the flow run side by side. `.ci/run` calls it.

    make signoff

It builds everything from a clean checkout to the GDS, runs `signoff run
signoff/rdoq.toml` in full, and then the project's own checks: the floorplan
and scan targets, insertion delay and skew at each corner, the SLVT share,
the block's M4 spacing to the macros' supply pins, a scan shift through
every chain, a four-state run from reset, the hand-off views (`make views`),
the slot registers' clocking in every bench run and the select of mutant 2
in Verilator, each also on an input
that it must reject
(flow notes, section "Checks"). The sign-off run (11 cores) and the own
checks (four at a time) run side by side, and the target fails when either
fails. Before detailed routing it adds a swap file under `/var/cache/rdoq`
where memory and swap together are below 96 GB, which needs root
(`scripts/swap.sh`). On this machine (15 cores, 47 GB) the release 1.1 run took 4 h 22 min from
a fresh clone, 2 h 16 min of it in the detailed route and 43 min in the
sign-off run and the own checks.
`make proofs` runs the mutant survivors' equivalence proofs (about 30 minutes), outside CI.

## Open items

- DRC (`tool:` row): the 46 markers of M4.S.2 lie between two shapes of
  the kit's SRAM abstract, a signal pin at the macro's edge and the same
  macro's M4 supply pin 24 nm from it, once a wire lands on the pin.
  `make check-macro-pins` holds the block's own M4 to 40 nm from every
  macro supply pin and stands in.
- Sign-off `rtl`: with its default draw the random runs compare fewer
  registers and report 44 cycle-0 differences on trellis `end_cost`
  registers; with `--seed 1` to `4` the second layout passed, and removing
  the gate clones changed nothing. It stands as a `tool:` row; `equiv` (the
  final netlist against the synthesis netlist, which passed `rtl` on the
  first layout) stands in. Tried again at sign-off 1.6d on release 1.0,
  on the three layouts after it, on release 1.1 and on the run of record
  "Scan hold margin of 17 ps, routed": the same 44.
- Mixed streams reach 0.5458 of full rate; three designs were tried and the
  best reached 0.9451, limited by one traceback engine a slot (record
  "Mixed-stream throughput"). The RTL is unchanged.
- The mutant check stays one under its bar. Mutants 5, 10, 12 and 22 are
  proved equivalent (`make proofs`, mutant 12 with one fact read from the
  RTL), and mutant 2 reads out of range where Verilator returns the same
  word. Mutant 12 loads one slot word on the falling edge, which no port
  shows. `make bench-clocking-fails` catches it with a check bound inside the
  rate unit, which the sign-off bench may not carry (verification notes,
  sections "Mutant survivors" and "Clocking of the slot registers").
- Hold at FF passes by 11.0 ps, where the Vt swap aims for 12 ps: the
  margin is for the block's hold inside a top, whose flat timing has not
  been run. The repair before the route keeps 15 ps on the global route's
  estimate, which the route does not keep, and the swap makes up the rest
  only where setup allows (record "Release 1.1").
- The clock skew at SS over all sinks is 78.3 ps against 80 ps: the
  earliest sink is a macro clock pin 41.9 ps ahead of the mean, where the
  macro clock step aims for 20 ps (records "Level buffers and band trim"
  and "Release 1.1").
  Over the registers alone the skew is 61.5 ps. The check applies the
  constraints' 5% late derate to the arrivals.
- The release 1.1 run began on commit f1caa80 and took in commit bd41366
  (the Vt swap's hold margin and the flow notes) during the clock tree
  stage, before any stage that reads those files, so every stage ran once
  on the files of bd41366. The one run that started on the commit that it
  builds, `make signoff` on 5dbefba with the scan hold margin at 17 ps,
  said SIGNOFF OPEN with the same four open and every own check passing,
  but held only 7.2 ps at FF on the same scan path, so the margin went
  back to 15 ps and release 1.1 stands (record "Scan hold margin of 17 ps,
  routed"). The flow now does what bd41366's did (the scan hold margin is
  a setting of its own, at the same 15 ps); the other commits since add
  documents, records and the `mutant2-select` checks.
- The design has two lanes and eight macros instead of three and twelve
  (record "First synthesis and the number of lanes").
