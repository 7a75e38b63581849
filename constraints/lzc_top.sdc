# lzc_top constraints in ps and fF, for the mode named by SIGNOFF_MODE

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lzc_top.sdc: no mode $mode"
}

# clk_core and clk_cfg
# clk_cfg is divided by two from clk_core outside the block with rising edges aligned, so
# both clocks start at 0 and every path between them is timed as an ordinary path.
if {$mode eq "func"} {
  set core_period 909
  set cfg_period 1818
} else {
  set core_period 10000
  set cfg_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging SRAM has a typical view only, so its delays are derated by 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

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
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

set noc_inputs [get_ports {noc_awready noc_wready noc_bvalid noc_bid[*] noc_bresp[*] noc_arready noc_rvalid noc_rid[*] noc_rdata[*] noc_rresp[*] noc_rlast}]
set noc_outputs [get_ports {noc_awvalid noc_awid[*] noc_awaddr[*] noc_awlen[*] noc_wvalid noc_wdata[*] noc_wstrb[*] noc_wlast noc_bready noc_arvalid noc_arid[*] noc_araddr[*] noc_arlen[*] noc_rready}]
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set status_outputs [get_ports {irq sts_lane_busy[*] sts_desc_level[*] sts_cmpl_level[*]}]

# The lane chains and the top's clk_core chains use scan_in[22:0], and scan_in[23] carries the clk_cfg chain.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$bit\]"]
}

if {$mode eq "func"} {
  # NoC AXI4 manager
  set_input_delay {*}$core -max 360 $noc_inputs
  set_input_delay {*}$core -min 0 $noc_inputs
  set_output_delay {*}$core -max 360 $noc_outputs
  set_output_delay {*}$core -min 0 $noc_outputs

  # AXI4-Lite subordinate
  set_input_delay {*}$cfg -max 910 $cfg_inputs
  set_input_delay {*}$cfg -min 0 $cfg_inputs
  set_output_delay {*}$cfg -max 910 $cfg_outputs
  set_output_delay {*}$cfg -min 0 $cfg_outputs

  # interrupt and status
  set_output_delay {*}$core -max 410 $status_outputs
  set_output_delay {*}$core -min 0 $status_outputs

  # resets
  # rst_core_n comes from the chip's reset synchroniser beside the west edge, so it gets
  # 200 ps. The pin itself reaches flops across the whole die, up to 650 um away.
  set_input_delay {*}$core -max 200 [get_ports rst_core_n]
  set_input_delay {*}$core -min 0 [get_ports rst_core_n]
  set_input_delay {*}$cfg -max 910 [get_ports rst_cfg_n]
  set_input_delay {*}$cfg -min 0 [get_ports rst_cfg_n]

  # scan ports
  # The chip's test controller holds them from registers beside the west edge, so they get
  # 100 ps. The lanes' chains are reached over wires of up to 450 um across the top.
  set_input_delay {*}$core -max 100 $core_scan_inputs
  set_input_delay {*}$core -min 0 $core_scan_inputs
  set_output_delay {*}$core -max 100 $core_scan_outputs
  set_output_delay {*}$core -min 0 $core_scan_outputs
  set_input_delay {*}$cfg -max 900 [get_ports {scan_in[23]}]
  set_input_delay {*}$cfg -min 0 [get_ports {scan_in[23]}]
  set_output_delay {*}$cfg -max 900 [get_ports {scan_out[23]}]
  set_output_delay {*}$cfg -min 0 [get_ports {scan_out[23]}]
} else {
  # Shift runs every port at half of the 10 ns cycle.
  set core_inputs [concat $noc_inputs [get_ports rst_core_n] $core_scan_inputs]
  set core_outputs [concat $noc_outputs $status_outputs $core_scan_outputs]
  set cfg_inputs [concat $cfg_inputs [get_ports {rst_cfg_n scan_in[23]}]]
  set cfg_outputs [concat $cfg_outputs [get_ports {scan_out[23]}]]
  set_input_delay {*}$core -max 5000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 5000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$cfg -max 5000 $cfg_inputs
  set_input_delay {*}$cfg -min 0 $cfg_inputs
  set_output_delay {*}$cfg -max 5000 $cfg_outputs
  set_output_delay {*}$cfg -min 0 $cfg_outputs
}
