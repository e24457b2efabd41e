OUT ?= build/rdoq
export OUT

include flow/config.mk

OPENROAD = openroad -no_init -exit -threads $(THREADS)

# A stage's whole output goes to its log, and its end is shown when it fails.
stage_as = $(OPENROAD) flow/$(1).tcl > $(OUT)/$(2).log 2>&1 || { tail -25 $(OUT)/$(2).log; false; }
stage = $(call stage_as,$(1),$(1))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
export BUMP_MAP = $(OUT)/bumps.csv

.PHONY: all synth floorplan bumps bump-picture pdn ir-floorplan place scan detail-place cts scan-hold global-route route-repair detail-route route-vt eco eco2 eco3 eco-vt eco2-vt eco3-vt final
.PHONY: congestion image image-routed worst-paths macro-paths regrid
.PHONY: signoff check-floorplan check-floorplan-fails early function ci clean

all: detail-place

# SYNTHESIS
synth: $(OUT)/synth.v

$(OUT)/synth.v: flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(OUT)
	yosys -c flow/synth.tcl -l $(OUT)/synth.log > /dev/null
	python3 scripts/cell_count.py $(OUT)/synth_stat.json --out $(OUT)/cells.txt

# FLOORPLAN AND POWER GRID
floorplan: $(OUT)/floorplan.odb
bumps: $(BUMP_MAP)
pdn: $(OUT)/pdn.odb
ir-floorplan: $(OUT)/ir_floorplan.txt

$(OUT)/floorplan.odb: $(OUT)/synth.v flow/floorplan.tcl flow/pins.tcl flow/load.tcl $(SDC_FUNC)
	$(call stage,floorplan)

$(BUMP_MAP): $(OUT)/floorplan.odb scripts/bump_map.py
	python3 scripts/bump_map.py --pitch $(BUMP_PITCH) --first $(BUMP_FIRST) $(OUT)/outline.txt $@

# The picture in the integration notes is drawn from the bump map alone.
bump-picture: $(BUMP_MAP) scripts/bump_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/bump_picture.py --pad $(BUMP_PAD) $(OUT)/outline.txt $(BUMP_MAP) $(BUMP_IMAGE)

$(OUT)/pdn.odb: $(OUT)/floorplan.odb $(BUMP_MAP) flow/pdn.tcl
	$(call stage,pdn)

$(OUT)/ir_floorplan.txt: $(OUT)/pdn.odb flow/ir_floorplan.tcl
	$(call stage,ir_floorplan)

# PLACEMENT AND SCAN
place: $(OUT)/place.odb
scan: $(OUT)/scan.odb
detail-place: $(OUT)/detail_place.odb
congestion: $(OUT)/congestion.rpt

$(OUT)/place.odb: $(OUT)/pdn.odb flow/place.tcl flow/pins.tcl
	$(call stage,place)

$(OUT)/scan.odb: $(OUT)/place.odb flow/scan.tcl
	$(call stage,scan)

$(OUT)/detail_place.odb: $(OUT)/scan.odb flow/detail_place.tcl
	$(call stage,detail_place)
	cat $(OUT)/place_timing.txt | head -8

# CLOCK TREE AND ROUTING
cts: $(OUT)/cts.odb
scan-hold: $(OUT)/scan_hold.odb
global-route: $(OUT)/global_route.odb
route-repair: $(OUT)/route_repair.odb
detail-route: $(OUT)/detail_route.odb
route-vt: $(OUT)/route_vt.odb
eco: $(OUT)/eco.odb
eco2: $(OUT)/eco2.odb
eco-vt: $(OUT)/eco_vt.odb
eco2-vt: $(OUT)/eco2_vt.odb
eco3: $(OUT)/eco3.odb
eco3-vt: $(OUT)/eco3_vt.odb
final: $(OUT)/final.odb

$(OUT)/cts.odb: $(OUT)/detail_place.odb flow/cts.tcl
	$(call stage,cts)
	head -8 $(OUT)/cts_timing.txt
	cat $(OUT)/cts_clock.txt

$(OUT)/scan_hold.odb: $(OUT)/cts.odb flow/scan_hold.tcl
	$(call stage,scan_hold)

$(OUT)/global_route.odb: $(OUT)/scan_hold.odb flow/global_route.tcl
	$(call stage,global_route)
	head -8 $(OUT)/global_route_timing.txt

# Three sessions (flow/route_repair.tcl says why).
$(OUT)/route_repair.odb: $(OUT)/global_route.odb flow/route_repair.tcl flow/repair.tcl
	ROUTE_REPAIR_STEP=edits $(call stage_as,route_repair,route_repair_edits)
	ROUTE_REPAIR_STEP=setup $(call stage_as,route_repair,route_repair_setup)
	ROUTE_REPAIR_STEP=hold $(call stage_as,route_repair,route_repair_hold)
	head -4 $(OUT)/route_repair_setup_timing.txt $(OUT)/route_repair_hold_timing.txt

# The detailed router needs more memory than some machines have, so swap is added first where it falls short.
$(OUT)/detail_route.odb: $(OUT)/$(ROUTE_INPUT).odb flow/detail_route.tcl scripts/swap.sh
	scripts/swap.sh $(DETAIL_ROUTE_MEMORY_GB) $(SWAP_FILE)
	$(MAKE) --no-print-directory THREADS=$(DETAIL_ROUTE_THREADS) detail-route-stage

.PHONY: detail-route-stage
detail-route-stage:
	$(call stage,detail_route)

# VT SWAP ON THE ROUTED DATABASE
# Same footprints and pins, so every wire stays; timed on the route's extracted wires.
$(OUT)/route_input.spef: $(OUT)/detail_route.odb flow/eco_extract.tcl
	$(call eco_env,detail_route,route) $(call stage_as,eco_extract,route_extract)

$(OUT)/route_vt.odb: $(OUT)/detail_route.odb $(OUT)/route_input.spef flow/eco_vt.tcl
	$(call eco_env,detail_route,route_vt) ECO_SPEF=route_input.spef $(call stage_as,eco_vt,route_vt)
	cat $(OUT)/route_vt_timing.txt

# ECO ROUNDS
# A round repairs a routed database on its extracted wires and routes the result again, and its files carry the
# round's name. Each round destroys every signal wire, keeps the guides and routes the repaired database afresh
# (ECO_ROUTE_REROUTE). The route starts from a copy of the repaired database, which a DRT-1231 stop rewrites (exit 3)
# for the next try. A Vt swap follows each round: same footprints and pins, so every wire stays, timed on the
# round's extracted wires (the next round's extraction). The rounds are off the flow's path, which routes once
# (FINAL_INPUT = route_vt); they made the layouts of the records "Full reroute of the ECO" and "Second ECO round,
# routed afresh", and the third round's repair (eco3_place.odb) was run but not routed (record "Single-route flow").
eco_env = ECO_FROM=$(1) ECO_NAME=$(2)
define eco_route
	scripts/swap.sh $(DETAIL_ROUTE_MEMORY_GB) $(SWAP_FILE)
	cp $(OUT)/$(1)_place.odb $(OUT)/$(1)_route_input.odb
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  THREADS=$(ECO_ROUTE_THREADS) ECO_NAME=$(1) ECO_ROUTE_REROUTE=$(2) openroad -no_init -exit -threads $(ECO_ROUTE_THREADS) flow/eco_route.tcl \
	    > $(OUT)/$(1)_route_$$try.log 2>&1; rc=$$?; \
	  [ $$rc -eq 3 ] || break; \
	done; \
	[ $$rc -eq 0 ] || { tail -25 $(OUT)/$(1)_route_$$try.log; false; }
endef

# First round: repairs the route stage's database.
$(OUT)/eco_input.spef: $(OUT)/detail_route.odb flow/eco_extract.tcl
	$(call eco_env,detail_route,eco) $(call stage_as,eco_extract,eco_extract)

$(OUT)/eco_place.odb: $(OUT)/detail_route.odb $(OUT)/eco_input.spef flow/eco.tcl flow/repair.tcl
	$(call eco_env,detail_route,eco) $(call stage_as,eco,eco)
	cat $(OUT)/eco_timing.txt

$(OUT)/eco.odb: $(OUT)/eco_place.odb flow/eco_route.tcl scripts/swap.sh
	$(call eco_route,eco,$(ECO_ROUTE_REROUTE))

$(OUT)/eco2_input.spef: $(OUT)/eco.odb flow/eco_extract.tcl
	$(call eco_env,eco,eco2) $(call stage_as,eco_extract,eco2_extract)

$(OUT)/eco_vt.odb: $(OUT)/eco.odb $(OUT)/eco2_input.spef flow/eco_vt.tcl
	$(call eco_env,eco,eco_vt) ECO_SPEF=eco2_input.spef $(call stage_as,eco_vt,eco_vt)
	cat $(OUT)/eco_vt_timing.txt

# Second round: repairs the first round's Vt-swapped database (the same wires as the first round's).
$(OUT)/eco2_place.odb: $(OUT)/eco_vt.odb $(OUT)/eco2_input.spef flow/eco.tcl flow/repair.tcl
	$(call eco_env,eco_vt,eco2) $(call stage_as,eco,eco2)
	cat $(OUT)/eco2_timing.txt

$(OUT)/eco2.odb: $(OUT)/eco2_place.odb flow/eco_route.tcl scripts/swap.sh
	$(call eco_route,eco2,$(ECO_ROUTE_REROUTE))

$(OUT)/eco3_input.spef: $(OUT)/eco2.odb flow/eco_extract.tcl
	$(call eco_env,eco2,eco3) $(call stage_as,eco_extract,eco3_extract)

$(OUT)/eco2_vt.odb: $(OUT)/eco2.odb $(OUT)/eco3_input.spef flow/eco_vt.tcl
	$(call eco_env,eco2,eco2_vt) ECO_SPEF=eco3_input.spef $(call stage_as,eco_vt,eco2_vt)
	cat $(OUT)/eco2_vt_timing.txt

# Third round: repairs the second round's Vt-swapped database (the same wires as the second round's).
$(OUT)/eco3_place.odb: $(OUT)/eco2_vt.odb $(OUT)/eco3_input.spef flow/eco.tcl flow/repair.tcl
	$(call eco_env,eco2_vt,eco3) $(call stage_as,eco,eco3)
	cat $(OUT)/eco3_timing.txt

$(OUT)/eco3.odb: $(OUT)/eco3_place.odb flow/eco_route.tcl scripts/swap.sh
	$(call eco_route,eco3,$(ECO_ROUTE_REROUTE))

$(OUT)/eco4_input.spef: $(OUT)/eco3.odb flow/eco_extract.tcl
	$(call eco_env,eco3,eco4) $(call stage_as,eco_extract,eco4_extract)

$(OUT)/eco3_vt.odb: $(OUT)/eco3.odb $(OUT)/eco4_input.spef flow/eco_vt.tcl
	$(call eco_env,eco3,eco3_vt) ECO_SPEF=eco4_input.spef $(call stage_as,eco_vt,eco3_vt)
	cat $(OUT)/eco3_vt_timing.txt

$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef &: $(OUT)/$(FINAL_INPUT).odb flow/final.tcl
	$(call stage,final)
	head -8 $(OUT)/final_timing.txt

# REGRID
# Carries the grid stage's bump mesh (M9, V8 and the bump pins, above the signal layers) into the final stage's input
# in place, without placing and routing again: make regrid REGRID_OLD_PDN=<the grid stage's database that the input
# was routed on>. scripts/regrid.sh checks that the result is the database that the whole flow gives. A clean build
# needs no carry.
regrid: $(OUT)/pdn.odb scripts/regrid.sh scripts/regrid.tcl scripts/grid_shapes.tcl
	test -n "$(REGRID_OLD_PDN)"
	OPENROAD="$(OPENROAD)" scripts/regrid.sh $(REGRID_OLD_PDN) $(OUT)/pdn.odb $(OUT)/$(FINAL_INPUT).odb \
	  $(OUT)/$(FINAL_INPUT).odb $(OUT)/regrid

$(OUT)/congestion.rpt: $(OUT)/detail_place.odb flow/congestion.tcl
	$(call stage,congestion)

image: $(OUT)/detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(call stage,image)
	convert $(OUT)/placed_large.png -resize 1000x -colors 64 $(IMAGE)

image-routed: $(OUT)/final.odb flow/image_routed.tcl
	QT_QPA_PLATFORM=offscreen $(call stage,image_routed)
	convert $(OUT)/routed_large.png -resize 1000x -colors 64 $(ROUTED_IMAGE)
	convert $(OUT)/clock_large.png -resize 1000x -colors 64 $(CLOCK_IMAGE)

# DROP MAPS
# One picture a rail of the static drop that the last sign-off run's ir check found (its node voltages), with the
# worst point marked and named, for the integration notes.
.PHONY: drop-maps
drop-maps: $(OUT)/outline.txt scripts/drop_map.py
	for net in VDD VSS; do \
		python3 scripts/drop_map.py build/signoff/rdoq/ir/$$net.voltage.csv $$net $(OUT)/outline.txt \
			doc/figures/drop_$$net.png || exit 1; \
	done

# WORST PATHS
# The ten worst setup paths of each mode at SS on the final layout, one line a path with its stage count.
worst-paths: $(OUT)/final.odb $(OUT)/final.spef scripts/worst_paths.tcl scripts/worst_paths.py
	for mode in func shift; do \
		MODE=$$mode COUNT=10 REPORT=$(OUT)/worst_$$mode.json $(OPENROAD) scripts/worst_paths.tcl > $(OUT)/worst_$$mode.log 2>&1 || exit 1; \
		python3 scripts/worst_paths.py $(OUT)/worst_$$mode.json $$mode > $(OUT)/worst_$$mode.txt || exit 1; \
	done

# MACRO PATHS
# The worst setup and hold path into and out of the macros in each mode and corner. The macros have only a typical
# view, so these slacks are estimates.
macro-paths: $(OUT)/final.odb $(OUT)/final.spef scripts/macro_paths.tcl
	for mode in func shift; do for corner in SS TT FF; do \
		MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/macro_paths.tcl > $(OUT)/macro_paths_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(OUT)/macro_paths_$${mode}_$$corner.log; exit 1; }; \
		grep -E "macro: (slack|no path found)" $(OUT)/macro_paths_$${mode}_$$corner.log; \
	done; done

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks, each also on an input that it must
# reject. Sign-off exits 0 when every failing check stands in signoff/pending.
OWN_CHECKS = check-floorplan check-floorplan-fails check-clock check-clock-fails check-slvt check-slvt-fails \
	check-macro-pins check-macro-pins-fails scan-sim scan-sim-fails xprop-sim xprop-sim-fails views views-fails \
	bench-clocking bench-clocking-fails mutant2-select mutant2-select-fails bench-fails-level-done

# The sign-off run and the own checks run side by side, on SIGNOFF_JOBS and OWN_CHECK_JOBS cores; the target fails
# when either fails, after both have ended.
SIGNOFF_JOBS = 11
OWN_CHECK_JOBS = 4
signoff: $(OUT)/final.odb $(OUT)/final.gds signoff/rdoq.power.toml
	signoff run signoff/rdoq.toml --out build/signoff/rdoq -j $(SIGNOFF_JOBS) > $(OUT)/signoff_run.log 2>&1 & \
	run=$$!; \
	$(MAKE) -k -j $(OWN_CHECK_JOBS) $(OWN_CHECKS); own=$$?; \
	wait $$run; verdict=$$?; \
	grep -E "^(PASS|OPEN|FAIL|N/A|ERROR|SIGNOFF|figures)" $(OUT)/signoff_run.log; \
	test $$verdict -eq 0 && test $$own -eq 0

# CHECKS
# The floorplan check holds the flow's settings and the placed design to the specification's floorplan and scan targets.
# It is also run once on a settings file that breaks them, which it must reject.
check-floorplan: $(OUT)/floorplan.odb $(OUT)/detail_place.odb
	SETTINGS=flow/config.mk CHECK_STAGE=floorplan DATABASE=$(OUT)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	SETTINGS=flow/config.mk CHECK_STAGE=placed DATABASE=$(OUT)/detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fails: $(OUT)/floorplan.odb
	! SETTINGS=tests/cases/flow_settings_wrong.mk CHECK_STAGE=floorplan DATABASE=$(OUT)/floorplan.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/check_wrong_settings.log
	grep "^FAIL signal routing ends on 'M9'" $(OUT)/check_wrong_settings.log
	grep "^FAIL macro orientations 'R0 MY R90'" $(OUT)/check_wrong_settings.log
	grep "^FAIL scan chain setting '8'" $(OUT)/check_wrong_settings.log
	grep "^FAIL starting utilization setting '0.60'" $(OUT)/check_wrong_settings.log

# The supply feed points of the sign-off drop analysis come from the bump pins of the grid.
signoff/rdoq.power.toml: $(OUT)/pdn.odb scripts/power_sources.tcl
	DATABASE=$(OUT)/pdn.odb SOURCES=$@ $(OPENROAD) scripts/power_sources.tcl > $(OUT)/power_sources.log

early: $(OUT)/detail_place.odb
	signoff run signoff/rdoq.toml --early $(OUT)/detail_place.odb --out build/signoff/rdoq.early

# Mutants join the function checks once the testbench passes.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/rdoq.toml --only $(FUNCTION_CHECKS) --out build/signoff/rdoq.function

# The function checks, the flow up to detailed placement and the bench on the inverted final-level write completion
# share nothing, so CI runs them side by side.
.PHONY: ci-layout
ci:
	$(MAKE) --output-sync=recurse -j3 function ci-layout bench-fails-level-done

ci-layout:
	$(MAKE) THREADS=8 detail-place
	$(MAKE) THREADS=8 check-floorplan check-floorplan-fails early

clean:
	rm -rf $(OUT)

# LAYOUT CHECKS
.PHONY: check-clock check-clock-fails check-slvt check-slvt-fails

# Each corner is timed in a session of its own, with the macros' typical view at every corner.
check-clock: $(OUT)/final.odb $(OUT)/final.spef scripts/check_clock.tcl
	status=0; for corner in SS TT FF; do \
		CORNER=$$corner DATABASE=$(OUT)/final.odb SPEF=$(OUT)/final.spef $(OPENROAD) scripts/check_clock.tcl \
			> $(OUT)/clock_$$corner.txt 2>&1 || status=1; \
		grep -E "^(clock|sinks|insertion|earliest|mean|skew|PASS|FAIL)" $(OUT)/clock_$$corner.txt; \
	done; exit $$status

# The placed database has ideal clocks, so the check must find no tree there.
check-clock-fails: $(OUT)/detail_place.odb scripts/check_clock.tcl
	! CORNER=SS DATABASE=$(OUT)/detail_place.odb $(OPENROAD) scripts/check_clock.tcl > $(OUT)/clock_no_tree.txt 2>&1
	grep "^FAIL clk has no clock tree" $(OUT)/clock_no_tree.txt
	grep "^FAIL insertion delay .* at SS is over 350 ps" $(OUT)/clock_no_tree.txt

check-slvt: $(OUT)/final.odb scripts/check_slvt.tcl
	DATABASE=$(OUT)/final.odb $(OPENROAD) scripts/check_slvt.tcl > $(OUT)/slvt.txt 2>&1 || { cat $(OUT)/slvt.txt; false; }
	grep -E "^(PASS|FAIL|logic|all)" $(OUT)/slvt.txt

check-slvt-fails: $(OUT)/detail_place.odb scripts/check_slvt.tcl
	! SLVT_LIMIT_PCT=5 DATABASE=$(OUT)/detail_place.odb $(OPENROAD) scripts/check_slvt.tcl > $(OUT)/slvt_limit_5.txt 2>&1
	grep "^FAIL SLVT .* logic cells is over 5 %" $(OUT)/slvt_limit_5.txt

# The sign-off deck marks the SRAM abstracts' own M4 signal pins, 24 nm from their supply pins, once a wire lands on
# them. This check holds only the block's own M4 to the macros' supply pins, and once on a wire placed too close.
.PHONY: check-macro-pins check-macro-pins-fails
check-macro-pins: $(OUT)/final.gds scripts/check_macro_pins.py
	$(PYTHON_EXE) scripts/check_macro_pins.py $(OUT)/final.gds > $(OUT)/macro_pins.txt 2>&1 || { cat $(OUT)/macro_pins.txt; false; }
	cat $(OUT)/macro_pins.txt

check-macro-pins-fails: $(OUT)/final.gds scripts/check_macro_pins.py
	! $(PYTHON_EXE) scripts/check_macro_pins.py $(OUT)/final.gds --inject-nm 30 > $(OUT)/macro_pins_bad.txt 2>&1
	grep "^FAIL [1-9][0-9]* tip-to-tip" $(OUT)/macro_pins_bad.txt

# GDS
# The kit's cell layouts are merged by name, and the SRAM macros, which have no GDS, stay as their LEF abstracts.
PYTHON_EXE ?= python3

$(OUT)/final.gds: $(OUT)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(OUT)/final.def $@ > $(OUT)/stream_gds.log 2>&1 || { tail -25 $(OUT)/stream_gds.log; false; }
	grep "^INFO" $(OUT)/stream_gds.log

# GATE-LEVEL SIMULATION
# Scan shift through every chain (Verilator, two-state) and a four-state run from reset (Icarus), both on the final
# netlist. Each also runs once on a copy of the netlist broken on purpose, which it must reject.
.PHONY: scan-sim scan-sim-fails xprop-sim xprop-sim-fails

GATE_NETLIST ?= $(OUT)/final.v
SCAN_CHAIN_FILE ?= $(OUT)/scan_chains.txt
XPROP_CASE ?= tests/cases/backpressure/seg0
GATE_DIR = build/gatesim
GATE_THREADS = 4
SRAM_MODELS = $(foreach macro,$(MACROS),rtl/model/$(macro).sv)
GATE_SCRIPTS = scripts/gate_netlist.py scripts/cell_models.py scripts/scan_trace.py scripts/break_netlist.py

# $(1) is the netlist and $(2) the run folder. The simulator's exit status is the verdict.
define scan_build
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/cell_models.py --two-state $(1) $(LIBS_TT) --out $(2)/cells.v
	python3 scripts/scan_trace.py $(1) $(SCAN_CHAIN_FILE) $(LIBS_TT) --out $(2)/chains.txt
	verilator --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
		--x-assign unique --top-module scan_tb -Mdir $(2)/obj -o scan_sim \
		tb/gate/scan_tb.sv $(2)/cells.v $(SRAM_MODELS) $(1) > $(2)/build.log 2>&1 || { tail -25 $(2)/build.log; false; }
endef

define xprop_build
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/cell_models.py $(1) $(LIBS_TT) --out $(2)/cells.v
	iverilog -g2012 -s xprop_tb -o $(2)/xprop.vvp tb/gate/xprop_tb.sv $(2)/cells.v $(SRAM_MODELS) $(1) \
		> $(2)/build.log 2>&1 || { tail -25 $(2)/build.log; false; }
endef

scan_shift = timeout 900 $(1)/obj/scan_sim +chains=$(1)/chains.txt +verilator+rand+reset+2 > $(1)/shift.log 2>&1
xprop_run = timeout 1800 vvp -n $(1)/xprop.vvp +case=$(XPROP_CASE) $(2) > $(1)/xprop.log 2>&1

scan-sim: $(GATE_NETLIST) $(GATE_SCRIPTS) tb/gate/scan_tb.sv
	$(call scan_build,$(GATE_NETLIST),$(GATE_DIR)/scan)
	$(call scan_shift,$(GATE_DIR)/scan) || { cat $(GATE_DIR)/scan/shift.log; false; }
	grep -E "^(PASS|SCAN)" $(GATE_DIR)/scan/shift.log

# The middle flop of chain 3 is taken out of the chain, which is then one flop short.
scan-sim-fails: $(GATE_NETLIST) $(GATE_SCRIPTS) tb/gate/scan_tb.sv
	mkdir -p $(GATE_DIR)
	python3 scripts/break_netlist.py $(GATE_NETLIST) $(LIBS_TT) --skip-scan-flop 3 --chains $(SCAN_CHAIN_FILE) \
		--out $(GATE_DIR)/scan_cut.v
	$(call scan_build,$(GATE_DIR)/scan_cut.v,$(GATE_DIR)/scan_cut)
	! $(call scan_shift,$(GATE_DIR)/scan_cut)
	grep "^FAIL chain 3, " $(GATE_DIR)/scan_cut/shift.log
	test $$(grep -c "^PASS chain" $(GATE_DIR)/scan_cut/shift.log) -eq 11

xprop-sim: $(GATE_NETLIST) $(GATE_SCRIPTS) tb/gate/xprop_tb.sv
	$(call xprop_build,$(GATE_NETLIST),$(GATE_DIR)/xprop)
	$(call xprop_run,$(GATE_DIR)/xprop) || { cat $(GATE_DIR)/xprop/xprop.log; false; }
	cat $(GATE_DIR)/xprop/xprop.log

# The flop behind coef_ready loads its own output, so it keeps the X it starts with. The X spreads through the
# coefficient path and slows Icarus down, so this run samples 100 cycles of each clock.
xprop-sim-fails: $(GATE_NETLIST) $(GATE_SCRIPTS) tb/gate/xprop_tb.sv
	mkdir -p $(GATE_DIR)
	python3 scripts/break_netlist.py $(GATE_NETLIST) $(LIBS_TT) --hold-x coef_ready --out $(GATE_DIR)/xprop_held.v
	$(call xprop_build,$(GATE_DIR)/xprop_held.v,$(GATE_DIR)/xprop_held)
	! $(call xprop_run,$(GATE_DIR)/xprop_held,+cycles=100)
	grep "^FAIL coef_ready unknown on " $(GATE_DIR)/xprop_held/xprop.log

# HAND-OFF VIEWS
# Every view comes from the final database. Each corner's Liberty model and SPEF are written in a session of its own,
# because with several corners loaded the fast model gets the slow corner's delays.
.PHONY: views views-fails

VIEWS = $(OUT)/views
VIEW_CORNERS = SS TT FF
VIEW_TOLERANCE_PS = 5
SDC_VIEWS = $(VIEWS)/timing_model.sdc
VIEW_FILES = $(VIEWS)/rdoq.gds $(VIEWS)/rdoq.lef $(VIEWS)/rdoq.v $(VIEWS)/rdoq_physical.v \
	$(VIEWS)/rdoq_func.sdc $(VIEWS)/rdoq_shift.sdc $(SDC_VIEWS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rdoq_$(corner).lib $(VIEWS)/rdoq_$(corner).spef)
export VIEWS SDC_VIEWS

# $(1) is the script, $(2) the log's name.
view_session = $(OPENROAD) $(1) > $(VIEWS)/$(2).log 2>&1 || { tail -25 $(VIEWS)/$(2).log; false; }

views: $(VIEW_FILES) $(VIEWS)/readback.txt \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/port_timing_flat_$(corner).txt $(VIEWS)/port_timing_model_$(corner).txt)
	cat $(VIEWS)/readback.txt
	python3 scripts/compare_views.py --tolerance $(VIEW_TOLERANCE_PS) --async-inputs $(ASYNC_INPUTS) \
		--out $(VIEWS)/port_timing.txt \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/port_timing_flat_$(corner).txt $(VIEWS)/port_timing_model_$(corner).txt)

$(VIEWS)/rdoq.gds: $(OUT)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rdoq.lef $(VIEWS)/rdoq.v $(VIEWS)/rdoq_physical.v &: $(OUT)/final.odb flow/views.tcl
	mkdir -p $(VIEWS)
	$(call view_session,flow/views.tcl,views)

$(VIEWS)/rdoq_func.sdc $(VIEWS)/rdoq_shift.sdc: $(VIEWS)/rdoq_%.sdc: $(OUT)/final.odb flow/views_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(VIEWS)
	MODE=$* $(call view_session,flow/views_sdc.tcl,views_sdc_$*)

# The models are written under the functional constraints without the inputs' driving cell, which write_timing_model
# would count into every arc.
$(SDC_VIEWS): $(SDC_FUNC)
	mkdir -p $(VIEWS)
	grep -vh '^set_driving_cell' $(SDC_FUNC) > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS)/rdoq_%.lib $(VIEWS)/rdoq_%.spef &: $(OUT)/final.odb $(SDC_VIEWS) flow/views_corner.tcl
	CORNER=$* $(call view_session,flow/views_corner.tcl,views_$*)

# READBACK
# The abstract is linked under a top that holds one instance of it, the netlists are linked alone, and each mode's
# SDC is read on the netlist, where a name that matches nothing fails.
$(VIEWS)/rdoq_top.v: $(VIEWS)/rdoq.v scripts/model_wrapper.py
	python3 scripts/model_wrapper.py $< --out $@

$(VIEWS)/readback.txt: $(VIEWS)/rdoq.lef $(VIEWS)/rdoq.v $(VIEWS)/rdoq_physical.v $(VIEWS)/rdoq_top.v \
		$(VIEWS)/rdoq_func.sdc $(VIEWS)/rdoq_shift.sdc scripts/readback_views.tcl scripts/readback_netlist.tcl
	$(call view_session,scripts/readback_views.tcl,readback_abstract)
	NETLIST=$(VIEWS)/rdoq.v SDC=$(VIEWS)/rdoq_func.sdc $(call view_session,scripts/readback_netlist.tcl,readback_func)
	NETLIST=$(VIEWS)/rdoq.v SDC=$(VIEWS)/rdoq_shift.sdc $(call view_session,scripts/readback_netlist.tcl,readback_shift)
	NETLIST=$(VIEWS)/rdoq_physical.v $(call view_session,scripts/readback_netlist.tcl,readback_physical)
	grep -h -E "^(abstract|netlist|instances|logic|constraints)" $(foreach log,abstract func shift physical,$(VIEWS)/readback_$(log).log) > $@.part
	test "$$(grep -h '^logic' $(VIEWS)/readback_func.log)" = "$$(grep -h '^logic' $(VIEWS)/readback_physical.log)"
	mv $@.part $@

# Each corner's SPEF is read on the final database for the flat block's port timing, and each model alone under a
# top that holds one instance of it.
$(VIEWS)/port_timing_flat_%.txt: $(VIEWS)/rdoq_%.spef $(SDC_VIEWS) scripts/flat_port_timing.tcl scripts/port_timing.tcl
	CORNER=$* REPORT=$@.part $(call view_session,scripts/flat_port_timing.tcl,readback_spef_$*)
	mv $@.part $@

$(VIEWS)/port_timing_model_%.txt: $(VIEWS)/rdoq_%.lib $(VIEWS)/rdoq_top.v $(SDC_VIEWS) scripts/readback_liberty.tcl \
		scripts/port_timing.tcl
	LIBERTY=$< WRAPPER=$(VIEWS)/rdoq_top.v REPORT=$@.part sta -no_init -exit scripts/readback_liberty.tcl \
		> $(VIEWS)/readback_$*.log 2>&1 || { cat $(VIEWS)/readback_$*.log; false; }
	mv $@.part $@

# The fast corner's model, read in place of the slow one, must fail the comparison with the slow flat block.
views-fails: $(VIEWS)/rdoq_FF.lib $(VIEWS)/rdoq_top.v $(VIEWS)/port_timing_flat_SS.txt scripts/readback_liberty.tcl
	LIBERTY=$(VIEWS)/rdoq_FF.lib WRAPPER=$(VIEWS)/rdoq_top.v REPORT=$(VIEWS)/port_timing_wrong_corner.txt \
		sta -no_init -exit scripts/readback_liberty.tcl > $(VIEWS)/readback_wrong_corner.log 2>&1
	! python3 scripts/compare_views.py --tolerance $(VIEW_TOLERANCE_PS) --async-inputs $(ASYNC_INPUTS) \
		--out $(VIEWS)/port_timing_wrong_corner_table.txt \
		--corner SS $(VIEWS)/port_timing_flat_SS.txt $(VIEWS)/port_timing_wrong_corner.txt > $(VIEWS)/compare_wrong_corner.log
	grep "^FAIL SS lvl_\* latest: model" $(VIEWS)/compare_wrong_corner.log
	grep "^FAIL SS coef_\* setup: model" $(VIEWS)/compare_wrong_corner.log

# MUTANT PROOFS
# Survivors of the sign-off mutant check, proved equivalent by SBY (ABC's PDR, or k-induction on z3). Each proof also
# runs once on a fault that it must find, which is what the fails task of each SBY file expects.
# SBY runs PDR on ABC's anytime schedule, which shares time between outputs by the clock, so that a proof of 13 s
# ran past 20 minutes on a loaded machine. ABC is called through abc_plain.sh, which drops that schedule.
.PHONY: proofs proofs-fails

PROOF_SBY = sby --abc $(CURDIR)/tests/proofs/abc_plain.sh

PROOFS = table_bank rate_mutant5 trellis_mutant5 sig_load traceback_mutant22 forward_feed sig_mutant12
PROOF_DIR = build/proofs
PROOF_VARIANTS = mutant12 mutant22 fault5 fault10 fault12 fault12copy fault12feed fault22 faultwiring

# The mutant 12 proofs end at the rate unit and the trellis, so the forward pass's wiring between them is checked
# on its netlist with the two kept as boxes.
FORWARD_SOURCES = tests/proofs/icg_model.sv rtl/rdoq_clock_gate.sv rtl/rdoq_cand.sv rtl/rdoq_rate.sv rtl/rdoq_trellis.sv
forward_netlist = yosys -q -p "read_slang --top rdoq_forward --blackboxed-module rdoq_rate --blackboxed-module rdoq_trellis \
	$(FORWARD_SOURCES) $(1); hierarchy -top rdoq_forward; proc; write_json $(PROOF_DIR)/$(2).json"

$(PROOF_DIR)/%/.copied: tests/proofs/mutant_copy.py $(RTL_FILES)
	python3 tests/proofs/mutant_copy.py $* $(PROOF_DIR)/$* $(if $(filter %22,$*),--rename _mutant22) \
		$(if $(filter mutant12 fault12copy,$*),--rename _mutant12)
	touch $@

proofs proofs-fails: $(foreach variant,$(PROOF_VARIANTS),$(PROOF_DIR)/$(variant)/.copied)

proofs:
	cd tests/proofs && for proof in $(PROOFS); do \
		$(PROOF_SBY) -f -d ../../$(PROOF_DIR)/$${proof}_proof $${proof}.sby proof > ../../$(PROOF_DIR)/$${proof}_proof.log || exit 1; \
		grep "DONE (PASS" ../../$(PROOF_DIR)/$${proof}_proof.log || exit 1; \
	done
	$(call forward_netlist,rtl/rdoq_forward.sv,forward_wiring)
	python3 tests/proofs/forward_wiring.py $(PROOF_DIR)/forward_wiring.json

proofs-fails:
	cd tests/proofs && for proof in $(PROOFS); do \
		$(PROOF_SBY) -f -d ../../$(PROOF_DIR)/$${proof}_fails $${proof}.sby fails > ../../$(PROOF_DIR)/$${proof}_fails.log || exit 1; \
		grep "DONE (FAIL, rc=0)" ../../$(PROOF_DIR)/$${proof}_fails.log || exit 1; \
	done
	$(call forward_netlist,$(PROOF_DIR)/faultwiring/rdoq_forward.sv,forward_wiring_fault)
	! python3 tests/proofs/forward_wiring.py $(PROOF_DIR)/forward_wiring_fault.json > $(PROOF_DIR)/forward_wiring_fault.log
	grep "^FAIL rate output cost_zero is read by" $(PROOF_DIR)/forward_wiring_fault.log

# MUTANT 2 IN VERILATOR
# Sign-off mutant 2 reads outside its 256-bit vector, where no equivalence proof can close. The select as the sign-off
# check's mutant netlist writes it, built with that check's Verilator settings, must read the same word with the
# mutant on as with it off on the zero, one-hot and random vectors (three seeds, random starts as in the sign-off
# runs); built with a fault that stays inside the vector, it must find differences.
.PHONY: mutant2-select mutant2-select-fails
MUTANT2_DIR = build/mutant2
MUTANT2_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module mutant2_select -o sim
mutant2_runs = for seed in 1 2 3; do $(MUTANT2_DIR)/$(1)/sim +verilator+seed+$$seed +verilator+rand+reset+2; done \
	> $(MUTANT2_DIR)/$(1).log 2>&1

mutant2-select: tests/proofs/mutant2_select.sv
	rm -rf $(MUTANT2_DIR)/plain && mkdir -p $(MUTANT2_DIR)
	$(MUTANT2_BUILD) -Mdir $(MUTANT2_DIR)/plain $< > $(MUTANT2_DIR)/plain_build.log 2>&1
	$(call mutant2_runs,plain)
	test "$$(grep -c '^PASS mutant 2 select: 5136 of 5136 words equal' $(MUTANT2_DIR)/plain.log)" = 3
	! grep -q "^FAIL" $(MUTANT2_DIR)/plain.log

mutant2-select-fails: tests/proofs/mutant2_select.sv
	rm -rf $(MUTANT2_DIR)/fault && mkdir -p $(MUTANT2_DIR)
	$(MUTANT2_BUILD) -DFAULT -Mdir $(MUTANT2_DIR)/fault $< > $(MUTANT2_DIR)/fault_build.log 2>&1
	$(call mutant2_runs,fault)
	test "$$(grep -c '^FAIL mutant 2 select: [1-9][0-9]* of 5136 words differ' $(MUTANT2_DIR)/fault.log)" = 3

# BENCH ON A MUTANT
# Each target builds the bench on a copy of the RTL with one mutant (tests/proofs/mutant_copy.py) and sees one run fail.
# Sign-off mutant 107 (no prefetch of the next survivor word in lane 1, slot 0) leaves the peak rate and every level
# as they are, and only the mixed run's rate floor catches it.
# The inverted level_done in the lane's final-level writes (variant level_done_inverted) writes every group's final
# levels twice. The second write applies the same classes, so the levels change only where the other slot's write
# delays the second one until the traceback offers the next group's classes: its completion then takes them unwritten,
# and that group leaves with its write-back levels. The wrap run at its pinned seed meets that case, and the check
# takes the run's plus arguments from design.json so that it judges the sign-off bench's own run.
.PHONY: bench-fails bench-fails-level-done

BENCH_DIR = build/bench_mutants
BENCH_FAILS_INPUTS = tests/proofs/mutant_copy.py $(RTL_FILES) $(SRAM_MODELS) tests/proofs/icg_model.sv tb/rdoq_tb.sv
WRAP_RUN := $(shell python3 -c 'import json; print(*[run for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if run.split()[0] == "+test=wrap"])' 2>/dev/null)

# $(1) is the variant, built into $(BENCH_DIR)/$(1)/obj/bench.
define bench_on_mutant
	rm -rf $(BENCH_DIR)/$(1)
	python3 tests/proofs/mutant_copy.py $(1) $(BENCH_DIR)/$(1)/rtl
	files=$$(for file in $(RTL_FILES); do \
		copy=$(BENCH_DIR)/$(1)/rtl/$$(basename $$file); if [ -f $$copy ]; then echo $$copy; else echo $$file; fi; \
	done); \
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module rdoq_tb -Mdir $(BENCH_DIR)/$(1)/obj -o bench \
		tests/proofs/icg_model.sv $(SRAM_MODELS) $$files tb/rdoq_tb.sv \
		> $(BENCH_DIR)/$(1)/build.log 2>&1 || { tail -25 $(BENCH_DIR)/$(1)/build.log; false; }
endef

bench-fails: $(BENCH_FAILS_INPUTS)
	$(call bench_on_mutant,mutant107)
	timeout 120 $(BENCH_DIR)/mutant107/obj/bench +test=mixed +period_ns=1.122 > $(BENCH_DIR)/mutant107/mixed.log 2>&1
	grep "^mismatch: mixed_throughput 0\.[0-9]* is below 0.5350" $(BENCH_DIR)/mutant107/mixed.log
	grep "^BENCH FAIL" $(BENCH_DIR)/mutant107/mixed.log
	! grep "^BENCH PASS" $(BENCH_DIR)/mutant107/mixed.log

bench-fails-level-done: $(BENCH_FAILS_INPUTS)
	test -n "$(WRAP_RUN)"
	$(call bench_on_mutant,level_done_inverted)
	timeout 120 $(BENCH_DIR)/level_done_inverted/obj/bench $(WRAP_RUN) +period_ns=1.122 \
		> $(BENCH_DIR)/level_done_inverted/wrap.log 2>&1; echo "exit status $$?"
	grep "^mismatch: segment [0-9]* beat [0-9]* (unit [0-9]* beat [0-9]*): expected data" $(BENCH_DIR)/level_done_inverted/wrap.log
	grep "^BENCH FAIL" $(BENCH_DIR)/level_done_inverted/wrap.log
	! grep "^BENCH PASS" $(BENCH_DIR)/level_done_inverted/wrap.log

# SLOT REGISTER CLOCKING
# The slot registers of every rate unit may change only at a rising edge of their clock (tb/rdoq_slot_clocking.sv).
# The sign-off bench may not reach inside the design, so the check has a build of its own and runs every run of
# design.json. Sign-off mutant 12 changes no port, and the check must stop every run of the bench built on it.
.PHONY: bench-clocking bench-clocking-fails

CLOCKING_DIR = build/clocking
CLOCKING_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
CLOCKING_SOURCES = tests/proofs/icg_model.sv $(SRAM_MODELS) tb/rdoq_tb.sv tb/rdoq_slot_clocking.sv

# $(1) is the RTL and $(2) the build folder.
define clocking_build
	rm -rf $(2)/obj $(2)/runs && mkdir -p $(2)/runs && \
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module rdoq_tb -Mdir $(2)/obj -o bench \
		tests/proofs/icg_model.sv $(SRAM_MODELS) $(1) tb/rdoq_tb.sv tb/rdoq_slot_clocking.sv \
		> $(2)/build.log 2>&1 || { tail -25 $(2)/build.log; false; }
endef

# Each run's log is named after its plus arguments, and $(1) is run on it with the run's exit status.
define clocking_runs
	python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' | \
	while read -r run; do \
		log=$(2)/runs/$$(echo "$$run" | tr -d '+' | tr ' ' ',').log; \
		timeout 120 $(2)/obj/bench +verilator+seed+1 $$run +period_ns=$(CLOCKING_PERIOD) > $$log 2>&1; \
		$(1) || exit 1; \
	done
endef

clocking_passed = { status=$$?; [ $$status = 0 ] && grep -q "^BENCH PASS" $$log && \
	! grep -q -E "^BENCH FAIL|%Error|%Fatal|clocking:" $$log && echo "PASS $$run"; } || { echo "FAIL $$run"; tail -5 $$log; false; }
clocking_stopped = { grep -q "%Fatal: .* in rdoq_tb\.dut\.u_lane_gen\[1\]\.u_lane\.u_forward\.u_rate\.u_slot_clocking: clocking:" $$log && \
	! grep -q "^BENCH PASS" $$log && echo "STOPPED $$run"; } || { echo "NOT STOPPED $$run"; tail -5 $$log; false; }

bench-clocking: $(RTL_FILES) $(CLOCKING_SOURCES)
	$(call clocking_build,$(RTL_FILES),$(CLOCKING_DIR)/rtl)
	$(call clocking_runs,$(clocking_passed),$(CLOCKING_DIR)/rtl)

bench-clocking-fails: tests/proofs/mutant_copy.py $(RTL_FILES) $(CLOCKING_SOURCES)
	rm -rf $(CLOCKING_DIR)/mutant12
	python3 tests/proofs/mutant_copy.py mutant12 $(CLOCKING_DIR)/mutant12/rtl
	files=$$(for file in $(RTL_FILES); do \
		copy=$(CLOCKING_DIR)/mutant12/rtl/$$(basename $$file); if [ -f $$copy ]; then echo $$copy; else echo $$file; fi; \
	done); \
	$(call clocking_build,$$files,$(CLOCKING_DIR)/mutant12)
	$(call clocking_runs,$(clocking_stopped),$(CLOCKING_DIR)/mutant12)
