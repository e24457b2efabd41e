# Cefalonia-RDOQ

Cefalonia-RDOQ is the rate-distortion-optimized quantization trellis of one
4K60 channel of a broadcast HEVC/AVC encoder, in ASAP7 at 891 MHz. For each
coefficient from the quantizer it keeps up to three candidate levels and
chooses among them by an eight-state trellis over the entropy coder's bin
costs, then sends the levels and each unit's rate-distortion cost to the
entropy coder in arrival order. The block is one flat level, `rdoq`, with two
lanes (each running two interleaved units) and eight SRAM macros.

![routed layout](doc/figures/routed.png)

The design is **not signed off**. This revision carries the second layout
of the frozen RTL (logic strips in the macro band, M5 straps at the pitch
that the drop budget allows, SLVT clock gates cloned to one leaf cluster
each, hold repair with the kit's hold buffers, one detailed-route pass) with
the grid's M9 straps redrawn at the kit's 2 um maximum width. An ECO stage
on the routed database repairs setup, hold, the scan-enable slew and the
clock-pin slew, but its detailed route did not finish a pass in this
session, so its repair is not in the layout (record "ECO on the second
layout"). Every miss stands in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4359f05. The die outline that the 54% starting
utilization gave is **298.512 x 186.570 um, 55,693 um2** (`make floorplan`,
`outline.txt`), and the locked limits hold it as a goal. From here an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

The first layout's figures are from the whole sign-off run on the flow at
commit 5b8ad9b. The second layout's are from the whole sign-off run of this
revision (`signoff run signoff/rdoq.toml --record -j 12` on `final.odb` and
`final.gds` of the flow at commit 3d86eb3 (`FINAL_INPUT = detail_route`),
record "ECO on the second layout": SIGNOFF OPEN, 19 passed, every failure on
the pending list) and from the project's own checks on the same layout, each
named in its row. The layout has one detailed-route pass, no ECO, and the
2 um M9 mesh.

| target | specification | first layout | second layout | run (second layout) |
|---|---|---|---|---|
| lane throughput, peak workload | at least 0.99 | 1.0031 | 1.0031 | sign-off `bench` |
| mixed stream throughput | at least 0.99 | 0.5458 (miss) | 0.5458 (miss), best trial 0.9451 | sign-off `bench`, record "Mixed-stream throughput" |
| setup at SS 0.63 V 100 C | 1.122 ns | -48.3 ps, 76 endpoints (miss) | -39.8 ps, 16 endpoints (miss) | sign-off `slack` |
| hold at SS, TT, FF | no negative slack | -17.8, -28.3, -31.8 ps (miss) | pass, -8.4, -19.0 ps, 3 and 32 endpoints (miss) | same |
| insertion delay at SS | at most 350 ps | 380.6 ps (miss) | 370.9 ps latest, 333.6 ps mean (miss) | `make check-clock` on `final.spef` |
| skew at SS, macros included | at most 80 ps | 86.0 ps (miss) | 78.1 ps | same |
| insertion delay, skew at TT and FF | at most 350 and 80 ps | 298.1 / 66.8, 255.4 / 59.2 ps | 295.0 / 68.3, 252.9 / 62.7 ps | same |
| router violations after the first pass | none at the end | 54,950 | 34,333 (18,527 counted by sign-off) | record "Second floorplan", sign-off `routing` |
| slew | 320 ps | 598 pins over (miss) | 350 pins over at SS, worst 468 ps on clock-gate SE pins (miss) | sign-off `electrical` |
| DRC | no class beyond a stock block's | M4, M5 markers (miss) | 332 markers in 17 rules, M2 to M7 router markers and one V6 (miss); M9 width mended | sign-off `drc` |
| placed density, logic area | about the 54% average | 61 to 68% | 47 to 55% | `scripts/region_density.tcl` |
| static IR drop at the workload (3% at 1.25 times) | at most 2.4% per rail | 0.90% VDD, 1.02% VSS | 1.68% VDD, 1.57% VSS (2.10%, 1.96% scaled to 1.25 times); floorplan estimate 1.75%, 1.67% | sign-off `ir`, `make ir-floorplan` |
| SLVT share | at most 32% of cells | 19.33% | 20.71% of 141,875 logic cells | `make check-slvt` |
| starting utilization, outline | 54%, 55,694 um2 at most | 53.9%, 55,693 um2 | same | `make check-floorplan` |
| cells | 156,000 at most | 121,466 synthesized | same netlist | sign-off `size` |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (miss), 17 of 20 | 25 of 30 (miss), 18 of 20 with the mixed run's rate floor (ee8c64e); three survivors proved equivalent | sign-off `mutants`, `make proofs`, `make bench-fails` |
| equivalence, gate-level runs, crossings, coverage, power, grid | pass | pass | pass | sign-off `equiv`, `gatesim`, `crossings`, `coverage`, `power`, `grid` |
| RTL against the netlist | pass | pass | 44 random-run differences on trellis registers (miss) | sign-off `rtl` |
| scan shift, four-state run | every chain; no unknown control output | 12 of 12; pass | 12 of 12; pass | `make scan-sim`, `make xprop-sim` |

The run also passed `lock`, `design`, `bench`, `coverage`, `gatesim`,
`size`, `equiv`, `structure`, `crossings`, `placement`, `macros`, `grid`,
`power`, `ir`, `corners`, `parasitics`, `sdc`, `constrained` (19 of 19) and
`exceptions`. `routing` and `lvs` show 0 opens and 2,319 router shorts,
1,782 LVS shorts. `runs/signoff_second.rst` has the worst paths of the same
placement and route, and `runs/eco_second.rst` this revision's run.
The insertion delay at SS (`make check-clock`) is 370.9 ps, skew 78.1 ps.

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
`signoff run --early` on the placed database. `.ci/run` calls it.

    make signoff

It builds everything from a clean checkout to the GDS, runs `signoff run
signoff/rdoq.toml` in full, and then the project's own checks: the floorplan
and scan targets, insertion delay and skew at each corner, the SLVT share,
a scan shift through every chain, a four-state run from reset and the
hand-off views (`make views`), each also on an input that it must reject
(flow notes, section "Checks"). Before detailed routing it adds a swap file
under `/var/cache/rdoq` where memory and swap together are below 96 GB,
which needs root (`scripts/swap.sh`). `make proofs` runs the mutant
survivors' equivalence proofs, outside CI.

## Open items

- Detailed routing: the layout has the route stage's single pass, with
  34,333 router violations (most of them end-of-line keep-outs on M2 at the
  cells' pin access). A pass takes 40 to 60 minutes here and 47 GB. On a
  routed database the router's first three passes only route nets without
  wires, and its repair of violations starts with the fourth, so the ECO's
  route cannot repair the first pass's violations in one session. The next
  run should route to the end in the route stage.
- The ECO's detailed route stops with `DRT-1231` on flip-flop D and SI pins
  of nets that it did not touch; ten such pins were found, each only where a
  try's pass reached it, and none of the tries finished. Its repair (setup
  -39.7 to +6.3 ps and hold to +10.0 ps on the extracted wires, 117 slew
  nets, two clock buffers) is therefore not in the layout, and setup, hold at
  TT and FF, slew and clock-pin slew still miss.
- Insertion delay at SS is 370.9 ps against 350 ps. Five tree variants were
  tried (record "Clock tree structure"); an own H-tree over the gates was not.
- Slew: 350 pins over 320 ps at SS on the clock-gate clones' SE pins, and 14
  clock pins over 60 ps at TT.
- Sign-off `rtl` reports random-run differences on trellis registers, on a
  synthesis netlist identical to the first layout's, where it passed; the
  cause is not found.
- Mixed streams reach 0.5458 of full rate; three designs were tried and the
  best reached 0.9451, limited by one traceback engine a slot (record
  "Mixed-stream throughput"). The RTL is unchanged.
- The mutant check stays one under its bar. Three survivors are proved
  equivalent, one only outside reset, and one reads out of range and cannot
  be caught or proved (verification notes, section "Mutant survivors").
- The views, built from this revision's layout (`make views`), read back,
  but the FF timing model reads the `scan_*` outputs 5.8 ps early against
  the flat block, over the 5 ps tolerance (TT 4.7 ps, SS 3.6 ps).
- Release 1.0 is not made, since the block is not signed off and the
  clean-checkout `make signoff` has not been run.
- The design has two lanes and eight macros instead of three and twelve
  (record "First synthesis and the number of lanes").
