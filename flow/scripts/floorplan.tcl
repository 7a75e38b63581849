# Floorplan stage: outline, scan flops, macros, pins, taps and power grid

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
source $::env(FLOW_DIR)/scripts/pins.tcl
open_block $::env(BLOCK_DIR)/1_synth.v

# outline
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis buffers are removed here, so the resizer buffers from placed positions.
remove_buffers

# scan flops
replace_scan_flops

# macros, pins and blockages of the block
source $::env(BLOCK_FLOW_DIR)/floorplan.tcl
check_macros

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# power grid
source $::env(BLOCK_FLOW_DIR)/pdn.tcl
pdngen
check_supplies

write_db $::env(BLOCK_DIR)/2_floorplan.odb
