# Clock tree, then setup and hold repair with propagated clocks

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/3_place.odb
set_thread_count $::env(NUM_CORES)
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# macro clock gates
# A clock gate that drives a macro's clock pin has no tree below it, and ICGx1 gave that
# pin about 400 ps of slew at SS, so those gates get a strong drive.
set strong_gate [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      $inst swapMaster $strong_gate
      incr resized
      break
    }
  }
}
puts "clock gates of macros resized: $resized"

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
