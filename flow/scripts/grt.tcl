# Global routing and repair with global-route parasitics

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/4_cts.odb 1
set_thread_count $::env(NUM_CORES)
set reports $::env(BLOCK_DIR)/reports

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_worst_slack -min

# A level's own clock corrections with global-route parasitics (lzc_top: grt_hook.tcl)
if {[file exists $::env(BLOCK_FLOW_DIR)/grt_hook.tcl]} {
  source $::env(BLOCK_FLOW_DIR)/grt_hook.tcl
  after_global_route
}

# electrical repair
# Extraction can read more slew than global-route parasitics do, so a level's hook may
# set a margin (in percent) in ::grt_slew_margin and ::grt_cap_margin.
set slew_margin [expr {[info exists ::grt_slew_margin] ? $::grt_slew_margin : 0}]
set cap_margin [expr {[info exists ::grt_cap_margin] ? $::grt_cap_margin : 0}]
# repair_design skips nets that case analysis holds constant, which left the scan-enable
# tree's far loads over the slew limit after extraction on the rebuilt lane of 88320fa
# (runs/lane_rebuild.rst). Its case analysis is lifted for the repair, as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# setup and hold
# Global-route parasitics read the lane of 81bda48 at -43 ps (1,089 endpoints) where the
# tree's placement estimate read -2 ps. Repair of the worst 20% of those endpoints left
# -4.51 ps on 51 endpoints (runs/lane_area.rst), so every failing endpoint is repaired here.
# Extraction read 2.2 ps less setup than global route on the lane of ab691fd
# (runs/lane_compress.rst), so the repair aims 5 ps above the stage margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN) + 5}] -repair_tns 100 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(MAX_HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_rows $reports/grt_check_placement.json

# antennas before detailed routing
repair_antennas -iterations 3 -ratio_margin 20
check_rows $reports/grt_check_placement.json

global_connect
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
scan_case_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt
}
write_db $::env(BLOCK_DIR)/5_1_grt.odb
