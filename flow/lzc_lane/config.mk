# lzc_lane partition

DESIGN := lzc_lane

# synthesis
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_BLACKBOXES := lzc_icg
SYNTH_MACRO_LIBS := $(MACRO_LIBS)

# floorplan: 78 x 156 um (1:2), with the core two rows and ten sites inside the edge
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
DIE_AREA := 0 0 78 156
CORE_AREA := 0.54 0.54 77.46 155.46
MACRO_HALO := 2
SCAN_CHAINS := clk_core {0 1 2 3}

# placement
PLACE_DENSITY := 0.60

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
