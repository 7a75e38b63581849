# lzc_lane macros, pins and placement blockages

source $::env(FLOW_DIR)/scripts/macros.tcl
lassign [core_box] core_left core_bottom core_right core_top
lassign [macro_size [find_macro *u_ht0*]] macro_width macro_height

# page buffer copy 0: west column, mirrored so that its pins face east
# Each column runs e0, o0, e1, o1 from the north, so the two words of an unaligned
# read sit in neighbouring macros.
set row 3
foreach name {e0 o0 e1 o1} {
  set inst [find_macro *u_pb0_$name*]
  place_macro -macro_name [$inst getName] -location [list $core_left [expr {$core_bottom + $row * $macro_height}]] -orientation MY
  incr row -1
}

# page buffer copy 1: east column, pins facing west
set row 3
foreach name {e0 o0 e1 o1} {
  set inst [find_macro *u_pb1_$name*]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $macro_width}] [expr {$core_bottom + $row * $macro_height}]] -orientation R0
  incr row -1
}

# hash banks back to back at the south end of the centre, pins facing out
set site_width 0.054
set centre [snap [expr {($core_left + $core_right) / 2}] $core_left $site_width]
place_macro -macro_name [[find_macro *u_ht0*] getName] -location [list [expr {$centre - $macro_width}] $core_bottom] -orientation R0
place_macro -macro_name [[find_macro *u_ht1*] getName] -location [list $centre $core_bottom] -orientation MY

# pins
place_ordered_pins $::env(FLOW_DIR)/pin_order.txt

# pin channels
# Cells are held to 40% density in a 5 um strip along every pin edge, so the
# 64-bit buses keep their M4 escape tracks.
set strip 5.0
set west_column_edge [expr {$core_left + $macro_width}]
set east_column_edge [expr {$core_right - $macro_width}]
set column_top [expr {$core_bottom + 4 * $macro_height}]
create_blockage -region [list $west_column_edge $core_bottom [expr {$west_column_edge + $strip}] $column_top] -max_density 40
create_blockage -region [list [expr {$east_column_edge - $strip}] $core_bottom $east_column_edge $column_top] -max_density 40

# The hash banks' write mask and enable pins lie in the top 12 um of each bank. That
# stretch is kept for the ECO that gates the write enables, so the strip below it is
# ordinary and the region beside it is held to 25%.
set write_pins_bottom [expr {$core_bottom + 21.6}]
set bank_top [expr {$core_bottom + $macro_height + 2.0}]
set hash_west_edge [expr {$centre - $macro_width}]
set hash_east_edge [expr {$centre + $macro_width}]
set eco_width 10.0
create_blockage -region [list [expr {$hash_west_edge - $strip}] $core_bottom $hash_west_edge $write_pins_bottom] -max_density 40
create_blockage -region [list $hash_east_edge $core_bottom [expr {$hash_east_edge + $strip}] $write_pins_bottom] -max_density 40
create_blockage -region [list [expr {$hash_west_edge - $eco_width}] $write_pins_bottom $hash_west_edge $bank_top] -max_density 25
create_blockage -region [list $hash_east_edge $write_pins_bottom [expr {$hash_east_edge + $eco_width}] $bank_top] -max_density 25
