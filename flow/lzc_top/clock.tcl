# lzc_top clock tree hooks
# The tree builder builds the register trees of clk_core and clk_cfg without the lanes.
# Each lane's clock pin then gets a feed of its own from the clk_core pin, and buffers in
# series delay the register trees, so that the top's registers, the lanes' registers and
# clk_cfg's registers all see the clock at about the same time.

set lane_feed_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set balance_tolerance 4.0

proc lanes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_lane"} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# lane clock insertion from the lane's slow view: the middle of its registers' spread,
# between min_clock_tree_path and max_clock_tree_path (260 and 300 ps on the routed lane),
# so that the top's registers sit at the lane's mean and not at its latest register.
proc lane_insertion {} {
  set file [open [lindex $::env(SLOW_MACRO_LIBS) 0]]
  set text [read $file]
  close $file
  set values {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${type}_clock_tree_path in the lane's slow view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# One buffer between an input pin and its net, placed at the pin
proc buffer_ahead {iterm name} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] $name]
  lassign [pin_location $iterm] x y
  $buffer setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_out]
  $buffered setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffer
}

# Buffers in series ahead of one entry pin until measure returns at least target. The
# first buffer gives the delay of one, so the rest go in together, and one more at a time
# if that falls short.
proc delay_entry {entry tag target measure} {
  set iterm [[ord::get_db_block] findITerm $entry]
  estimate_parasitics -placement
  set start [eval $measure]
  set count 0
  set now $start
  while {$now < $target - $::balance_tolerance} {
    if {$count >= 40} {
      error "clock: $entry stays below $target ps after 40 delay buffers"
    }
    set add 1
    if {$count == 1} {
      set step [expr {max(1.0, $now - $start)}]
      set add [expr {max(1, int(($target - $now) / $step))}]
    }
    for {set i 0} {$i < $add} {incr i} {
      buffer_ahead $iterm ${tag}_delay_$count
      incr count
    }
    estimate_parasitics -placement
    set now [eval $measure]
  }
  puts [format "clock: %s from %.1f to %.1f ps for %.1f ps, %d delay buffers" $tag $start $now $target $count]
}

# Every load of a clock port's net moves behind one buffer, whose input is then the
# register tree's entry.
proc tree_entry {port} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] ${port}_tree_entry]
  lassign [pin_location [lindex $loads 0]] x y
  $buffer setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $buffer setPlacementStatus PLACED
  set tree [odb::dbNet_create $block ${port}_tree]
  $tree setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  return ${port}_tree_entry/A
}

proc before_clock_tree {} {
  set ::detached_lanes {}
  foreach lane [lanes] {
    [$lane findITerm clk_core] disconnect
    lappend ::detached_lanes $lane
  }
}

proc after_clock_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core_entry [tree_entry clk_core]
  set cfg_entry [tree_entry clk_cfg]

  # lane feeds
  set root [[$block findBTerm clk_core] getNet]
  foreach lane $::detached_lanes {
    set name [$lane getName]
    set pin [$lane findITerm clk_core]
    lassign [pin_location $pin] x y
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set feed [odb::dbInst_create $block [$db findMaster $::lane_feed_cell] ${name}_clock_feed]
    $feed setLocation [expr {int($x * $units)}] [expr {int(($y + 2.0) * $units)}]
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$feed findITerm A] connect $root
    [$feed findITerm Y] connect $net
    $pin connect $net
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement

  # every lane pin at the latest lane's arrival
  estimate_parasitics -placement
  set latest 0.0
  foreach lane $::detached_lanes {
    set latest [expr {max($latest, [arrival [$lane getName]/clk_core])}]
  }
  foreach lane $::detached_lanes {
    set name [$lane getName]
    delay_entry ${name}_clock_feed/A $name $latest [list arrival $name/clk_core]
  }

  # the register trees after the lanes' insertion
  set target [expr {$latest + [lane_insertion]}]
  delay_entry $core_entry clk_core $target {mean_clock_arrival clk_core slow}
  delay_entry $cfg_entry clk_cfg [mean_clock_arrival clk_core slow] {mean_clock_arrival clk_cfg slow}
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: lane pins %.1f ps, lane insertion %.1f ps, clk_core mean %.1f ps, clk_cfg mean %.1f ps" \
    $latest [lane_insertion] [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_cfg slow]]

  # The port budgets count from a register near the mean arrival, which the SDC picks when
  # it is read: read it again now that the delays are in and the wires are estimated.
  read_constraints
}
