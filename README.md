# Cefalonia-RDOQ

Cefalonia-RDOQ is the rate-distortion-optimized quantization trellis of one
4K60 channel of a broadcast HEVC/AVC encoder, in ASAP7 at 891 MHz. For each
coefficient from the quantizer it keeps up to three candidate levels and
chooses among them by an eight-state trellis over the entropy coder's bin
costs, then sends the levels and each unit's rate-distortion cost to the
entropy coder in arrival order. The block is one flat level, `rdoq`, with two
lanes (each running two interleaved units) and eight SRAM macros.

![routed layout](doc/figures/routed.png)

The design is **not signed off**. This revision carries the RTL freeze, a
routed full-size layout with its GDS (the detailed router stopped after two
passes, with violations left), and the first whole sign-off run on it, whose
misses stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at this revision. The die outline that the 54% starting
utilization gave is **298.512 x 186.570 um, 55,693 um2** (`make floorplan`,
`outline.txt`). From here an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures are from the flow at commit 5b8ad9b on the RTL of 4359f05, each from
the run that the row names. Sign-off figures are from `signoff run
signoff/rdoq.toml --record` on `final.odb` and `final.gds` (the routed layout
above). The runs table and the records of the runs are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, peak workload | at least 0.99 | 1.0031 | sign-off `bench` |
| mixed stream throughput | at least 0.99 | 0.5458 (miss) | same |
| setup, core clock at SS 0.63 V 100 C | 1.122 ns | -48.3 ps, 76 endpoints (miss) | sign-off `slack` |
| hold at SS, TT, FF | no negative slack | -17.8, -28.3, -31.8 ps, mostly scan inputs (miss) | same |
| insertion delay at SS | at most 350 ps | 380.6 ps latest, 352.0 ps mean (miss) | `make check-clock`, `final.spef` |
| skew at SS | at most 80 ps | 86.0 ps with the macros, 64.5 ps registers alone (miss) | same |
| insertion delay, skew at TT and FF | at most 350 and 80 ps | 298.1 / 66.8 ps, 255.4 / 59.2 ps | same |
| macro clocks | about 35 ps ahead (plan) | 26 to 46 ps ahead at the clock tree | `make cts`, `cts_macro_clocks.txt` |
| SLVT share | at most 32% of cells | 19.33% of 143,128 logic cells | `make check-slvt` |
| starting utilization | 54% | 54% | `make check-floorplan` |
| static IR drop | at most 2.4% per rail at the workload's power | floorplan estimate 1.10% VDD, 1.19% VSS | `make ir-floorplan` |
| cells | planned 52,000 (1.5 times the lock's 104,000 at most) | 121,466 synthesized | `make synth`, sign-off `size` |
| global route overflow | none | 0 | `make global-route` |
| DRC, LVS | clean | M4/M5 spacing markers; 363 shorts (miss) | sign-off `drc`, `lvs` |
| slew | 320 ps | 598 pins over at SS, worst 475 ps (miss) | sign-off `electrical` |
| equivalence, RTL, gate-level runs, crossings, power | pass | pass | sign-off `equiv`, `rtl`, `gatesim`, `crossings`, `power` |
| mutants | 26 of 30, 14 of 20 | 25 of 30 (miss), 17 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| four-state reset run | no control output unknown | pass | `make xprop-sim` on `final.v` |
| scan shift | every chain | 12 of 12 | `make scan-sim` on `final.v` |

That run also passed `ir`, `macros`, `sdc`, `constrained` and `exceptions`,
and failed `clocks` on the clock-pin slew of 4 pins at TT (85 ps against
60 ps). `routing` failed on the router's markers. `runs/signoff.rst` lists every
check and the run's verdict.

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
a scan shift through every chain and a four-state run from reset, each also
on an input that it must reject (flow notes, section "Checks").

## Open items

- Detailed routing stops after two passes (`DETAIL_ROUTE_PASSES`), because a
  pass takes 20 to 48 minutes and up to 47 GB here; about 30,000 router
  violations remain, which give the DRC markers and LVS shorts.
- Setup misses by 48 ps and hold by up to 32 ps at FF; the hold ECO stage
  (`flow/eco_hold.tcl`) is written and not run.
- Slew: the `scan_en` inputs of the clock-gate clones were added after the
  `scan_en` tree was built.
- Insertion delay (381 ps) and skew with the early macro clocks (86 ps) at
  SS (record "Clock tree structure").
- The mutant check misses its bar by one mutant (verification notes,
  section "Mutant survivors").
- Mixed streams run at about half the peak rate (review item DR-12, record
  "Mixed-stream throughput"). Full rate needs RAM for the side entries that
  the eight macros do not have.
- The design has two lanes and eight macros instead of three and twelve
  (record "First synthesis and the number of lanes").
