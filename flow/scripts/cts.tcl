# Clock tree, then setup and hold repair with propagated clocks

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/3_place.odb
set_thread_count $::env(NUM_CORES)
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# tree
source $::env(BLOCK_FLOW_DIR)/clock.tcl
before_clock_tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement

write_db $::env(BLOCK_DIR)/4_0_tree.odb

# From here the clocks are propagated, and the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
after_clock_tree
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_min_period >> $reports/cts_skew.rpt
puts "after the tree"
report_worst_slack -max
report_worst_slack -min

# setup, then hold at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 20 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(MAX_HOLD_BUFFER_PERCENT)
detailed_placement
check_rows $reports/cts_check_placement.json

global_connect
estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
write_db $::env(BLOCK_DIR)/4_cts.odb
