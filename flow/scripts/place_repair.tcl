# Electrical and setup repair after global placement

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/3_1_place_gp.odb
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design
repair_tie_fanout -separation 2 $::env(TIELO_CELL)/L
repair_tie_fanout -separation 2 $::env(TIEHI_CELL)/H

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)

report_worst_slack -max
report_tns
write_db $::env(BLOCK_DIR)/3_2_place_repair.odb
