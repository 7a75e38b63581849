# Global placement and scan chain stitching

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
open_block $::env(BLOCK_DIR)/2_floorplan.odb
check_macros

set_thread_count $::env(NUM_CORES)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# The stage's database is legalised, so the floorplan check that CI runs on it sees the
# cells where they can stand. Global placement alone left 323 cells in the macro halos.
detailed_placement

# Chains follow placed positions, so the stitching waits for global placement. The
# scan inputs are only constrained once they are stitched.
stitch_scan_chains
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(BLOCK_DIR)/3_1_place_gp.odb
