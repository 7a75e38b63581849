# Outline, SLVT, pin and clock targets of one level that sign-off leaves unmeasured

source $::env(FLOW_DIR)/scripts/open.tcl
set design $::env(DESIGN)
set clocks_only [expr {[info exists ::env(CLOCKS_ONLY)] && $::env(CLOCKS_ONLY)}]
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc figure {name detail} {
  puts "FIGURE $name: $detail"
}

proc um {value} {
  return [expr {$value / $::units}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# targets: utilisation in percent, core width over height, channel between lanes in um
# The core is rounded to whole sites and rows, so the lane's 1:2 is held to within 0.5%.
if {$design eq "lzc_lane"} {
  set utilisation_target 50
  set width_over_height {0.4975 0.5025}
} else {
  set utilisation_target 54
  set width_over_height {1.0 1.2}
  set channel_limit 10.0
}
set utilisation_margin 15
set slvt_limit 32.0

# session at SS with propagated clocks
set ::env(CORNERS) slow
open_block $::env(ODB) 1
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  error "$::env(ODB) holds no $design"
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "parasitics from [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

# clock arrival at the register clock pins, {pin early late} each
# A clock pin that the clock does not reach (stopped by a case value) has no arrival and is skipped.
proc clock_sinks {clock macros} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[dict exists $::macro_masters [get_property $inst ref_name]] != $macros} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e20 && abs($early) < 1e20} {
      lappend sinks [list [get_full_name $pin] $early $late]
    }
  }
  return $sinks
}

# min, mean and max of the late arrivals
proc spread {sinks} {
  set late [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}

# clock latency and skew
# Figures only, so a clock counts as a failure only when no register can be measured.
set clock_names [expr {$design eq "lzc_lane" ? {clk_core} : {clk_core clk_cfg}}]
set latency {}
foreach clock $clock_names {
  set flops [clock_sinks $clock 0]
  if {![llength $flops]} {
    verdict clock_$clock 0 "no register clock pin has an arrival"
    continue
  }
  lassign [spread $flops] low mean high
  dict set latency $clock [list $low $mean $high]
  figure clock_$clock [format "%d flops, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps, late arrivals at SS, %s" \
    [llength $flops] $low $high $mean [expr {$high - $low}] $parasitics]
  set memories [clock_sinks $clock 1]
  if {[llength $memories]} {
    lassign [spread $memories] low mean high
    figure clock_${clock}_macros [format "%d macro clock pins, latency %.1f to %.1f ps" [llength $memories] $low $high]
  }
}
if {$clocks_only} {
  if {[dict exists $latency clk_core]} {
    puts "insertion clk_core [dict get $latency clk_core]"
  }
  exit [expr {$failed > 0}]
}

# clock skew and hold buffers of the top
# Skew is the spread of the late arrivals at clk_core's registers (lanes and staging
# macros left out), judged at SS with extracted parasitics only. The resizer names each
# hold buffer hold<N>, and the count is judged on any stage's database.
if {$design eq "lzc_top"} {
  set skew_limit 60.0
  set hold_buffer_limit 3000
  if {[dict exists $latency clk_core]} {
    lassign [dict get $latency clk_core] low mean high
    set skew [expr {$high - $low}]
    if {$::env(SPEF) ne ""} {
      verdict clock_skew [expr {$skew <= $skew_limit}] [format "clk_core registers %.1f to %.1f ps at SS, skew %.1f ps, limit %.0f ps, %s" \
        $low $high $skew $skew_limit $parasitics]
    } else {
      puts [format "UNJUDGED clock_skew: %.1f ps at SS with %s; the limit of %.0f ps holds after extraction" $skew $parasitics $skew_limit]
    }
  } else {
    verdict clock_skew 0 "no clk_core register has a clock arrival"
  }
  set hold_buffers 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
  verdict hold_buffers [expr {$hold_buffers <= $hold_buffer_limit}] \
    "$hold_buffers hold buffers in [file tail $::env(ODB)], limit $hold_buffer_limit"

  # lane balance from flat timing (scripts/flat_timing.sh), mode func at SS and FF
  set balance_limit 30.0
  foreach corner {slow fast} {
    set report [file join $::env(FLAT_DIR) ${corner}_func lane_skew.rpt]
    if {![file readable $report]} {
      verdict lane_balance_$corner 0 "no flat timing report $report"
      continue
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set offsets [regexp -all -inline {(u_lane\d) mean minus top mean (-?[0-9.]+)} $text]
    if {[llength $offsets] != 12} {
      verdict lane_balance_$corner 0 "$report gives no mean for each of the four lanes"
      continue
    }
    set worst 0.0
    set listed {}
    foreach {- lane offset} $offsets {
      lappend listed [format "%s %+.1f" $lane $offset]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    verdict lane_balance_$corner [expr {abs($worst) <= $balance_limit}] \
      "lane register means against the top's in flat timing ([join $listed {, }] ps), limit $balance_limit ps, from $report"
  }
}

# lanes' registers against the top's
# The lanes are abstracts here, so the insertion inside a lane comes from a session on the
# lane's own database.
if {$design eq "lzc_top"} {
  set lane_insertion $::env(LANE_INSERTION)
  if {[llength $lane_insertion] != 3 || ![dict exists $latency clk_core]} {
    verdict lane_clock 0 "no insertion figure for the lane or the top"
  } else {
    lassign $lane_insertion lane_low lane_mean lane_high
    set top_mean [lindex [dict get $latency clk_core] 1]
    figure lane_insertion [format "inside the lane %.1f to %.1f ps (mean %.1f), from the lane's own session" $lane_low $lane_high $lane_mean]
    foreach lane {0 1 2 3} {
      set pin [get_pins -quiet u_lane$lane/clk_core]
      set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        verdict lane_clock_$lane 0 "u_lane$lane/clk_core has no clock arrival"
        continue
      }
      set register_mean [expr {$arrival + $lane_mean}]
      figure lane_clock_$lane [format "pin %.1f + lane %.1f = %.1f ps against the top's register mean %.1f ps, difference %+.1f ps (range %+.1f to %+.1f)" \
        $arrival $lane_mean $register_mean $top_mean [expr {$register_mean - $top_mean}] \
        [expr {$arrival + $lane_low - $top_mean}] [expr {$arrival + $lane_high - $top_mean}]]
    }
  }
}

# outline use
# Fill and decaps are left out. Taps count as standard cells.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[matches_any $name $::env(FILL_CELLS)]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$name eq $::env(TAP_CELL_NAME) || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set limit [expr {$utilisation_target + $utilisation_margin}]
verdict utilisation [expr {$used <= $limit}] [format "%.1f%% of the %.0f um2 core (cells %.1f%%, macros %.1f%%) in %s, target %d%%, limit %d%% after routing" \
  $used $core_area [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $macro_area / $core_area}] [file tail $::env(ODB)] $utilisation_target $limit]

set ratio [expr {double([$core dx]) / [$core dy]}]
verdict aspect_ratio [expr {$ratio >= [lindex $width_over_height 0] && $ratio <= [lindex $width_over_height 1]}] \
  [format "core %.2f x %.2f um, width over height %.3f, target %s to %s" [um [$core dx]] [um [$core dy]] $ratio {*}$width_over_height]

if {$design eq "lzc_top"} {
  set boxes {}
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    if {$inst ne "NULL"} {
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set channels {}
  set previous ""
  foreach box [lsort -integer -index 0 $boxes] {
    if {$previous ne ""} {
      lappend channels [format %.2f [um [expr {[lindex $box 0] - [lindex $previous 1]}]]]
    }
    set previous $box
  }
  set channels_ok [expr {[llength $channels] == 3}]
  foreach channel $channels {
    if {$channel < 0 || $channel > $channel_limit} {
      set channels_ok 0
    }
  }
  verdict lane_channels $channels_ok "[llength $boxes] lanes, channels [join $channels {, }] um, limit $channel_limit um"
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] [format "%d of %d standard cells are SLVT (%.1f%%), limit %.0f%%" $slvt $cells $share $slvt_limit]

# pin sides and order
# Positions are pin centres along the edge, west to east on north and south, south to north
# on west and east.
set listed {}
set misplaced {}
set disordered {}
set unplaced {}
set pin_count 0
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] ne $design} {
    continue
  }
  lassign $line - edge - start end
  set edge_length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
  set last ""
  foreach port [lrange $line 5 end] {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $port](\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
      }
    }
    if {![llength $bits]} {
      lappend unplaced "$port (no such port)"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      set bterm [lindex $bit 1]
      set name [$bterm getName]
      dict set listed $name 1
      incr pin_count
      set pins [$bterm getBPins]
      if {![llength $pins] || ![llength [[lindex $pins 0] getBoxes]]} {
        lappend unplaced $name
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set sides {}
      if {[$box yMax] == [$die yMax]} { lappend sides north }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {$sides ne [list $edge]} {
        lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}]"
        continue
      }
      if {$edge in {north south}} {
        set position [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
      } else {
        set position [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
      }
      # Pins sit on routing tracks, so up to 1 um outside the listed stretch is accepted.
      set fraction [expr {double($position) / $edge_length}]
      set slack [expr {$units / $edge_length}]
      if {$fraction < $start - $slack || $fraction > $end + $slack} {
        lappend misplaced [format "%s at %.3f of the %s edge, listed %s to %s" $name $fraction $edge $start $end]
      }
      if {$last ne "" && $position <= [lindex $last 1]} {
        lappend disordered "$name not after [lindex $last 0]"
      }
      set last [list $name $position]
    }
  }
}
close $order
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend unplaced "[$bterm getName] (not in the pin-order file)"
  }
}
verdict pin_sides [expr {$pin_count > 0 && ![llength $misplaced] && ![llength $unplaced]}] \
  [expr {$pin_count && ![llength $misplaced] && ![llength $unplaced] ? "$pin_count pins, each on its listed edge and stretch" : \
    "[llength $misplaced] misplaced, [llength $unplaced] missing: [join [lrange [concat $misplaced $unplaced] 0 4] {, }]"}]
verdict pin_order [expr {$pin_count > 0 && ![llength $disordered]}] \
  [expr {![llength $disordered] ? "$pin_count pins in the listed order" : "[llength $disordered] out of order: [join [lrange $disordered 0 4] {, }]"}]

puts "check_targets $design: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
