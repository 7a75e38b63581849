# Floorplan stage: outline, scan flops, macros, pins, taps and power grid

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
source $::env(FLOW_DIR)/scripts/pins.tcl
open_block $::env(BLOCK_DIR)/1_synth.v

# outline, as derived from the netlist by scripts/outline.py
source $::env(BLOCK_DIR)/outline.tcl
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis buffers are removed here, so the resizer buffers from placed positions.
remove_buffers

# scan flops
replace_scan_flops

# macros, pins and blockages of the block
source $::env(BLOCK_FLOW_DIR)/floorplan.tcl
check_macros

# macro halos
# The rows that tapcell cuts around the macros only bind the detailed placer, so global
# placement also gets a hard blockage over each macro, MACRO_HALO beyond its edges.
source $::env(FLOW_DIR)/scripts/macros.tcl
lassign [core_box] core_left core_bottom core_right core_top
set halo $::env(MACRO_HALO)
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [$box xMin] / double($units) - $halo)}] \
    [expr {max($core_bottom, [$box yMin] / double($units) - $halo)}] \
    [expr {min($core_right, [$box xMax] / double($units) + $halo)}] \
    [expr {min($core_top, [$box yMax] / double($units) + $halo)}]]
}

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# power grid
source $::env(BLOCK_FLOW_DIR)/pdn.tcl
pdngen
check_supplies

write_db $::env(BLOCK_DIR)/2_floorplan.odb
