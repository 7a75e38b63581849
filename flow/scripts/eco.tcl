# Timing ECO on the routed database, with extracted parasitics
#
# First in place: threshold-voltage swaps keep each cell's footprint and pins, so the
# routing stays as it is. Setup takes faster cells on its failing paths, slew a faster
# driver, and hold slower cells on its failing paths where their setup slack allows.
# If that closes setup, hold and slew, the database goes on with its wires.
#
# Otherwise the repair goes on with buffers and sizing, the changed nets are routed
# globally, and every signal net is routed again in detail inside the new guides. A first
# version kept the wires of the nets it had not touched and routed only the changed ones.
# The detailed router lays every net that has guides again, so the new routes ran over
# the old wires and the lane's ECO ended with millions of shorts and broken nets
# (runs/lane_route.rst). So every signal net's wires are destroyed and the guides kept,
# which costs about as much as the first detailed route.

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
scan_case_free {
  report_check_types -max_slew -max_capacitance -violators
}

# In-place phase
# Cells of the three threshold voltages share their layout but for the implant, so a swap
# needs no legalisation and no routing. From slow to fast: R, L, SL.
set vt_order {R L SL}
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}
# Swaps an instance (a timing object) to the next threshold voltage in a direction (1
# faster, -1 slower); gives the master it had, or "" when there is none to swap to.
proc vt_step {cell direction} {
  if {[dict exists $::reference_cells [get_full_name $cell]]} {
    return ""
  }
  set master [get_property $cell ref_name]
  set vt [vt_of $master]
  if {$vt eq ""} {
    return ""
  }
  set index [expr {[lsearch $::vt_order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_[lindex $::vt_order $index]" target
  set new [[ord::get_db] findMaster $target]
  if {$new eq "NULL"} {
    return ""
  }
  replace_cell $cell $target
  return $master
}
proc vt_back {cell master} {
  replace_cell $cell $master
}
proc worst_pin_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin $kind])}]
  }
  return $worst
}
# pins over the slew limit, from the checks report; a report that can't be read stops the stage
proc slew_violators {} {
  scan_case_free {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set count [sta::max_slew_violation_count]
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  if {$count > 0 && [llength $pins] == 0} {
    error "ECO: $count slew violations, but none read from the report"
  }
  return $pins
}
# Worst slack of each kind from the path search. After cell swaps in this session,
# worst_slack gave -1,108.6 ps on the top, where the path search and a new session both
# read +18.5 ps (an input budget that counts from a reference register's arrival).
proc worst_path_slack {kind} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}
proc remaining {} {
  return [list [worst_path_slack max] [worst_path_slack min] [llength [slew_violators]]]
}

# The SDC's port budgets count from reference registers that it picked when it was read
# (at_mean_arrival); those keep their cells.
set reference_cells {}
foreach key [array names ::clock_arrival::chosen] {
  dict set reference_cells [get_full_name [get_cells -of_objects $::clock_arrival::chosen($key)]] 1
}
puts "ECO: reference registers kept: [dict keys $reference_cells]"

# Swaps made in this session go to a list that eco_swaps.tcl applies to the routed
# database in a session of its own. Here the global router follows every edit, and at
# -end_incremental it dropped the detailed wires of each net on a swapped cell (35 nets
# open on the lane of 5dd8cb4), while a swap by odb alone keeps them.
set swap_file $::env(BLOCK_DIR)/5_3_eco_swaps.txt
file delete $swap_file
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc write_swaps {} {
  set out [open $::swap_file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $::masters_before [$inst getName]] ne $master} {
      puts $out "[$inst getName] $master"
      incr count
    }
  }
  close $out
  puts "ECO: $count swaps written to $::swap_file"
}

global_route -start_incremental

# setup: faster cells on the failing paths
# The resizer gives the nets of each cell it swaps global-route parasitics, which read
# faster than their extracted wires: on the lane of 5dd8cb4 its swaps read +0.03 ps here
# and -8.5 ps in a new session. So the extracted parasitics are read again after each
# round, and the next round starts from them.
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BLOCK_DIR)/5_3_eco_input.spef
  }
}
for {set round 0} {$round < 6} {incr round} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp \
    -repair_tns 100
  read_extracted
  set setup_now [worst_path_slack max]
  puts [format "ECO setup round %d: %.1f ps with extracted parasitics" $round [expr {$setup_now * 1e12}]]
  if {$setup_now >= $::env(ECO_SETUP_MARGIN) * 1e-12} {
    break
  }
}

# slew: a faster driver, two rounds
set swaps_slew 0
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -quiet -of_objects $driver]
      if {$cell ne ""} {
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  foreach cell [dict values $drivers] {
    if {[vt_step $cell 1] ne ""} {
      incr swaps_slew
    }
  }
}

# hold: slower cells on each failing path, from its end back to the launching register,
# where that leaves the cell's own setup slack above the margin
# Registers keep their cells. On the lane of 5e763c5 this session read 5.3 ps of hold
# after six scan flops went from L to R, where a new session on the result read -9.3 ps
# (runs/lane_rebuild.rst).
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set swaps_hold 0
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    set chain {}
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        break
      }
      set master [[sta::sta_to_db_inst $cell] getMaster]
      set register [expr {[$master isBlock] || [string match {*DF*} [$master getName]]}]
      if {[get_property $pin direction] eq "output" && !$register} {
        lappend chain $cell
      } elseif {$register && [get_property $pin direction] ne "output"} {
        # the launching register's clock pin
        break
      }
    }
    lappend ends [list [get_full_name [$path_end pin]] [lmap cell $chain {get_full_name $cell}]]
  }
  if {[llength $ends] == 0} {
    break
  }
  set swapped 0
  foreach end $ends {
    lassign $end end_name chain
    foreach name $chain {
      set cell [sta::find_instance $name]
      if {[get_property [sta::find_pin $end_name] slack_min] >= $hold_margin} {
        break
      }
      set before [vt_step $cell -1]
      if {$before eq ""} {
        continue
      }
      if {[worst_pin_slack $cell slack_max] < $setup_margin} {
        vt_back $cell $before
      } else {
        incr swapped
      }
    }
  }
  incr swaps_hold $swapped
  if {$swapped == 0} {
    break
  }
}
global_route -end_incremental
read_extracted
puts "ECO in place: $swaps_slew drivers faster for slew, $swaps_hold cells slower for hold"
lassign [remaining] setup_left hold_left slew_left
puts [format "ECO in place leaves setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [expr {$setup_left * 1e12}] [expr {$hold_left * 1e12}] $slew_left]
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
if {$setup_left >= 0 && $hold_left >= 0 && $slew_left == 0} {
  scan_case_free {
    report_check_types -max_slew -max_capacitance -violators
  }
  write_swaps
  exit
}
if {!$::env(ECO_REROUTE)} {
  puts "ECO: misses remain, and ECO_REROUTE is 0, so the routed database goes on with the swaps"
  write_swaps
  exit
}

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

# The scan-enable and test-mode trees: the nets of the ports and of every buffer or
# inverter that they drive, down to the registers.
proc tree_nets {ports} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict values $found]
}
# A net's load pins, halved along the longer side of their box until each part holds at
# most limit pins
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend points [list $load $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [load_groups [lrange $sorted $half end] $limit]]
}
# A net of more than max_loads loads is split into parts of at most part_loads, each
# driven by a buffer at its centre that the net feeds: every net of the scan-enable and
# test-mode trees, and every other signal net whose slowest load reads over slew_floor
# (ps) with the first route's parasitics. Clock nets and nets of a port are left alone.
# A reroute of every net moves the slew of such a net by more than any margin: on the
# top, one tree net of 72 loads went from 310 ps after the first route to 342 ps after
# the ECO's (8a16380), one of 91 loads within about 10 x 8 um from 245 to 347 ps, chained
# through 5.9 kohm of lower metal (6574add), and with the trees split, a select line of
# 119 loads from 284 to 375 ps (a7500a8) (runs/queue_rebuild.rst).
proc split_nets {ports max_loads part_loads slew_floor} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set tree {}
  foreach db_net [tree_nets $ports] {
    dict set tree [$db_net getName] 1
  }
  set chosen {}
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK} ||
        [llength [$db_net getBTerms]] > 0 || [llength [$db_net getITerms]] <= $max_loads} {
      continue
    }
    set clocked 0
    foreach iterm [$db_net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      continue
    }
    set net [sta::find_net [$db_net getName]]
    if {$net eq ""} {
      error "ECO: no timing net for [$db_net getName]"
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $max_loads} {
      continue
    }
    if {![dict exists $tree [$db_net getName]]} {
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      }
      if {$worst <= $slew_floor} {
        continue
      }
    }
    lappend chosen [list $net $loads [dict exists $tree [$db_net getName]]]
  }
  set nets {0 0}
  set count 0
  foreach item $chosen {
    lassign $item net loads in_tree
    lset nets $in_tree [expr {[lindex $nets $in_tree] + 1}]
    foreach group [load_groups $loads $part_loads] {
      set x 0.0
      set y 0.0
      foreach load $group {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $net -load_pins $group \
        -location [list [expr {$x / $n / $units}] [expr {$y / $n / $units}]] \
        -buffer_name eco_split_$count -net_name eco_split_net_$count
      incr count
    }
  }
  puts "ECO: [lindex $nets 1] scan-enable and test-mode nets and [lindex $nets 0] others of more than\
    $max_loads loads split by $count buffers"
}

global_route -start_incremental

# edits
# Pin swaps and clones move loads between nets of unchanged cells, so they are left out.
# The scan-enable and test-mode trees are repaired too, with their case analysis lifted.
# Both repairs work to ECO_SLEW_TARGET, below the kit's slew limit: the detailed route of
# every net that follows moves each net's slew, and on the top it took a 72-load
# scan-enable net from 310 ps, under the 320 ps limit here, to 342 ps (runs/queue_rebuild.rst).
# The design-wide limit is then lifted again, so that the library's limits hold.
scan_case_free {
  split_nets {scan_en test_mode} $::env(ECO_SPLIT_LOADS) $::env(ECO_SPLIT_PART) $::env(ECO_SPLIT_SLEW)
  set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  repair_design

  # A long wire on the thin lower metals can slow a far load's edge well past its driver's,
  # which the resizer's estimate for the net doesn't show. The far loads of such a net get
  # a buffer of their own, placed half way from the driver to their centre, so that each
  # half of the wire is driven by its own cell. A buffer at the far loads' centre left the
  # whole wire ahead of it, and its input read up to 714 ps (runs/rebuild.rst).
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
    set x [expr {$x / $n}]
    set y [expr {$y / $n}]
    set driver [sta::sta_to_db_net $net]
    set driver_term [$driver getFirstOutput]
    if {$driver_term ne "NULL"} {
      lassign [$driver_term getAvgXY] found driver_x driver_y
    } elseif {[llength [$driver getBTerms]] > 0} {
      set bbox [[lindex [[lindex [$driver getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
      set driver_y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
    } else {
      set driver_x $x
      set driver_y $y
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -load_pins $loads \
      -location [list [expr {($x + $driver_x) / 2 / $units}] [expr {($y + $driver_y) / 2 / $units}]] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    incr count
  }
  puts "ECO: $count buffers for far loads"
  set_max_transition 1e9 [current_design]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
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
puts "ECO: [dict size $touched] nets changed"
if {[dict size $touched] == 0} {
  global_route -end_incremental
  write_db $::env(BLOCK_DIR)/5_3_eco.odb
  exit
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
check_rows $reports/eco_check_placement.json
global_connect

# every signal net's wires, with the guides kept
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets destroyed"

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antennas.rpt]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(BLOCK_DIR)/5_3_eco.odb
