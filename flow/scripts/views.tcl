# Abstract and timing view of a partition for the level above, one corner a session
# VIEW_SET place gives the placed views, with ideal clocks, that the top's placement reads.
# VIEW_SET cts gives the views after the lane's tree, whose clock insertion the top's tree
# and routing allow for. VIEW_SET final gives the routed and extracted views for sign-off.

source $::env(FLOW_DIR)/scripts/open.tcl
set corner $::env(CORNERS)
if {$::env(VIEW_SET) eq "final"} {
  open_block $::env(BLOCK_DIR)/6_final.odb 1
  read_spef $::env(BLOCK_DIR)/6_final.spef
  set views $::env(BLOCK_DIR)/views
} elseif {$::env(VIEW_SET) eq "cts"} {
  open_block $::env(BLOCK_DIR)/4_cts.odb 1
  estimate_parasitics -placement
  set views $::env(BLOCK_DIR)/views_cts
} else {
  open_block $::env(BLOCK_DIR)/3_place.odb
  estimate_parasitics -placement
  set views $::env(BLOCK_DIR)/views_place
}

file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
