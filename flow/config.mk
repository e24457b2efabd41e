# DESIGN
DESIGN_JSON ?= design.json
LANES ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeram7_256x256 fakeram_256x128 fakeram7_128x64
THREADS ?= 8

# LIBRARIES
# The first threshold flavour gives the flops, ties and clock buffers.
VT_LIST = L R SL
VT_FIRST = $(word 1,$(VT_LIST))
vt_libs = $(foreach vt,$(VT_LIST),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
LIBS_SS = $(call vt_libs,SS)
LIBS_TT = $(call vt_libs,TT)
LIBS_FF = $(call vt_libs,FF)
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Low-drive (x1p, xp) cells are left out to ease routing, and DFFHQx4 because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
HOLD_BUFFERS = HB*xp67_ASAP7*

# SYNTHESIS
CLOCK_PERIOD_PS = 1122
SYNTH_LIBS = $(LIBS_SS)
DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_FIRST)VT_SS_nldm_220123.lib
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER = BUFx2_ASAP7_75t_$(VT_FIRST)
ABC_LOAD_FF = 3.898
TIEHI = TIEHIx1_ASAP7_75t_$(VT_FIRST) H
TIELO = TIELOx1_ASAP7_75t_$(VT_FIRST) L
MIN_BUF = BUFx2_ASAP7_75t_$(VT_FIRST) A Y

export DESIGN_JSON LANES PLATFORM_DIR MACROS THREADS LIBS_SS LIBS_TT LIBS_FF LEFS MACRO_LIBS DONT_USE_CELLS HOLD_BUFFERS
export CLOCK_PERIOD_PS SYNTH_LIBS DFF_LIB ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF TIEHI TIELO MIN_BUF

# CONSTRAINTS
SDC_FUNC = constraints/func/clocks.sdc constraints/common/ports.sdc constraints/common/derate.sdc \
	constraints/func/coef.sdc constraints/func/bins.sdc constraints/func/lvl.sdc constraints/func/apb.sdc \
	constraints/func/scan.sdc constraints/func/reset.sdc constraints/common/crossings.sdc
SDC_SHIFT = constraints/shift/clocks.sdc constraints/common/ports.sdc constraints/common/derate.sdc \
	constraints/shift/ports.sdc constraints/common/crossings.sdc

# ROUTING LAYERS
# Signals stay on M1 to M7, so that M8 and M9 carry power only.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4

# FLOORPLAN
CORE_UTILIZATION = 0.54
CORE_ASPECT = 1.6
CORE_MARGIN = 1.08
SITE = asap7sc7p5t
CHANNEL_WIDTH = 16
CHANNEL_MOUTH_DEPTH = 10
CHANNEL_MOUTH_DENSITY = 50
MACRO_HALO = 2
MACRO_ORIENTATIONS = R0 MY
LANE_PATTERN = u_lane_gen\[([0-9]+)\]
TAP_DISTANCE = 25
TAP_CELL = TAPCELL_ASAP7_75t_$(VT_FIRST)
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5

export CORE_MARGIN SDC_FUNC SDC_SHIFT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CORE_UTILIZATION CORE_ASPECT SITE
export CHANNEL_WIDTH CHANNEL_MOUTH_DEPTH CHANNEL_MOUTH_DENSITY MACRO_HALO MACRO_ORIENTATIONS LANE_PATTERN TAP_DISTANCE TAP_CELL
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL

# TIMING
ASYNC_INPUTS = rst_n presetn
export ASYNC_INPUTS

# POWER GRID
BUMP_PITCH = 50
BUMP_FIRST = 25
BUMP_PAD = 16
M5_WIDTH = 0.12
M5_SPACING = 0.072
M5_PITCH = 10.8
M5_OFFSET = 0.3
M6_WIDTH = 0.288
M6_SPACING = 0.096
M6_PITCH = 5.4
M6_OFFSET = 0.513
M7_WIDTH = 0.544
M7_SPACING = 0.544
M7_PITCH = 10.8
M7_OFFSET = 2.0
M8_WIDTH = 2.0
M8_SPACING = 1.0
M8_PAIRS_PER_BUMP = 8
# M9 straps are held to the kit's 2 um maximum width (M9.W.5): eight 2 um pairs a bump pitch carry the same metal
# as the second layout's two 8 um pairs, and a bump pad covers two or three straps of its net.
M9_WIDTH = 2.0
M9_SPACING = 1.0
M9_PAIRS_PER_BUMP = 8

export BUMP_PAD M5_WIDTH M5_SPACING M5_PITCH M5_OFFSET M6_WIDTH M6_SPACING M6_PITCH M6_OFFSET
export M7_WIDTH M7_SPACING M7_PITCH M7_OFFSET M8_WIDTH M8_SPACING M8_PAIRS_PER_BUMP M9_WIDTH M9_SPACING M9_PAIRS_PER_BUMP



# IR AT FLOORPLAN
# Workload power by region, and the typical corner's supply that sign-off analyses.
LOGIC_POWER_DENSITY = 2.6
MACRO_POWER_MW = fakeram7_256x256 4.0 fakeram_256x128 2.5 fakeram7_128x64 1.2
IR_SUPPLY = 0.70
IR_LIMIT_PCT = 2.4
IR_CARRIER_PITCH = 2.7
export LOGIC_POWER_DENSITY MACRO_POWER_MW IR_SUPPLY IR_LIMIT_PCT IR_CARRIER_PITCH

# PLACEMENT
PLACE_DENSITY = 0.56
PORT_BUFFER = BUFx4_ASAP7_75t_$(VT_FIRST)
export PLACE_DENSITY PORT_BUFFER

# SCAN
SCAN_CHAINS = 12
SCAN_BUFFER = BUFx2_ASAP7_75t_$(VT_FIRST)
export SCAN_CHAINS SCAN_BUFFER
# GLOBAL ROUTE
# Capacity held back by layer. The first route, with 0.25 on every layer, filled M2 to M4 to 41, 35 and 32% and left
# M7 nearly empty, and the detailed router's first pass ended with 55,000 violations, three quarters of them on M2
# and M3. M2 carries the cells' pin access, so it is held back most.
ROUTING_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.4 M5 0.3 M6 0.25 M7 0.25
export ROUTING_LAYER_ADJUSTMENTS

# CLOCK TREE
# SLVT buffers, because the same tree in LVT buffers gave a mean register arrival of 424 ps at SS after placement
# against 365 ps in SLVT. A leaf drives at most 32 registers within 50 um, and a clock gate at most 32 after cloning,
# so that a gate's subtree is one cluster. With 96 a gate had two buffer levels below it, and the ungated branches
# were padded with delay buffers to match.
CLOCK_VT = SL
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_$(CLOCK_VT)
CTS_BUFFERS = BUFx4_ASAP7_75t_$(CLOCK_VT) BUFx8_ASAP7_75t_$(CLOCK_VT) BUFx12_ASAP7_75t_$(CLOCK_VT)
CTS_LEVEL_BUFFER = BUFx16f_ASAP7_75t_$(CLOCK_VT)
CTS_CLUSTER_SIZE = 32
CTS_CLUSTER_DIAMETER = 50
# The tree builder takes the clock gates as the clock net's sinks and groups them by four under a leaf buffer. Left to
# itself it allowed a group 168 um across, and the leaves' outputs spread over 63 ps, which set the insertion delay
# (record "Clock gate groups and tree buffer distance"). Groups of at most 30 um, and a buffer at least every 50 um
# of the tree's trunk wires, took the untrimmed tree's latest register from 415.3 to 354.4 ps at SS.
CTS_GATE_CLUSTER_SIZE = 4
CTS_GATE_CLUSTER_DIAMETER = 30
CTS_BUFFER_DISTANCE = 50
CLOCK_GATE_CELL = ICGx2_ASAP7_75t_$(CLOCK_VT)
CLOCK_GATE_SINKS = 32
# The delay buffer trim (flow/cts.tcl) looks at the registers within 20 ps of the latest, and lets the earliest fall
# to 70 ps under the latest, which leaves 10 ps of the 80 ps skew limit for the step to the routed tree.
CTS_TRIM_BAND = 20
CTS_TRIM_SKEW = 70
MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_$(CLOCK_VT)
MACRO_CLOCK_EARLY = 20
MACRO_BUFFER_DELAY = 30
MACRO_CLOCK_PS_PER_UM = 0.3
MACRO_CLOCK_ROUNDS = 4
MACRO_CLOCK_TOLERANCE = 6
SETUP_MARGIN = 10
HOLD_MARGIN = 15
# The shift-mode hold repair (flow/scan_hold.tcl) repairs scan paths to SCAN_HOLD_MARGIN by the placement estimate.
# A run at 17 ps (record "Scan hold margin of 17 ps, routed") inserted 270 buffers against 33, and the worst hold
# path at FF, a flop's output straight into the next flop's scan input, came out at 7.2 ps against release 1.1's
# 11.0 ps at 15 ps. The stage had inserted nothing on that path at either margin; the new route made its capture clock
# 4.0 ps later (its leaf buffer 6.9 ps slower). So the margin stays at the tree's 15 ps.
SCAN_HOLD_MARGIN = 15
export CLOCK_GATE_CELL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_GATE_SINKS SETUP_MARGIN HOLD_MARGIN SCAN_HOLD_MARGIN
export CTS_TRIM_BAND CTS_TRIM_SKEW CTS_LEVEL_BUFFER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE
export MACRO_CLOCK_BUFFER MACRO_CLOCK_EARLY MACRO_BUFFER_DELAY MACRO_CLOCK_PS_PER_UM MACRO_CLOCK_ROUNDS MACRO_CLOCK_TOLERANCE

# DETAILED ROUTE
# The flow routes in detail once. The stage before it (flow/route_repair.tcl) makes the ECO rounds' repairs on the
# global route's estimate with ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN, which cover the step from that estimate to
# the extracted wires; the route stage then routes the repaired database (ROUTE_INPUT) to no violation, up to the
# pass numbered DETAIL_ROUTE_PASSES, and a Vt swap on its extracted wires follows (FINAL_INPUT = route_vt). The ECO
# rounds' whole reroutes took 2 h 05 to 2 h 21 min at 12 and 13 threads and peaked at 47.8 GB, so swap is added up
# to DETAIL_ROUTE_MEMORY_GB.
ROUTE_INPUT = route_repair
ROUTE_SETUP_MARGIN = 10
ROUTE_HOLD_MARGIN = 15
ROUTE_SPLIT_MARGIN = 25
# repair_design before the route works to ROUTE_SLEW_MARGIN percent below the slew limit. At 10% the release layout
# kept pins that the estimate had put at 288 ps or less and that the extracted wires put at 324 to 335 ps at SS
# (record "Single-route flow"): a step of at least 16% from this estimate to the routed wires for the worst of them.
# At 20% the next layout kept two AO22x1 nets of 108 and 120 um that the estimate had put at 254 ps and the
# extracted wires at 340 ps, a step of 34%, so 30% is the least that brings them under the limit (record "Slew
# margin and scan_en leaves").
ROUTE_SLEW_MARGIN = 30
# A scan_en leaf with more than ROUTE_SCAN_ENABLE_LOADS loads is split into groups of at most that many. The leaves
# of 68 to 105 SE pins read 204 ps on the estimate and 302 to 332 ps extracted at SS, along wires that the estimate
# takes for shorter and less resistive. A fanout limit of 32 on every net in repair_design instead put chains of
# BUFx2 on data nets and took setup on this estimate from -9 to -866 ps (record "Slew margin and scan_en leaves").
ROUTE_SCAN_ENABLE_LOADS = 32
DETAIL_ROUTE_PASSES = 64
DETAIL_ROUTE_MEMORY_GB = 96
DETAIL_ROUTE_THREADS = 13
ECO_ROUTE_THREADS = 13
SWAP_FILE = /var/cache/rdoq/swapfile
# ECO
# An ECO round repairs setup, hold, the scan_en slew and the clock pins' slew on the extracted routed database.
# Its detailed route then destroys every signal wire, keeps the guides and routes the repaired database afresh up
# to the pass numbered ECO_ROUTE_PASSES (ECO_ROUTE_REROUTE = all). Rerouting only the changed nets left the router's
# passes 0 to 2 as long as full passes and stopped it with DRT-1231 in every try (record "ECO on the second
# layout"). A DRT-1231 stop costs the named nets' wires and a new try, at most ECO_ROUTE_TRIES. The margins cover
# the change from the first route's wires to the new ones. Clock pins are held to ECO_CLOCK_SLEW_PS at TT
# (sign-off's is 60 ps). The rounds are not on the flow's path since the flow routes once; they repaired the layouts
# of the records "Full reroute of the ECO" and "Second ECO round, routed afresh" (FINAL_INPUT = eco_vt, eco2_vt), and
# stay for a repair that the swap cannot make.
FINAL_INPUT = route_vt
ECO_ROUTE_PASSES = 64
ECO_ROUTE_REROUTE = all
ECO_ROUTE_TRIES = 8
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 12
ECO_SLEW_MARGIN = 10
ECO_SLEW_LIMIT_PS = 320
ECO_TIE_SEPARATION_UM = 0.5
ECO_SPLIT_LOADS = 12
ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_$(VT_FIRST)
ECO_VT_ROUNDS = 4
ECO_CLOCK_SLEW_PS = 55
# The Vt swap's capture clock step keeps the clock ECO_SKEW_MARGIN_PS inside the specification's insertion delay and skew.
CLOCK_INSERTION_PS = 350
CLOCK_SKEW_PS = 80
ECO_SKEW_MARGIN_PS = 5
ECO_CLOCK_MOVE_UM = 20
ECO_CLOCK_BUFFERS = $(foreach size,4 8 12 16f 24,BUFx$(size)_ASAP7_75t_$(CLOCK_VT))
export FINAL_INPUT ECO_ROUTE_PASSES ECO_ROUTE_REROUTE ECO_ROUTE_TRIES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_VT_ROUNDS
export ECO_TIE_SEPARATION_UM ECO_SPLIT_LOADS ECO_SPLIT_BUFFER ECO_SLEW_LIMIT_PS
export ECO_CLOCK_SLEW_PS ECO_CLOCK_MOVE_UM ECO_CLOCK_BUFFERS CLOCK_INSERTION_PS CLOCK_SKEW_PS ECO_SKEW_MARGIN_PS

export DETAIL_ROUTE_PASSES DETAIL_ROUTE_THREADS ECO_ROUTE_THREADS ROUTE_INPUT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SPLIT_MARGIN
export ROUTE_SLEW_MARGIN ROUTE_SCAN_ENABLE_LOADS

# FILL
# Every threshold flavour has its own fillers, because a gap takes the implant of the cells beside it.
FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS = TAPCELL_ASAP7_75t_$(VT_FIRST) $(FILL_CELLS)
export FILL_CELLS PHYSICAL_CELLS

# PICTURE
IMAGE = doc/figures/placed.png
ROUTED_IMAGE = doc/figures/routed.png
CLOCK_IMAGE = doc/figures/clock_tree.png
BUMP_IMAGE = doc/figures/bump_map.png
export IMAGE
