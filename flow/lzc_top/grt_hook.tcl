# lzc_top hook of the global-route stage, run once the design is routed globally and
# before the electrical and timing repairs.
#
# The routed top of 9abc02c's flow missed three of sign-off's clock and timing bars
# (runs/top_route.rst). Two clock pins below the NoC write engine's crossing gate reached
# 77 ps of slew at TT, over 60, behind tree buffers whose loads saw up to 150 ps at SS
# here. And the extracted clk_cfg registers sat 35 ps (SS) and 29 ps (FF) ahead of
# clk_core's, so 14 clk_cfg to clk_core paths missed hold by up to 8 ps at FF. Global-route
# parasitics had put them 7 ps apart at SS (clk_core 569 ps, clk_cfg 562 ps, against 494
# and 459 ps extracted): they overrate both trees, and clk_cfg's by 28 ps more. So here
#   1. a clock buffer whose loads see too much slew is made one size stronger,
#   2. clk_cfg's delay chain is lengthened until its registers' mean arrival is that
#      much after clk_core's.
# Each step is routed incrementally before the next one measures. Port registers are not
# moved here: their arrivals differed from the extracted ones by up to 55 ps, either way.

source $::env(BLOCK_FLOW_DIR)/clock.tcl

# The routed top of 9abc02c's flow read up to 431 ps of slew after extraction on nets
# that met 320 ps with global-route parasitics, so the electrical repair that follows
# this hook keeps margins (percent).
set ::grt_slew_margin 35
set ::grt_cap_margin 20

# slew at SS on any clock buffer's load, above which its driver is made stronger
set clock_slew_bar 65.0
# clk_cfg's mean after clk_core's at SS with these parasitics. On the routed top the
# calibrated estimate put clk_cfg's long trunk 58 ps later than extraction did,
# against 23 ps for clk_core (runs/top_tree.rst).
set cfg_offset 35.0
set stronger {BUFx6f BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}

# edits go between these two, so that the router's journal sees every new or changed cell
proc start_edits {} {
  global_route -start_incremental
}

# Edits through odb leave nets marked stale, which only a placement estimate clears,
# and the repairs that follow stop on a stale net (EST-0104).
proc end_edits {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# clock nets: every net whose driver is a buffer of a built tree, the lane feeds and the
# delay chains
proc clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc strengthen_clock_buffers {} {
  set db [ord::get_db]
  set changed 0
  set left 0
  foreach inst [clock_buffers] {
    set slew [worst_load_slew $inst]
    if {$slew <= $::clock_slew_bar} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]
        || ![dict exists $::stronger $size]} {
      puts [format "clock: %s (%s) loads at %.1f ps, no stronger buffer" [$inst getName] $master $slew]
      incr left
      continue
    }
    set next [$db findMaster [dict get $::stronger $size]$suffix]
    if {$next eq "NULL"} {
      error "clock: no master [dict get $::stronger $size]$suffix"
    }
    puts [format "clock: %s %s to %s, loads at %.1f ps" [$inst getName] $master [$next getName] $slew]
    $inst swapMaster $next
    incr changed
  }
  puts "clock: $changed clock buffers made stronger, $left at their strongest"
  return $changed
}

# clk_cfg's chain ahead of its tree entry, until its mean is cfg_offset after clk_core's at SS
proc balance_cfg {} {
  set block [ord::get_db_block]
  set iterm [$block findITerm clk_cfg_tree_entry/A]
  if {$iterm eq "NULL"} {
    error "clock: no clk_cfg tree entry"
  }
  set start [mean_clock_arrival clk_cfg slow]
  set count 0
  # one BUFx4 in the chain gives about 25 ps at SS
  set step 25.0
  for {set round 0} {$round < 4} {incr round} {
    set core [mean_clock_arrival clk_core slow]
    set cfg [mean_clock_arrival clk_cfg slow]
    puts [format "clock: clk_core mean %.1f ps, clk_cfg mean %.1f ps at SS; %.1f and %.1f at FF" \
      $core $cfg [mean_clock_arrival clk_core fast] [mean_clock_arrival clk_cfg fast]]
    if {$count} {
      set step [expr {max(5.0, ($cfg - $before) / $added)}]
    }
    set target [expr {$core + $::cfg_offset}]
    if {$target - $cfg < max($::balance_tolerance, $step / 2.0)} {
      break
    }
    set add [expr {max(1, int(round(($target - $cfg) / $step)))}]
    set before $cfg
    set added $add
    start_edits
    for {set i 0} {$i < $add} {incr i} {
      buffer_ahead $iterm clk_cfg_grt_delay_$count
      incr count
    }
    end_edits
  }
  puts [format "clock: clk_cfg from %.1f to %.1f ps at SS for clk_core's %.1f plus %.1f, %d delay buffers" \
    $start [mean_clock_arrival clk_cfg slow] [mean_clock_arrival clk_core slow] $::cfg_offset $count]
}

proc after_global_route {} {
  estimate_parasitics -global_routing
  for {set round 0} {$round < 2} {incr round} {
    start_edits
    set changed [strengthen_clock_buffers]
    end_edits
    if {!$changed} {
      break
    }
  }
  # The stronger buffers take their branches earlier, so the leaves are balanced again on
  # global-route parasitics, to the target that these give (leaf balance in clock.tcl).
  set target [leaf_target [leaf_means clk_core]]
  # new leaf buffers are numbered on from the tree stage's
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_leaf_([0-9]+)$} [$inst getName] -> number] && $number > $::leaf_index} {
      set ::leaf_index $number
    }
  }
  for {set round 0} {$round < 2} {incr round} {
    start_edits
    set inserted [balance_leaves_round clk_core $target $round]
    end_edits
    if {!$inserted} {
      break
    }
  }
  set rows [leaf_means clk_core]
  puts [format "clock: clk_core leaves now from %.1f to %.1f ps" [lindex $rows end 0] [lindex $rows 0 0]]
  balance_cfg
  puts [format "clock: after the hook clk_core mean %.1f ps, clk_cfg mean %.1f ps at SS" \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_cfg slow]]
}
