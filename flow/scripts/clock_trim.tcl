# Clock branch trim on the final database: threshold-voltage steps on the first buffers of
# named clock branches, read with the final stage's extracted parasitics
#
# A design's final hook sets trim_clock, trim_nets (clock nets of that clock, each the
# output of a clock gate or a tree buffer) and trim_levels (how many buffer levels below
# each net), then sources this file. It may also set trim_registers, patterns of
# registers that go one threshold voltage slower for a later clock-to-output. Each buffer on those levels goes one threshold voltage slower (L to R, SL to L).
# The cells keep their layout but for the implant, so the routing, the fill and the
# parasitics stay as they are; the database, DEF and netlists are written again.
# The stage fails if worst setup at the slow corner or worst hold at the fast corner ends
# below both zero and its value before the trim.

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
set out_dir [expr {[info exists ::env(TRIM_OUT)] ? $::env(TRIM_OUT) : $::env(BLOCK_DIR)}]
set block [ord::get_db_block]
set db [ord::get_db]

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

# registers below a net, through buffers and clock gates
proc branch_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[string match {*DF*} [$master getName]] || [$master isBlock]} {
          lappend registers $pin
        } else {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# mean arrival of the branch's registers at the slow corner, each the middle of its earliest
# early and latest late arrival (the SDC's own measure, from the file that it sources)
proc branch_arrival {registers} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $registers {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $arrival $::trim_clock slow]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $registers]}]]
}

proc report_branches {tag} {
  set clock_mean [mean_clock_arrival $::trim_clock slow]
  foreach name $::trim_nets {
    set net [get_nets [string map {[ {\[} ] {\]}} $name]]
    set registers [branch_registers $net]
    puts [format "TRIM %s: %s, %d registers at %.1f ps (slow); clock %s mean %.1f ps" $tag $name \
      [llength $registers] [branch_arrival $registers] $::trim_clock $clock_mean]
  }
  set setup [worst_slack max slow]
  set hold [worst_slack min fast]
  puts "TRIM $tag: worst setup [ps $setup] ps (slow), worst hold [ps $hold] ps (fast)"
  return [list $setup $hold]
}

lassign [report_branches before] setup_before hold_before

set swaps {}
foreach name $trim_nets {
  set net [get_nets -quiet [string map {[ {\[} ] {\]}} $name]]
  if {[llength $net] != 1} {
    error "clock trim: no net $name"
  }
  set nets [list $net]
  for {set level 1} {$level <= $trim_levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUF.*_ASAP7_75t_(SL|L)$} $master -> vt]} {
          continue
        }
        set slower [expr {$vt eq "SL" ? "L" : "R"}]
        regsub {_ASAP7_75t_(SL|L)$} $master "_ASAP7_75t_$slower" target
        set new [$db findMaster $target]
        if {$new eq "NULL"} {
          error "clock trim: no master $target"
        }
        $inst swapMaster $new
        lappend swaps "[$inst getName] $master $target"
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set nets $next
  }
}
# launching registers
if {[info exists trim_registers]} {
  foreach pattern $trim_registers {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "clock trim: no register matches $pattern"
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {^SDF.*_ASAP7_75t_(SL|L)$} $master -> vt]} {
        continue
      }
      regsub {_ASAP7_75t_(SL|L)$} $master "_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]" target
      set new [$db findMaster $target]
      if {$new eq "NULL"} {
        error "clock trim: no master $target"
      }
      $inst swapMaster $new
      lappend swaps "[$inst getName] $master $target"
    }
  }
}

if {[llength $swaps] == 0} {
  error "clock trim: no buffer below [join $trim_nets {, }]"
}
foreach swap $swaps {
  puts "TRIM swap: $swap"
}

lassign [report_branches after] setup_after hold_after
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
  error "clock trim: setup or hold ends below zero and below its value before the trim"
}

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v
set reports $out_dir/reports
file mkdir $reports
set file [open $reports/final_trim.rpt w]
foreach swap $swaps {
  puts $file "swap $swap"
}
puts $file "setup (slow) before [ps $setup_before] ps, after [ps $setup_after] ps"
puts $file "hold (fast) before [ps $hold_before] ps, after [ps $hold_after] ps"
close $file
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_trim_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_trim_setup.rpt
