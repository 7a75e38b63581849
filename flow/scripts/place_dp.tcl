# Detailed placement and placed reports

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/3_2_place_repair.odb
set_thread_count $::env(NUM_CORES)

detailed_placement
optimize_mirroring

set reports $::env(BLOCK_DIR)/reports
file mkdir $reports
check_rows $reports/check_placement.json
check_macros

# Cells that repair added join the supplies here.
global_connect
check_supplies
write_db $::env(BLOCK_DIR)/3_place.odb

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_endpoints.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_design_area
report_cell_usage -verbose -file $reports/place_cells.rpt
source $::env(FLOW_DIR)/scripts/report_paths.tcl
report_path_depths 20 $reports/place_paths.rpt
