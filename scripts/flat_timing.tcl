# Flat timing of lzc_top with its four lanes linked in as modules, one corner and mode a session

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(REPORT_DIR)
set ideal [expr {$::env(CLOCKS) eq "ideal"}]
set parasitics [expr {$::env(TOP_SPEF) ne ""}]
file mkdir $reports

proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

foreach path [concat $::env(LIBS) $::env(LANE_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# libraries
# The kit's Liberty has timing groups on output pins, which OpenSTA ignores.
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# netlists
# The taps and fill have no timing view and link as black boxes (message 198). Any other
# black box fails the run below.
suppress_msg 198
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design lzc_top]} {
  stop "lzc_top does not link"
}

# link check
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    set master [get_property $inst ref_name]
    set physical 0
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict lappend black_boxes $master [get_full_name $inst]
    }
  }
}
dict for {master insts} $black_boxes {
  puts "flat_timing: [llength $insts] instances of $master have no timing view, first [lindex $insts 0]"
}
if {[dict size $black_boxes]} {
  stop "the netlists do not link completely"
}
foreach lane $lanes {
  set inst [get_cells -quiet $lane]
  if {$inst eq "" || ![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne "lzc_lane"} {
    stop "$lane is not linked as a module of lzc_lane"
  }
}
puts "linked: [llength [get_cells -hierarchical *]] instances, lanes [join $lanes {, }] as modules"

# parasitics per level
# The top SPEF goes first. A top-level read_spef starts a new network for every net it names
# and drops what a lane read had put there, while a read under -path adds the lane's half to
# the network of the net outside the port. In this order each boundary net holds both halves,
# joined at the lane's hierarchical pin (u_laneN:PORT in the top SPEF, PORT in the lane's).
if {$parasitics} {
  sta::redirect_string_begin
  set failed [catch {
    read_spef $::env(TOP_SPEF)
    foreach lane $lanes {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  } error]
  set warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^(Warning|Error)}]
  foreach line [lrange $warnings 0 9] {
    puts $line
  }
  if {$failed} {
    stop "cannot read the parasitics: $error"
  }
  if {[llength $warnings]} {
    stop "[llength $warnings] warnings while reading the parasitics"
  }

  # annotation check
  # A driver without parasitics passes only if nothing loads it, as for the clock tree's dummy
  # loads and unused inputs. Any driver whose network misses a load fails the run.
  report_parasitic_annotation -report_unannotated > $reports/parasitics.rpt
  set handle [open $reports/parasitics.rpt]
  set section ""
  set partial ""
  set bare {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend bare $name
    }
  }
  close $handle
  if {$partial eq ""} {
    stop "parasitics.rpt holds no annotation count"
  }
  set loaded {}
  foreach name $bare {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "cannot find $name of parasitics.rpt"
    }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        lappend loaded $name
        break
      }
    }
    $iterator finish
  }
  puts "parasitics: $partial drivers partly annotated, [llength $bare] without parasitics, [llength $loaded] of them with loads"
  if {$partial > 0 || [llength $loaded]} {
    stop "$partial drivers reach only part of their loads through the parasitics and [llength $loaded] loaded drivers have none, see parasitics.rpt"
  }
} else {
  puts "no parasitics: wires are timed without resistance or capacitance"
}

# constraints
# With clock_tree_built set, the SDC propagates the clocks and takes its port budgets from
# the mean arrival of every register, the lanes' included.
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(SDC_FILE)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# whole design
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_clock_skew -setup -digits 1 > $reports/skew.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.rpt

# paths across the lane edge
# The clock input is left out, so only data paths count.
set into {}
set out_of {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin name] eq "clk_core"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}
set crossing {}
foreach {name pins} [list into $into out_of $out_of] {
  foreach {check side} {setup max hold min} {
    set file $reports/${name}_lanes_$check.rpt
    report_checks -path_delay $side -through $pins -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $file
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      stop "no $check path runs $name the lanes"
    }
    dict set crossing $name $check $worst
  }
}

# clock arrival at the top's registers and at the lanes'
# Every register and macro clock pin of clk_core counts, split by the level it sits in.
# In shift, OpenSTA disables the rising CLK to GCLK arc of the kit's clock gates once SE is
# constant, so the registers behind a gate have no clock. They are counted, not timed.
set arrivals {}
set stopped 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    incr stopped
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set level $lane
    }
  }
  dict lappend arrivals $level [list $early $late]
}
if {![dict exists $arrivals top] || [dict size $arrivals] != 5} {
  stop "clk_core does not reach registers in the top and in all four lanes"
}
set skew_file [open $reports/lane_skew.rpt w]
puts $skew_file "clk_core sinks without an arrival: $stopped"
puts $skew_file [format "%-8s %8s %10s %10s %10s" level sinks early_min mean_late late_max]
set stats {}
dict for {level pairs} $arrivals {
  set early [lmap pair $pairs {lindex $pair 0}]
  set late [lmap pair $pairs {lindex $pair 1}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  dict set stats $level [list [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  puts $skew_file [format "%-8s %8d %10.1f %10.1f %10.1f" $level [llength $pairs] {*}[dict get $stats $level]]
}
lassign [dict get $stats top] top_early top_mean top_late
set worst_skew 0.0
set mean_skew 0.0
foreach lane $lanes {
  lassign [dict get $stats $lane] lane_early lane_mean lane_late
  set pair_skew [expr {max($lane_late - $top_early, $top_late - $lane_early)}]
  set worst_skew [expr {max($worst_skew, $pair_skew)}]
  if {abs($lane_mean - $top_mean) > abs($mean_skew)} {
    set mean_skew [expr {$lane_mean - $top_mean}]
  }
  puts $skew_file [format "%s mean minus top mean %.1f, widest spread to the top %.1f" $lane [expr {$lane_mean - $top_mean}] $pair_skew]
}
close $skew_file

# report check
foreach file [glob $reports/*.rpt] {
  if {[file size $file] == 0} {
    stop "[file tail $file] is empty"
  }
}
foreach file {setup hold into_lanes_setup into_lanes_hold out_of_lanes_setup out_of_lanes_hold} {
  set handle [open $reports/$file.rpt]
  set text [read $handle]
  close $handle
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    stop "$file.rpt holds no path"
  }
}
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop "no constrained path in the design"
  }
}

# summary
set verdict [list [expr {$setup_wns >= 0 ? "met" : "missed"}] [expr {$hold_wns >= 0 ? "met" : "missed"}]]
if {$ideal} {
  set skew_text ideal
} else {
  set skew_text [format "%.1f/%.1f" $mean_skew $worst_skew]
}
puts [format "summary %s %s %s %s %.1f %.1f %s %.1f %.1f %s %.1f %.1f %.1f %.1f %s %d" $corner $mode \
  [expr {$parasitics ? "spef" : "none"}] [expr {$ideal ? "ideal" : "propagated"}] \
  $setup_wns $setup_tns [lindex $verdict 0] $hold_wns $hold_tns [lindex $verdict 1] \
  [dict get $crossing into setup] [dict get $crossing out_of setup] \
  [dict get $crossing into hold] [dict get $crossing out_of hold] $skew_text $stopped]
