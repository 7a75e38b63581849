# lzc_top lanes, staging macros, pins and placement blockages

source $::env(FLOW_DIR)/scripts/macros.tcl
lassign [core_box] core_left core_bottom core_right core_top
set site_width 0.054
set row_height 0.27

# lanes: a row along the south edge, all R0, 10 um apart, north edges facing the spine
lassign [macro_size [find_macro u_lane0]] lane_width lane_height
# place_macro moves each lane onto the routing tracks of its pins, by a few hundredths of
# a um either way, so the lanes are set 9.8 um apart to keep every channel within 10 um.
set gap 9.8
set row_width [expr {4 * $lane_width + 3 * $gap}]
set row_left [snap [expr {($core_left + $core_right - $row_width) / 2}] $core_left $site_width]
set pitch [snap [expr {$lane_width + $gap}] 0 $site_width]
foreach lane {0 1 2 3} {
  set x [expr {$row_left + $lane * $pitch}]
  place_macro -macro_name u_lane$lane -location [list $x $core_bottom] -orientation R0
}

# staging macros: the input pair centred on the west quarter of the spine and the output
# pair on the east quarter, each pair mirrored so that its pins face the gearboxes between
# them, and both midway between the lanes and the north edge
lassign [macro_size [find_macro *u_stage_in0*]] stage_width stage_height
set pair_gap 50.0
set pair_width [expr {2 * $stage_width + $pair_gap}]
set core_width [expr {$core_right - $core_left}]
set west_pair_left [snap [expr {$core_left + $core_width / 4 - $pair_width / 2}] $core_left $site_width]
set east_pair_left [snap [expr {$core_left + 3 * $core_width / 4 - $pair_width / 2}] $core_left $site_width]
set lane_top [expr {$core_bottom + $lane_height}]
set stage_bottom [snap [expr {($lane_top + $core_top - $stage_height) / 2}] $core_bottom $row_height]
foreach {name left orientation} [list \
    in0 $west_pair_left MY \
    in1 [expr {$west_pair_left + $stage_width + $pair_gap}] R0 \
    out0 $east_pair_left MY \
    out1 [expr {$east_pair_left + $stage_width + $pair_gap}] R0] {
  set inst [find_macro *u_stage_$name*]
  place_macro -macro_name [$inst getName] -location [list $left $stage_bottom] -orientation $orientation
}

# pins
place_ordered_pins $::env(FLOW_DIR)/pin_order.txt

# pin channels
# Cells are held to 40% density in a 5 um strip along each staging macro's pin edge,
# where the 256-bit buses leave on M4.
set strip 5.0
set stage_top [expr {$stage_bottom + $stage_height}]
foreach left [list $west_pair_left $east_pair_left] {
  set west_pins [expr {$left + $stage_width}]
  set east_pins [expr {$left + $stage_width + $pair_gap}]
  create_blockage -region [list $west_pins $stage_bottom [expr {$west_pins + $strip}] $stage_top] -max_density 40
  create_blockage -region [list [expr {$east_pins - $strip}] $stage_bottom $east_pins $stage_top] -max_density 40
}
