# Holds a placed level and its flow settings to the floorplan and scan targets

set design $::env(DESIGN)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$tech getDbUnitsPerMicron])}]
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

proc um {value} {
  return [expr {$value / $::units}]
}

# targets: the core's height over its width, and the utilisation in percent
if {$design eq "lzc_lane"} {
  set aspect {1.99 2.01}
  set utilisation {45 55}
} else {
  set aspect {0.833 1.0}
  set utilisation {49 59}
}
set limits [read [open signoff/$design.limits.toml]]
regexp {top_layer = "(M\d)"} $limits -> top_layer
regexp {top_supply_layer = "(M\d)"} $limits -> top_supply_layer

# outline and aspect ratio
# The outline must be the one derived from the netlist, and the core must keep its shape.
source $::env(OUTLINE)
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set shape [expr {double([$core dy]) / [$core dx]}]
set derived [expr {abs($width - [lindex $die_area 2]) < 0.001 && abs($height - [lindex $die_area 3]) < 0.001}]
verdict outline [expr {$derived && $shape >= [lindex $aspect 0] && $shape <= [lindex $aspect 1]}] \
  [format "%.3f x %.3f um (derived %.3f x %.3f), core height over width %.3f, target %s to %s" \
    $width $height [lindex $die_area 2] [lindex $die_area 3] $shape {*}$aspect]

# utilisation: cells, taps and macros over the core
# The target holds for the floorplan's netlist. Global placement keeps the buffers of its
# timing-driven passes (named place*), so they are counted apart.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set placer_added 0.0
set macros {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match place* [$inst getName]]} {
    set placer_added [expr {$placer_added + $area}]
  } else {
    set used [expr {$used + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set percent [expr {100.0 * $used / $core_area}]
set placed_percent [expr {100.0 * ($used + $placer_added) / $core_area}]
verdict utilisation [expr {$percent >= [lindex $utilisation 0] && $percent <= [lindex $utilisation 1]}] \
  [format "%.1f%% of the core without the placer's buffers (%.1f%% with them), target %s to %s%%" \
    $percent $placed_percent {*}$utilisation]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
verdict slvt_share [expr {$share <= 32.0}] [format "%.1f%% of %d cells are SLVT, limit 32%%" $share $cells]

# The side of a macro that its pins face, from the pins' shapes and the macro's centre.
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x > $centre_x} {
      incr east
    } else {
      incr west
    }
  }
  return [expr {$east > $west ? "east" : "west"}]
}

proc macro_named {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# macro places, orientation and pin sides
if {$design eq "lzc_lane"} {
  foreach {copy edge side} {0 west east 1 east west} {
    set previous ""
    set column_ok 1
    set detail ""
    foreach name {e0 o0 e1 o1} {
      set inst [macro_named *u_pb${copy}_$name*]
      if {$inst eq ""} {
        set column_ok 0
        append detail "u_pb${copy}_$name missing "
        continue
      }
      set box [$inst getBBox]
      set at_edge [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
      if {!$at_edge || [pin_side $inst] ne $side} {
        set column_ok 0
      }
      if {$previous ne "" && [$box yMax] > [[$previous getBBox] yMin]} {
        set column_ok 0
      }
      set previous $inst
      append detail "[string range $name 0 1]:[$inst getOrient]/[pin_side $inst] "
    }
    verdict page_buffer_copy_$copy $column_ok "$edge edge, pins $side, north to south $detail"
  }
  set left [macro_named *u_ht0*]
  set right [macro_named *u_ht1*]
  set banks_ok [expr {$left ne "" && $right ne ""}]
  if {$banks_ok} {
    set banks_ok [expr {[[$left getBBox] xMax] == [[$right getBBox] xMin] && [pin_side $left] eq "west" && [pin_side $right] eq "east"}]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set banks_ok [expr {$banks_ok && abs([[$left getBBox] xMax] - $centre) <= $units && [[$left getBBox] yMin] < [$core yMin] + [$core dy] / 4}]
  }
  verdict hash_banks $banks_ok "back to back at the south end of the centre, pins facing out"
} else {
  set lanes_ok 1
  set detail ""
  set previous ""
  foreach lane {0 1 2 3} {
    set inst [macro_named u_lane$lane]
    if {$inst eq "" || [$inst getOrient] ne "R0" || [[$inst getBBox] yMin] != [$core yMin]} {
      set lanes_ok 0
      continue
    }
    if {$previous ne ""} {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      append detail [format "%.2f " $gap]
      if {$gap > 10.0 || $gap < 0} {
        set lanes_ok 0
      }
    }
    set previous $inst
  }
  verdict lanes $lanes_ok "four lanes R0 along the south edge, channels $detail um (at most 10)"
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach {pair half} {in west out east} {
    set first [macro_named *u_stage_${pair}0*]
    set second [macro_named *u_stage_${pair}1*]
    set pair_ok [expr {$first ne "" && $second ne ""}]
    if {$pair_ok} {
      set pair_ok [expr {[pin_side $first] eq "east" && [pin_side $second] eq "west" \
        && [[$first getBBox] xMax] < [[$second getBBox] xMin] \
        && ($half eq "west" ? [[$second getBBox] xMax] <= $middle : [[$first getBBox] xMin] >= $middle)}]
    }
    verdict staging_$pair $pair_ok "pair in the $half half with pins facing each other"
  }
}

# macro keep-outs: no cell inside a macro or its halo, and partial blockages at the pin edges
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
set wanted [expr {$design eq "lzc_lane" ? 6 : 4}]
verdict pin_channels [expr {$partial >= $wanted}] "$partial partial placement blockages, $wanted wanted"

# pins: each port on its edge and layer, in the order of the pin-order file
set order [open flow/pin_order.txt]
set pins_ok 1
set detail ""
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] ne $design} {
    continue
  }
  lassign $line - edge layers
  set last -1
  foreach port [lrange $line 5 end] {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${port}(\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      set bterm [lindex $bit 1]
      set pin [lindex [$bterm getBPins] 0]
      if {$pin eq ""} {
        set pins_ok 0
        append detail "[$bterm getName] unplaced "
        continue
      }
      set box [lindex [$pin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin] }
      }
      if {!$on_edge || $layer ni $layers || $position <= $last} {
        set pins_ok 0
        append detail "[$bterm getName] "
      }
      set last $position
    }
  }
}
close $order
verdict pin_order $pins_ok [expr {$pins_ok ? "every port on its edge, layer and place in order" : "out of place: $detail"}]

# routing layers of the flow and of the pins
set layer_number [string range $top_layer 1 end]
verdict routing_layers [expr {[string range $::env(MAX_ROUTING_LAYER) 1 end] <= $layer_number}] \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER), limit $top_layer"
set high 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      } elseif {[string range $layer 1 end] > $layer_number} {
        incr high
      }
    }
  }
}
verdict pin_layers [expr {$high == 0}] "$high signal pins above $top_layer"
verdict supply_pins [expr {$supply_layers eq [list $top_supply_layer]}] "supply pins on [join $supply_layers {, }], wanted $top_supply_layer"

# scan chains: from each scan_in through SI and QN to its scan_out
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    dict set flops [$inst getName] -1
  }
}
set chains_ok 1
set detail ""
foreach {clock bits} $::env(SCAN_CHAINS) {
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set inst [$iterm getInst]
          dict incr flops [$inst getName]
          incr length
          set next [[$inst findITerm QN] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$bit\]"} {
          set ended 1
        }
      }
      if {$next eq $net} {
        break
      }
      set net $next
    }
    append detail "$bit:$length "
    if {!$ended || $length == 0} {
      set chains_ok 0
    }
  }
}
set off 0
dict for {name count} $flops {
  if {$count != 1} {
    incr off
  }
}
verdict scan_chains [expr {$chains_ok && $off == 0}] "chain lengths $detail, $off flops on no chain or on several"

puts "check_floorplan $design: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
