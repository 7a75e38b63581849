# Session setup shared by every OpenROAD stage

# clock_tree_built is 1 from the clock tree stage on, so the SDC propagates the clocks
# and takes its port budgets from the tree's mean arrival.
proc open_block {input {clock_tree_built 0}} {
  # The kit's Liberty has timing groups on output pins, which OpenSTA ignores.
  suppress_message STA 1212
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_LIBS) $::env(${name}_MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN)
  } else {
    read_db $input
  }

  set ::clock_tree_built $clock_tree_built
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the grid checks.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # The platform's clock wire estimate (51 ohm/um) is that of the lower layers, while the
  # tree is routed on M4 and above.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  if {[file extension $input] ne ".v"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

# A name in the SDC that matches nothing stops the stage.
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    error "SDC warning STA-$id: $message"
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# Stops the stage on an unclocked register, an unconstrained endpoint or a loop.
# Endpoints that match UNTIMED_ENDPOINTS are listed and let pass.
proc check_constraints {} {
  set faults 0
  foreach problem [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    puts [lindex $problem 0]
    foreach object [lrange $problem 1 end] {
      set allowed 0
      foreach pattern $::env(UNTIMED_ENDPOINTS) {
        if {[string match $pattern $object]} {
          set allowed 1
        }
      }
      if {$allowed} {
        puts "  $object (allowed)"
      } else {
        puts "  $object"
        incr faults
      }
    }
  }
  if {$faults} {
    error "timing constraints are incomplete"
  }
}

# Stops the stage on a misplaced macro: every block instance is fixed inside the core, on
# the manufacturing grid, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Stops the stage on a supply pin without a net or a supply net that the grid does not reach.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# The end caps that tapcell puts at the rows cut by macros fail the in-rows check (1,260 on
# the lane, named PHY_EDGE_ROW_*), so those are counted and let pass. Any other failure stops.
proc check_rows {report} {
  if {![catch {check_placement -verbose -report_file_name $report}]} {
    return
  }
  set file [open $report]
  set text [read $file]
  close $file
  set end_caps [regexp -all {"name": "PHY_EDGE_ROW_[^"]*"} $text]
  set others [expr {[regexp -all {"name": "[^"]*"} $text] - $end_caps}]
  if {$others} {
    error "check_placement: $others cells fail besides the end caps"
  }
  puts "check_placement: $end_caps end caps at cut rows are not in the placer's rows"
}

# Sign-off's electrical check counts the scan-enable and test-mode trees, while
# repair_design and the slew checks skip the nets that case analysis holds constant. A
# repair step runs its script with the case analysis on scan_en and test_mode lifted, and
# the flow mode's case analysis is set again after it, as the SDC sets it.
proc scan_case_free {script} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set code [catch {uplevel 1 $script} result options]
  set_case_analysis [expr {$::env(FLOW_MODE) eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
  return -options $options $result
}
