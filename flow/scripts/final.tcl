# Fill, hand-off netlist and DEF, extraction and final timing

source $::env(FLOW_DIR)/scripts/open.tcl

# The port budgets count from the register nearest the mean clock arrival, which the SDC
# picks when it is read, and OpenSTA can't replace a delay with a reference pin. So the
# SDC is read once the extracted parasitics are in, not when the database is opened.
rename read_constraints read_constraints_now
proc read_constraints {} {}
open_block $::env(BLOCK_DIR)/5_3_eco.odb 1
rename read_constraints {}
rename read_constraints_now read_constraints
set_thread_count $::env(NUM_CORES)
set reports $::env(BLOCK_DIR)/reports

# The placement blockages beside the macros guided the placers only. With them gone the
# fill reaches those channels, and the end caps that tapcell put there count as placed.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
check_rows $reports/final_check_placement.json
global_connect
check_supplies
write_db $::env(BLOCK_DIR)/6_final.odb
write_def $::env(BLOCK_DIR)/6_final.def
write_verilog $::env(BLOCK_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(BLOCK_DIR)/6_final_pg.v

# extraction at every loaded corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BLOCK_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BLOCK_DIR)/6_final.spef
}
read_constraints

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_hold.rpt
report_worst_slack -max > $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_tns -min >> $reports/final_summary.rpt
report_clock_skew >> $reports/final_summary.rpt
scan_case_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt
}
report_design_area >> $reports/final_summary.rpt
report_cell_usage -verbose -file $reports/final_cells.rpt
puts [exec cat $reports/final_summary.rpt]
