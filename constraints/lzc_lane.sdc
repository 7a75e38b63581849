# lzc_lane constraints in ps and fF, for the mode named by SIGNOFF_MODE

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lzc_lane.sdc: no mode $mode"
}

# clk_core
if {$mode eq "func"} {
  set core_period 909
} else {
  set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so its delays are derated by 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
if {$mode eq "func"} {
  # Scan and the memory write guard are off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift holds every scan mux on the chain and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# Timing views are written without a driver, because write_timing_model would add the
# clock port's driver delay to every arc of the lane.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port is registered on both sides of the lane edge. The derivation of the split
# is in flow/lzc_lane/budgets.txt.
if {$mode eq "func"} {
  set input_max 450
  set output_max 450
} else {
  set input_max 5000
  set output_max 5000
}
set inputs [get_ports {rst_core_n scan_in[*] cmd_valid cmd_mode cmd_length[*] cmd_tag[*] src_valid src_data[*] dst_ready rsp_ready}]
set outputs [get_ports {scan_out[*] cmd_ready src_ready dst_valid dst_data[*] dst_last rsp_valid rsp_status[*] rsp_length[*] rsp_tag[*]}]
set_input_delay {*}$core -max $input_max $inputs
set_input_delay {*}$core -min 15 $inputs
set_output_delay {*}$core -max $output_max $outputs
set_output_delay {*}$core -min 0 $outputs
