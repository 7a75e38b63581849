# slew, setup and clock balance on the final database
# The tree stage balances clk_core on wire estimates, and the routed top of a25db3b read
# its registers 636.9 to 735.2 ps at SS after extraction (skew 98.4 ps, target 60) where
# global route read a spread of about 52 ps (runs/rebuild.rst). A tree buffer whose
# registers all arrive more than the goal ahead of the latest register goes one threshold
# voltage slower (L to R, SL to L). Cells of the three voltages share their layout but for
# the implant, so the wires and the extracted parasitics stay as they are, and only the
# database, DEF and netlists are written again. The swaps stand only if setup at SS and
# hold at FF end no worse than zero or their value before.

source $::env(FLOW_DIR)/scripts/open.tcl

rename read_constraints read_constraints_now
proc read_constraints {} {}
open_block $::env(BLOCK_DIR)/6_final.odb 1
rename read_constraints {}
rename read_constraints_now read_constraints
set_thread_count $::env(NUM_CORES)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BLOCK_DIR)/6_final.spef
}
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir [expr {[info exists ::env(BALANCE_OUT)] ? $::env(BALANCE_OUT) : $::env(BLOCK_DIR)}]
set reports $out_dir/reports
file mkdir $reports

set balance_clock clk_core
set skew_goal 50e-12
set balance_rounds 4

proc worst_slack {kind corner} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# late arrival at SS of each register clock pin of the clock (macros kept apart)
proc register_arrivals {clock {macros 0}} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] != $macros} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e20} {
      dict set arrivals [get_full_name $pin] [expr {$late * 1e-12}]
    }
  }
  return $arrivals
}

# the tree cell that drives a clock pin, and the cells above it up to the root
proc tree_path {pin_name} {
  set path {}
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend path $cell
    set next "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return $path
}

proc slower_master {cell} {
  set master [[$cell getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV).*_ASAP7_75t_(SL|L)$} $master -> kind vt]} {
    return "NULL"
  }
  regsub {_ASAP7_75t_(SL|L)$} $master "_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]" target
  return [$::db findMaster $target]
}

proc report_balance {tag} {
  set arrivals [register_arrivals $::balance_clock]
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set setup [worst_slack max slow]
  set hold [worst_slack min fast]
  puts "BALANCE $tag: $::balance_clock registers [ps $low] to [ps $high] ps at SS (skew [ps [expr {$high - $low}]] ps),\
    worst setup [ps $setup] ps (slow), worst hold [ps $hold] ps (fast)"
  return [list $arrivals $low $high $setup $hold]
}

# slew
# The ECO's reroute can leave a few pins just over the slew limit (10 pins, at most 2 ps
# over, on the top of 84d0969). The driver of each such net goes one threshold voltage
# faster, which keeps its layout, and the swaps stand only if setup and hold end no worse
# than zero or their value before.
# The scan-enable and test-mode trees count, with their case analysis lifted.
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
    error "final hook: slew violations, but none read from the report"
  }
  return $pins
}

proc faster_master {cell} {
  set master [[$cell getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L)$} $master -> vt]} {
    return "NULL"
  }
  regsub {_ASAP7_75t_(R|L)$} $master "_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]" target
  return [$::db findMaster $target]
}

set slew_before [slew_violators]
set setup_slew [worst_slack max slow]
set hold_slew [worst_slack min fast]
set slew_swaps {}
foreach name $slew_before {
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq ""} {
    error "final hook: no pin $name"
  }
  set pin [sta::sta_to_db_pin $sta_pin]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set cell [$driver getInst]
  if {[lsearch -exact [lmap swap $slew_swaps {lindex $swap 0}] [$cell getName]] >= 0} {
    continue
  }
  set target [faster_master $cell]
  if {$target eq "NULL"} {
    continue
  }
  lappend slew_swaps [list [$cell getName] [[$cell getMaster] getName] [$target getName]]
  $cell swapMaster $target
}
set slew_after [slew_violators]
set setup_now [worst_slack max slow]
set hold_now [worst_slack min fast]
puts "SLEW: [llength $slew_before] pins over the limit, [llength $slew_swaps] drivers faster,\
  [llength $slew_after] pins left; setup [ps $setup_slew] -> [ps $setup_now] ps, hold [ps $hold_slew] -> [ps $hold_now] ps"
foreach swap $slew_swaps {
  puts "SLEW swap: $swap"
}
if {$setup_now < min($setup_slew, 0.0) || $hold_now < min($hold_slew, 0.0)} {
  foreach swap [lreverse $slew_swaps] {
    lassign $swap cell_name from to
    [$block findInst $cell_name] swapMaster [$db findMaster $from]
  }
  puts "SLEW: swaps undone, setup or hold ends below zero and below its value before"
  set slew_swaps {}
}

# setup
# The ECO's reroute can also leave a register path a few ps short of setup (-2.0 ps into
# u_noc_write.crossing_q[42] on the top of 412751e, through cells of the regular and low
# threshold voltages). The cells that drive each failing path's data pins go one
# threshold voltage faster, round by round while paths still fail, and the swaps stand
# only if setup and hold end no worse than zero or their value before.
set setup_rounds 4
proc failing_path_cells {} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.0 \
      -group_path_count 200 -endpoint_path_count 1] {
    # data path only: the clock tree's cells drive clock nets
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || ![$db_pin isOutputSignal] || [$db_pin getNet] eq "NULL" ||
          [[$db_pin getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set cell [$db_pin getInst]
      if {![[$cell getMaster] isBlock]} {
        dict set cells [$cell getName] $cell
      }
    }
  }
  return [dict values $cells]
}

set setup_start [worst_slack max slow]
set hold_start [worst_slack min fast]
set setup_swaps {}
for {set round 1} {$round <= $setup_rounds && [worst_slack max slow] < 0.0} {incr round} {
  set steps 0
  foreach cell [failing_path_cells] {
    set target [faster_master $cell]
    if {$target eq "NULL"} {
      continue
    }
    lappend setup_swaps [list [$cell getName] [[$cell getMaster] getName] [$target getName]]
    $cell swapMaster $target
    incr steps
  }
  puts "SETUP round $round: $steps cells one Vt faster, setup [ps [worst_slack max slow]] ps"
  if {$steps == 0} {
    break
  }
}
set setup_now [worst_slack max slow]
set hold_now [worst_slack min fast]
puts "SETUP: [llength $setup_swaps] cells faster; setup [ps $setup_start] -> [ps $setup_now] ps, hold [ps $hold_start] -> [ps $hold_now] ps"
foreach swap $setup_swaps {
  puts "SETUP swap: $swap"
}
if {$setup_now < min($setup_start, 0.0) || $hold_now < min($hold_start, 0.0)} {
  foreach swap [lreverse $setup_swaps] {
    lassign $swap cell_name from to
    [$block findInst $cell_name] swapMaster [$db findMaster $from]
  }
  puts "SETUP: swaps undone, setup or hold ends below zero and below its value before"
  set setup_swaps {}
}

lassign [report_balance before] arrivals low high setup_before hold_before

# each tree cell with the registers below it; cells above a lane or macro stay as they are
set below {}
dict for {name arrival} $arrivals {
  foreach cell [tree_path $name] {
    dict lappend below [$cell getName] $name
  }
}
set fixed {}
foreach pin [all_registers -clock $balance_clock -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    foreach cell [tree_path [get_full_name $pin]] {
      dict set fixed [$cell getName] 1
    }
  }
}

set swaps {}
for {set round 1} {$round <= $balance_rounds && $high - $low > $skew_goal} {incr round} {
  set limit [expr {$high - $skew_goal}]
  set chosen {}
  dict for {cell_name names} $below {
    if {[dict exists $fixed $cell_name]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap name $names {dict get $arrivals $name}]]
    if {$latest < $limit} {
      dict set chosen $cell_name 1
    }
  }
  # the highest chosen cell of each path
  set steps 0
  dict for {cell_name one} $chosen {
    set cell [$block findInst $cell_name]
    set above [lrange [tree_path [lindex [dict get $below $cell_name] 0]] 0 end]
    set index [lsearch -exact [lmap item $above {$item getName}] $cell_name]
    set covered 0
    foreach upper [lrange $above [expr {$index + 1}] end] {
      if {[dict exists $chosen [$upper getName]] && [slower_master $upper] ne "NULL"} {
        set covered 1
        break
      }
    }
    set target [slower_master $cell]
    if {$covered || $target eq "NULL"} {
      continue
    }
    lappend swaps [list $cell_name [[$cell getMaster] getName] [$target getName]]
    $cell swapMaster $target
    incr steps
  }
  if {$steps == 0} {
    break
  }
  lassign [report_balance "round $round ($steps swaps)"] arrivals low high setup hold
}

lassign [report_balance after] arrivals low high setup_after hold_after
set file [open $reports/final_balance.rpt w]
foreach swap $slew_swaps {
  puts $file "slew swap $swap"
}
foreach swap $setup_swaps {
  puts $file "setup swap $swap"
}
foreach swap $swaps {
  puts $file "swap $swap"
}
puts $file "skew goal [ps $skew_goal] ps, registers [ps $low] to [ps $high] ps at SS after"
puts $file "setup (slow) before [ps $setup_before] ps, after [ps $setup_after] ps"
puts $file "hold (fast) before [ps $hold_before] ps, after [ps $hold_after] ps"
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
  puts $file "swaps undone: setup or hold ends below zero and below its value before"
  foreach swap [lreverse $swaps] {
    lassign $swap cell_name from to
    [$block findInst $cell_name] swapMaster [$db findMaster $from]
  }
  report_balance undone
}
close $file
puts [exec cat $reports/final_balance.rpt]

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_hold.rpt
report_worst_slack -max > $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_tns -min >> $reports/final_summary.rpt
scan_case_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt
}
report_design_area >> $reports/final_summary.rpt
