# Detailed routing and antenna repair

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/5_1_grt.odb 1
set_thread_count $::env(NUM_CORES)
set reports $::env(BLOCK_DIR)/reports

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set route_args [list -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# Diodes and reroutes until no net breaks the antenna rule, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/route_antennas.rpt]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(BLOCK_DIR)/5_2_route.odb
