# Abstract and timing view of a routed partition for the level above, one corner a session

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/6_final.odb 1
read_spef $::env(BLOCK_DIR)/6_final.spef

set corner $::env(CORNERS)
set views $::env(BLOCK_DIR)/views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
