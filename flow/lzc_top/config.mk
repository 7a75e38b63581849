# lzc_top

DESIGN := lzc_top
LANE_VIEWS := $(BUILD_DIR)/lzc_lane/views

# synthesis: the lanes are hard macros
# The register file's view is read too, so that the lane's RTL, read for its ports, parses.
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib
SYNTH_BLACKBOXES := lzc_icg lzc_lane
SYNTH_DROP_PARAMS := lzc_lane DECODE_OPS
SYNTH_MACRO_LIBS := $(MACRO_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_MACRO_LIBS := $(LANE_VIEWS)/lzc_lane_slow.lib
FAST_MACRO_LIBS := $(LANE_VIEWS)/lzc_lane_fast.lib
TYPICAL_MACRO_LIBS := $(LANE_VIEWS)/lzc_lane_typical.lib

# floorplan: 354 x 328 um (1.08:1)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(LANE_VIEWS)/lzc_lane.lef
DIE_AREA := 0 0 354 328
CORE_AREA := 1.08 1.08 352.92 326.97
MACRO_HALO := 2
SCAN_CHAINS := clk_core {16 17 18 19 20 21 22} clk_cfg {23}

# placement
PLACE_DENSITY := 0.65

# routing (M8 and M9 carry power only)
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
