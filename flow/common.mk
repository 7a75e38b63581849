# Settings shared by both levels, by stage

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD_DIR := build/flow
BLOCK_DIR = $(BUILD_DIR)/$(DESIGN)
BLOCK_FLOW_DIR = flow/$(DESIGN)
FLOW_DIR := flow
NUM_CORES ?= 8

# cell libraries
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is held to 32% of cells.
VT_TAGS := L R SL
CELL_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120
lib_files = $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT_$(1)_nldm,$(group)).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call lib_files,SS)
FAST_LIBS := $(call lib_files,FF)
TYPICAL_LIBS := $(call lib_files,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLACE_SITE := asap7sc7p5t
TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
TIEHI_CELL := TIEHIx1_ASAP7_75t_L
TIELO_CELL := TIELOx1_ASAP7_75t_L

# DFFHQx4 has no scan twin. The platform's own list is repeated because it is
# overwritten on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
SYNTH_LIB_DIR := $(BUILD_DIR)/lib
# ABC left alone maps about 40% of cells to SLVT, so it gets LVT and RVT only and the
# resizer spends SLVT where placed timing needs it.
SYNTH_VT_TAGS := L R
SYNTH_LIBS := $(patsubst %.gz,%,$(addprefix $(SYNTH_LIB_DIR)/,$(notdir $(filter $(foreach vt,$(SYNTH_VT_TAGS),%_$(vt)VT_SS_nldm_211120.lib.gz %_$(vt)VT_SS_nldm_220122.lib.gz %_$(vt)VT_SS_nldm_220123.lib),$(SLOW_LIBS)))))
SYNTH_DFF_LIB := $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
ABC_LOAD_IN_FF := 3.898
TIEHI_CELL_AND_PORT := $(TIEHI_CELL) H
TIELO_CELL_AND_PORT := $(TIELO_CELL) L
MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y
CLOCK_PERIOD := 909
RTL_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(RTL_TOP_FILES)
SYNTH_PARAMS :=
SYNTH_DROP_PARAMS :=

# timing in the flow
SDC_FILE = constraints/$(DESIGN).sdc
FLOW_MODE := func
CORNERS := slow
UNTIMED_ENDPOINTS :=

# placement
PORT_BUFFER := BUFx4_ASAP7_75t_L
CELL_PAD := 1
SETUP_MARGIN := 0
MAX_UTILIZATION := 80
SLOW_MACRO_LIBS ?=
FAST_MACRO_LIBS ?=
TYPICAL_MACRO_LIBS ?=

# clock tree
MACRO_GATE_CELL := ICGx5_ASAP7_75t_R
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
CTS_BUFFERS := BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 50
HOLD_MARGIN := 10
MAX_HOLD_BUFFER_PERCENT := 20
MIN_CLOCK_LAYER := M4

# routing
ROUTING_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64
# timing ECO on the routed database (flow/scripts/eco.tcl): threshold-voltage swaps in
# place, then, if misses remain and ECO_REROUTE is 1, buffers and a new detailed route
ECO_REPAIR := 1
ECO_REROUTE := 1
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 0
ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_L
# slew (ps) that the buffering repair before the new detailed route works to, 10% under
# the kit's 320 ps limit
ECO_SLEW_TARGET := 288
# scan-enable and test-mode nets of more than ECO_SPLIT_LOADS loads, and other signal
# nets of as many whose slowest load reads over ECO_SPLIT_SLEW (ps, half the limit) after
# the first route, are split by the same repair into parts of at most ECO_SPLIT_PART, each
# behind an ECO_SPLIT_BUFFER
ECO_SPLIT_LOADS := 24
ECO_SPLIT_SLEW := 160
ECO_SPLIT_PART := 16
ECO_SPLIT_BUFFER := BUFx6f_ASAP7_75t_L

# fill and layout
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# settings whose change reruns the stages
STAGE_SETTINGS := VT_TAGS DONT_USE_CELLS SYNTH_VT_TAGS ABC_SCRIPT CLOCK_PERIOD SYNTH_PARAMS SYNTH_DROP_PARAMS \
  FLOW_MODE CORNERS UNTIMED_ENDPOINTS PORT_BUFFER CELL_PAD SETUP_MARGIN MAX_UTILIZATION CORE_UTILISATION CORE_ASPECT \
  CORE_MARGIN MACRO_HALO SCAN_CHAINS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_GATE_CELL CTS_ROOT_BUFFER \
  CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN MAX_HOLD_BUFFER_PERCENT MIN_CLOCK_LAYER \
  ROUTING_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS
