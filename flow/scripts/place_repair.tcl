# Electrical and setup repair after global placement

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/3_1_place_gp.odb
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

# port buffers
# buffer_ports leaves out the inputs that case analysis holds, so scan_en and test_mode get
# a buffer each, and their case analysis is lifted while repair_design builds their trees.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# A level's own step ahead of repair_design (the top splits gates whose loads spread
# across the die).
set hook $::env(FLOW_DIR)/$::env(DESIGN)/place_hook.tcl
if {[file exists $hook]} {
  source $hook
}

# slew, capacitance and fanout
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints
foreach {cell port} [list $::env(TIELO_CELL) L $::env(TIEHI_CELL) H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# setup
# Buffer removal is skipped, because its slew estimate spent over ten minutes on the lane's
# first endpoint. Repair works on the worst 5% of failing endpoints, since repair of all of
# the lane's 5,000 or so had not finished its first pass after 25 minutes.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 5 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)

report_worst_slack -max
report_tns
write_db $::env(BLOCK_DIR)/3_2_place_repair.odb
