# lzc_top

DESIGN := lzc_top
# The top is placed against the placed lane's timing views (no lane clock insertion, as the
# top's clocks are still ideal), and from the clock tree on it reads the routed lane's
# views, whose clock insertion the top's tree allows for. A top balanced to the views
# after the lane's tree (22 ps more insertion at SS than routed) missed hold out of the
# lanes by 49 ps at FF in flat timing (runs/runs.rst). Sign-off reads the same routed views.
VIEW_SET ?= place
LANE_VIEWS_place := $(BUILD_DIR)/lzc_lane/views_place
LANE_VIEWS_cts := $(BUILD_DIR)/lzc_lane/views
LANE_VIEWS = $(LANE_VIEWS_$(VIEW_SET))

# synthesis: the lanes are hard macros
RTL_TOP_FILES := $(sort $(wildcard rtl/top/*.sv))
# The register file's view is read too, so that the lane's RTL, read for its ports, parses.
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib
SYNTH_BLACKBOXES := lzc_icg lzc_lane
SYNTH_DROP_PARAMS := lzc_lane DECODE_OPS
SYNTH_MACRO_LIBS := $(MACRO_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_MACRO_LIBS = $(LANE_VIEWS)/lzc_lane_slow.lib
FAST_MACRO_LIBS = $(LANE_VIEWS)/lzc_lane_fast.lib
TYPICAL_MACRO_LIBS = $(LANE_VIEWS)/lzc_lane_typical.lib
PLACE_MACRO_LIBS := $(foreach corner,slow typical fast,$(LANE_VIEWS_place)/lzc_lane_$(corner).lib)
FINAL_MACRO_LIBS := $(foreach corner,slow typical fast,$(LANE_VIEWS_cts)/lzc_lane_$(corner).lib)

# floorplan
# scripts/outline.py sizes the core for the utilisation at 1.1:1 (width to height). When
# the row of lanes needs more width, the core is made wider and lower, down to 1.2:1.
# The lane's abstract is the routed lane's from the floorplan on: sign-off holds the top to
# the LEF that its layout was made with, and the placed lane's obstructions start 0.34 um
# higher (runs/top_route.rst). Its pins are the same.
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(LANE_VIEWS_cts)/lzc_lane.lef
MACRO_GDS := $(BUILD_DIR)/lzc_lane/6_final.gds
CORE_UTILISATION := 54
CORE_ASPECT := 0.909
MAX_WIDE_ASPECT := 1.2
CORE_MARGIN := 1.08
LANE_GAP := 10
LANE_ROW_MARGIN := 10
MACRO_HALO := 2
SCAN_CHAINS := clk_core {16 17 18 19 20 21 22} clk_cfg {23}

# placement
PLACE_DENSITY := 0.65

# routing (M8 and M9 carry power only)
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# clock tree
# The tree and global-route stages keep 5 ps of hold in place of 10, because their wire
# estimates are fitted to the routed top's SPEF (clock arrival within about 23 ps, spread
# 6 ps). With 10 the top took 3,588 hold buffers, with 5 it took 2,727 (runs/top_tree.rst).
# What extraction still shows is repaired by the ECO stage.
HOLD_MARGIN := 5
MAX_HOLD_BUFFER_PERCENT := 40

# ECO
# The routed top misses hold on scan links behind one gated branch and slew on a few
# nets, both seen only after extraction (runs/top_rebuild.rst), so the ECO stage repairs
# them with extracted parasitics and routes the top again in detail. Hold keeps 5 ps,
# since the final timing reads the lanes from their views.
ECO_REPAIR := 1
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 5
