# Timing ECO on the routed database
# Repair with extracted parasitics, then reroute only the nets whose pins changed or moved.

source $::env(FLOW_DIR)/scripts/open.tcl

# The SDC picks its reference registers when it is read, so it waits for the parasitics.
rename read_constraints read_constraints_now
proc read_constraints {} {}
open_block $::env(BLOCK_DIR)/5_2_route.odb 1
rename read_constraints {}
rename read_constraints_now read_constraints
set_thread_count $::env(NUM_CORES)
set reports $::env(BLOCK_DIR)/reports
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the routed database holds no global routes"
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BLOCK_DIR)/5_3_eco_input.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BLOCK_DIR)/5_3_eco_input.spef
}
read_constraints
puts "before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Every instance's master and place, and every net's pins, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set wired [$net getName] [net_pins $net]
}

global_route -start_incremental

# edits
# Pin swaps and clones move loads between nets of unchanged cells, so they are left out.
repair_design

# A long wire on the thin lower metals can slow a far load's edge well past its driver's,
# which the resizer's estimate for the net doesn't show. The far loads of such a net get
# a buffer of their own, placed at their centre.
report_check_types -max_slew -violators > $reports/eco_slew_before.rpt
set far {}
set far_nets {}
set slew_file [open $reports/eco_slew_before.rpt]
foreach line [split [read $slew_file] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [sta::find_pin $name]
    set net [get_nets -of_objects $pin]
    dict lappend far [get_full_name $net] $pin
    dict set far_nets [get_full_name $net] $net
  }
}
close $slew_file
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
dict for {name pins} $far {
  set net [dict get $far_nets $name]
  set limit [expr {0.8 * [lindex [lsort -real [lmap pin $pins {get_property $pin slew_max_rise}]] 0]}]
  set loads {}
  set x 0.0
  set y 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {max([get_property $load slew_max_rise], [get_property $load slew_max_fall]) >= $limit} {
      lappend loads $load
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
  }
  set n [llength $loads]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -load_pins $loads \
    -location [list [expr {$x / $n / $units}] [expr {$y / $n / $units}]] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  incr count
}
puts "ECO: $count buffers for far loads"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(MAX_HOLD_BUFFER_PERCENT)

# Only new and resized cells move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to reroute: new nets, nets whose pins changed, and nets of cells that moved or changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to reroute"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
check_rows $reports/eco_check_placement.json
global_connect

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antennas.rpt]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(BLOCK_DIR)/5_3_eco.odb
