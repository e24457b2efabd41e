# Cefalonia-RDOQ

Cefalonia-RDOQ is the rate-distortion-optimized quantization trellis of one
4K60 channel of a broadcast HEVC/AVC encoder, in ASAP7 at 891 MHz. For each
coefficient from the quantizer it keeps up to three candidate levels and
chooses among them by an eight-state trellis over the entropy coder's bin
costs, then sends the levels and each unit's rate-distortion cost to the
entropy coder in arrival order. The block is one flat level, `rdoq`, with two
lanes (each running two interleaved units) and eight SRAM macros.

![routed layout](doc/figures/routed.png)

The design is **not signed off**: `signoff run` says SIGNOFF OPEN, with
the mutant bar, the mixed-stream rate and the `tool:` row of DRC markers
inside the kit's SRAM abstracts open and on the pending list. The layout
shown is release 1.2, of the RTL and constraints of commit b99a126 and the
flow at commit 071fd6b (records "Clock gate groups and tree buffer
distance" and "Capture clock step"). Its `make signoff` exited 0: the
sign-off run passed 25 checks with those three open, and every own check
passed, the clock's insertion delay and skew at each corner among them.

Against release 1.1 (commit 433d2e0, flow at bd41366, record "Release
1.1"), release 1.2 mends the port handshakes in the first cycle of a
reset and the first `STATUS` read in a core reset, arms the
`skid_overflow` assertion only after a reset, and derates the macros'
setup and hold checks by 10% as the plan's clock plan budgets (section
"RTL freeze"). Its clock tree stage groups clock gates by four within
30 um and buffers the trunk at least every 50 um, and trims the delay
buffers back to the best round. The flow routes in detail once, after a
repair stage on the global route's estimate; a Vt swap on the extracted
wires then closes setup, by a slower flavour on capture clock buffers
where the data path has no cell left to swap, and aims for 12 ps of hold
margin where setup allows.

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

Every figure in the "release 1.2" column comes from one `make signoff`
(record "Capture clock step", section "Results"). It ran on a clone of
commit be94b4a that took in c56691e and 9c69356 before the stages that
read them, and reached the sign-off run, which failed on setup at SS; the
clone then took in 071fd6b, and `make signoff` ran again from the Vt swap
stage, the first stage whose files had changed. So every stage ran once
on the files of 071fd6b, and `signoff run signoff/rdoq.toml -j 11` and the
project's own checks judged the result. One `make signoff` on a fresh
clone of d64740b, every stage once from an empty `build/`, rebuilt the
same layout: the same figures, SIGNOFF OPEN with 25 passed, and `record`
passing against `runs/signoff.csv` (record "Release 1.2 rebuilt on a
fresh clone"). The "release 1.1" column comes
from one `make signoff` on a fresh clone of the flow at commit bd41366, on
the RTL and constraints before b99a126 (record "Release 1.1", section
"Results"); the earlier layouts' figures are in the records "Port
handshake RTL, routed", "Single-route flow", "Slew margin and scan_en
leaves" and "Earlier layouts".

Setup and hold include paths into and out of the macros, whose only
Liberty view is typical, so their slacks on those paths are estimates.
Release 1.2 is timed with the 10% derate on the macros' setup and hold
checks, which adds 5 ps to their 50 ps setup and hold times; release 1.1
was timed without it. On release 1.2 `make macro-paths` gives the worst
macro paths as +23.1 ps of setup into a macro at SS and +63.0, +31.9 and
+11.8 ps of hold into a macro at SS, TT and FF, all estimates (record
"Capture clock step", section "Macro paths").

| target | specification | release 1.2 (RTL of b99a126, flow at 071fd6b) | release 1.1 (flow at bd41366) | run |
|---|---|---|---|---|
| lane throughput, peak workload | at least 0.99 | 1.0031 | 1.0031 | sign-off `bench` |
| mixed stream throughput | at least 0.99 | 0.5458 (miss); best trial 0.9451 | 0.5458 (miss) | sign-off `bench`, record "Mixed-stream throughput" |
| setup at SS 0.63 V 100 C | 1.122 ns | +2.1 ps (TT +128.2, FF +184.4 ps) | +13.7 ps (TT +162.7, FF +233.2 ps) | sign-off `slack` |
| hold at SS, TT, FF, both modes | no negative slack | +26.2, +16.8, +7.4 ps | +23.0, +15.6, +11.0 ps | same |
| insertion delay at SS | at most 350 ps | 332.8 ps latest, 299.7 ps mean | 344.0 ps latest, 307.6 ps mean | `make check-clock` on `final.spef` |
| skew at SS, macros included | at most 80 ps | 70.1 ps (59.3 ps over the registers alone) | 78.3 ps (61.5 ps over the registers alone) | same |
| insertion delay, skew at TT and FF | at most 350 and 80 ps | 264.4 / 59.3 ps, 232.3 / 58.6 ps | 278.9 / 70.1 ps, 244.9 / 66.8 ps | same |
| clock-pin slew at TT, port skew | at most 60 ps, 56.1 ps | 45.5 ps, 17.3 ps (clk at SS) | 55.7 ps, 24.9 ps | sign-off `clocks` |
| router violations | none | 0 after 7 passes (2 h 42 min, 13 threads, 47.8 GB) | 0 after 9 passes (2 h 16 min, 13 threads, 47.7 GB) | route log |
| routing, LVS | pass | pass, pass | pass, pass | sign-off `routing`, `lvs` |
| slew | 320 ps | 0 pins over; worst 280.7 ps at SS, 264.3 at TT, 281.2 at FF | 0 pins over; worst 287.5 ps at SS, 283.0 at TT, 296.5 at FF | sign-off `electrical` |
| capacitance | Liberty's limits | 0 pins over | 0 pins over | same |
| DRC | no class beyond a stock block's | 46 markers of M4.S.2 inside the kit's SRAM abstracts (`tool:`); own M4 to the macros' supply pins pass | the same | sign-off `drc`, `make check-macro-pins` |
| static IR drop at the workload (3% at 1.25 times) | at most 2.4% per rail | VDD 1.679% (11.8 mV), VSS 1.565% (11.0 mV) at 91.35 mW; 2.10% and 1.96% at 1.25 times, scaled linearly (not measured) | VDD 1.681%, VSS 1.567% at 91.57 mW | sign-off `ir`, `power` |
| SLVT share | at most 32% of cells | 19.72% of 144,933 logic cells | 20.45% of 144,787 | `make check-slvt` |
| starting utilization, outline | 54%, 55,694 um2 at most | 53.9%, 55,693 um2 | the same | `make check-floorplan`, sign-off `goals` |
| cells | 156,000 at most | 112,399 (buffers and ties aside); 120,467 synthesized | 112,539; 120,572 synthesized | sign-off `size` |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (miss), 18 of 20; four survivors proved equivalent, one of them with one fact read from the RTL | the same | sign-off `mutants`, `make proofs` |
| equivalence, gate-level runs, crossings, coverage, power, grid | pass | pass | pass | sign-off `equiv`, `gatesim`, `crossings`, `coverage`, `power`, `grid` |
| RTL against the netlist | pass | pass: 0 differences in 64 random runs, 24,938 of 24,950 registers proved | the same 44 cycle-0 differences (`tool:`) | sign-off `rtl` |
| scan shift, four-state run | every chain; no unknown control output | 12 of 12; pass | 12 of 12; pass | `make scan-sim`, `make xprop-sim` |
| hand-off views | built and read back; models within 5 ps of the block | pass; every judged port group within 2.0 ps of the flat block (`bins_*` latest at SS) | pass | `make views` |

The sign-off run inside `make signoff` on release 1.2 said **SIGNOFF
OPEN, 25 passed**: `size`, `bench`, `structure`, `design`, `coverage`,
`crossings`, `equiv`, `placement`, `gatesim`, `rtl`, `parasitics`,
`electrical`, `slack`, `corners`, `grid`, `lvs`, `power`, `macros`,
`exceptions`, `clocks`, `constrained` (19 of 19), `sdc`, `ir`, `routing`
and `record`; open are `mutants`, `drc` and `goals`, all on the pending
list. `lock` had nothing to compare in the clone, which has no locked
limits beside it; in this checkout `signoff run --only lock` passes.
Every own check passed and rejected its bad input, and `make signoff`
exited 0. `record` passed against the figures in `runs/signoff.csv`,
then those of release 1.1. A `signoff run --record` on the same layout
(SIGNOFF OPEN, 24 passed, the same three open) then wrote release 1.2's
figures into `runs/signoff.csv`.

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
target check (and its run on a wrong settings file, which must fail),
`signoff run --early` on the placed database, and the bench's `wrap` run on
a copy of the RTL with the final-level write completion inverted, which
must fail (verification notes, section "Final-level writes"). The sign-off
function checks, the flow and that run go side by side. `.ci/run` calls it.

    make signoff

It builds everything from a clean checkout to the GDS, runs `signoff run
signoff/rdoq.toml` in full, and then the project's own checks: the floorplan
and scan targets, insertion delay and skew at each corner, the SLVT share,
the block's M4 spacing to the macros' supply pins, a scan shift through
every chain, a four-state run from reset, the hand-off views (`make views`),
the slot registers' clocking in every bench run, the select of mutant 2
in Verilator and the `wrap` run on the inverted final-level write
completion, each also on an input
that it must reject
(flow notes, section "Checks"). The sign-off run (11 cores) and the own
checks (four at a time) run side by side, and the target fails when either
fails. Before detailed routing it adds a swap file under `/var/cache/rdoq`
where memory and swap together are below 96 GB, which needs root
(`scripts/swap.sh`). On this machine (15 cores, 47 GB) the rebuild of
release 1.2 on a fresh clone took 5 h 3 min: 33 min in the clock tree
stage, 2 h 18 min in the detailed route, 29 min from extraction to the
GDS and 48 min in the sign-off run and the own checks (record "Release
1.2 rebuilt on a fresh clone").
`make proofs` runs the mutant survivors' equivalence proofs (about 30 minutes), outside CI.

## Open items

- DRC (`tool:` row): the 46 markers of M4.S.2 lie between two shapes of
  the kit's SRAM abstract, a signal pin at the macro's edge and the same
  macro's M4 supply pin 24 nm from it, once a wire lands on the pin.
  `make check-macro-pins` holds the block's own M4 to 40 nm from every
  macro supply pin and stands in.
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
- The sign-off bench runs `wrap` at bench seed 25, the seed at which it
  catches an inverted final-level write completion in the lane. Release
  1.2's sign-off ran `wrap` at its default seed. At seed 25 the run has
  passed on the RTL (`signoff run --only design,bench,coverage,mutants`,
  with the same coverage and mutant results as before), but not at gate
  level, which needs a flow run's netlists. The fault is caught at that
  one seed only (verification notes, section "Final-level writes").
- Setup at SS passes by 2.1 ps, at the enable of a clone of lane 1's head
  clock gate. Its path from `head_index[0]` runs through eleven load
  buffers, all SLVT, and the gate's clock comes from the gate tree about
  100 ps ahead of the launching register. The Vt swap met it by slower
  flavours on three capture clock buffers, one of them a first-level
  buffer of the gate tree (record "Capture clock step"). The RTL and the
  buffering of `head_index` were not changed.
- Hold at FF passes by 7.4 ps (11.0 ps on release 1.1), where the Vt swap
  aims for 12 ps: the margin is for the block's hold inside a top, whose
  flat timing has not been run. The worst path is a scan hop from a
  flip-flop straight to the next one's SI pin, already RVT, with no cell
  for the swap to step. Into the macros, `make macro-paths` gives +11.8 ps
  of hold at FF, an estimate on their typical view.
- The flow's stages read the constraints before the wires, so the
  register at the mean clock arrival, to which the port budgets refer, is
  chosen on arrivals without parasitics. The final stage's own report read
  -2.23 ps of setup from `lvl_ready`, launched from a reference register
  at 312.4 ps where `make check-clock` gives a mean of 299.7 ps at SS;
  sign-off, which reads the wires first, passed every port path (record
  "Capture clock step", section "Results"). The Vt swap's own figures
  matched sign-off's on this layout (+2.06 ps of setup, +7.37 ps of hold).
  The stages' reading order was not changed.
- The design has two lanes and eight macros instead of three and twelve
  (record "First synthesis and the number of lanes").
