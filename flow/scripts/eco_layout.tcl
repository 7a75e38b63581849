# Late change on the routed lane: patch, held strips and global routes of the changed nets

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(ECO_START) 1
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports
source $::env(BLOCK_DIR)/eco_patch.tcl

# Netlist names carry plain brackets, which odb escapes unless they index a port bus.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "ECO: no [string tolower $kind] $name in the routed database"
  }
  return $found
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# state before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set wired {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set wired [$net getName] [net_pins $net]
  }
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# new nets and cells
set new_nets {}
proc patch_net {name} {
  global new_nets
  if {[string match eco_net_* $name]} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $new_nets $name]
  }
  return [find_object Net $name]
}

set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $pins {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  lappend new_cells $inst
}

# New registers take the scan twin that the floorplan gives every flop. Clock, scan enable
# and scan input follow once they are placed.
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master_name pins
  regsub {^DFFHQN} $master_name SDFH scan_name
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net_name} $pins {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  lappend new_cells $inst
  lappend new_registers $inst
}

# endpoints onto the new cones
set released {}
foreach entry $patch_connections {
  lassign $entry cell pin net_name
  set iterm [[find_object Inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $cell has no pin $pin"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  if {$old ne "NULL"} {
    dict set released [$old getName] $old
  }
}
puts "ECO: [llength $patch_cells] cells and [llength $new_registers] registers added, [llength $patch_connections] pins moved to new nets"

# dead cones
# Only cells that the moved pins left without a load are removed, so that the sweep
# reaches no older dead logic of the base.
set removed {}
set candidates [dict values $released]
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded || $driver eq "" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]] ||
        [[$driver getMaster] isBlock]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && [signal_net $input]} {
        lappend next $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set candidates [lsort -unique $next]
}
puts "ECO: [llength $removed] dead cells removed"

# held strips
# The floorplan holds a region beside each hash bank's write pins to 25%. New cells start
# at the mean place of what they connect to and are drawn into the nearer strip.
# The detailed placer keeps out of every blockage, partial ones too, so the strips' own
# blockages go once their boxes are read. The final stage drops the others.
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 25.0} {
    set box [$blockage getBBox]
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $strips] != 2} {
  error "ECO: [llength $strips] held strips found, 2 expected"
}

# Pulls on a new cell: the pins it shares a net with, or the new cells it drives or is driven by
proc neighbours {inst} {
  set pulls {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} {
      continue
    }
    set others [$net getITerms]
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      # a wide net pulls only through its driver
      if {[llength $others] > 16 && ![$other isOutputSignal]} {
        continue
      }
      if {[string match eco_* [$other_inst getName]] || [dict exists $::new_register_names [$other_inst getName]]} {
        lappend pulls [list cell [$other_inst getName]]
      } else {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend pulls [list pin $x $y]
        }
      }
    }
  }
  return $pulls
}
set new_register_names {}
foreach inst $new_registers {
  dict set new_register_names [$inst getName] 1
}
set links {}
foreach inst $new_cells {
  dict set links [$inst getName] [neighbours $inst]
}
set centre_x 0
set centre_y 0
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set centre_x [expr {$centre_x + ($x0 + $x1) / 4.0}]
  set centre_y [expr {$centre_y + ($y0 + $y1) / 4.0}]
}
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] [list $centre_x $centre_y]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach pull [dict get $links [$inst getName]] {
      if {[lindex $pull 0] eq "cell"} {
        lassign [dict get $position [lindex $pull 1]] other_x other_y
      } else {
        lassign $pull kind other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# Each strip's cells are dealt out over its rows in the order of their places, spread
# evenly along each row, so the placer legalises them where they stand.
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# A cell whose loads lead to one hash bank alone goes to that bank's strip, any other to
# the nearer one.
proc banks_reached {inst} {
  global banks_memo
  set name [$inst getName]
  if {[dict exists $banks_memo $name]} {
    return [dict get $banks_memo $name]
  }
  dict set banks_memo $name {}
  set banks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![signal_net [$iterm getNet]]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || [$load isOutputSignal]} {
        continue
      }
      set load_name [$load_inst getName]
      if {[string match eco_cell_* $load_name]} {
        lappend banks {*}[banks_reached $load_inst]
      } elseif {[string match *u_ht0.* $load_name]} {
        lappend banks 0
      } elseif {[string match *u_ht1.* $load_name]} {
        lappend banks 1
      } else {
        lappend banks other
      }
    }
  }
  dict set banks_memo $name [lsort -unique $banks]
  return [dict get $banks_memo $name]
}
set banks_memo {}
set west_strip [expr {[lindex $strips 0 0] < [lindex $strips 1 0] ? 0 : 1}]
set by_strip {}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set best 0
  set best_distance 1e18
  set index 0
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    set distance [expr {abs(min(max($x, $x0), $x1) - $x) + abs(min(max($y, $y0), $y1) - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  switch -- [banks_reached $inst] {
    0 { set best $west_strip }
    1 { set best [expr {1 - $west_strip}] }
  }
  dict lappend by_strip $best [list $y $x $inst]
}
dict for {index members} $by_strip {
  lassign [lindex $strips $index] x0 y0 x1 y1
  set first_row [expr {($y0 + $row_height - 1) / $row_height}]
  set rows [expr {($y1 / $row_height) - $first_row}]
  set members [lsort -real -index 0 $members]
  set count [llength $members]
  for {set row 0} {$row < $rows} {incr row} {
    set chunk [lrange $members [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
    set chunk [lsort -real -index 1 $chunk]
    set slots [llength $chunk]
    set slot 0
    foreach member $chunk {
      set inst [lindex $member 2]
      set x [expr {$x0 + ($x1 - $x0 - [[$inst getMaster] getWidth]) * ($slot + 0.5) / $slots}]
      $inst setLocation [expr {int($x) / $site_width * $site_width}] [expr {($first_row + $row) * $row_height}]
      $inst setPlacementStatus PLACED
      incr slot
    }
  }
  puts "ECO: $count new cells for the strip at ([expr {$x0 / double($units)}], [expr {$y0 / double($units)}])"
}

# Only new cells move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# clock leaf and scan chain
# Each new register takes the clock leaf, scan enable and chain place of the nearest flop:
# it comes in just ahead of that flop in its chain.
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 1e18
  foreach other [$block getInsts] {
    if {$other in $new_registers || ![regexp {^SDFH} [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $other
    }
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$nearest findITerm $pin] getNet]
  }
  set scan_in [$nearest findITerm SI]
  [$inst findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  puts "ECO: [$inst getName] joins [[[$nearest findITerm CLK] getNet] getName] and the chain ahead of [$nearest getName]"
}

# electrical and timing repair
# The patch copies the ECO netlist's cones unbuffered, so a flag or enable that reaches
# every bank_filled flop has one driver. The repair buffers such nets. Setup is repaired
# 5 ps above the margin because the new nets have only placement parasitics here. A base
# cell that the repair resizes may move while it is legalised, every other base cell stays.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
# The scan-enable and test-mode trees are repaired too, with their case analysis lifted.
scan_case_free {
  repair_design -max_utilization $::env(MAX_UTILIZATION)
}
repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN) + 5}] -repair_tns 100 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(MAX_HOLD_BUFFER_PERCENT)
set new_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend new_cells $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "ECO: repair leaves [llength $new_cells] new cells and [llength $resized] base cells resized"
foreach inst $locked {
  if {$inst ni $resized} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set outside 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set inside 0
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    incr outside
  }
}
puts "ECO: [expr {[llength $new_cells] - $outside}] new cells in the held strips, $outside outside"

# changed nets
set touched {}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "ECO: [dict size $touched] nets changed, $moved cells of the base moved"

global_route -end_incremental -congestion_report_file $reports/eco_layout_congestion.rpt
check_rows $reports/eco_layout_check_placement.json
global_connect

# a first look at timing, with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_cells eco_cell_*] -fields {fanout cap slew} -digits 1 > $reports/eco_layout_setup.rpt
report_checks -path_delay min -through [get_cells eco_cell_*] -fields {fanout cap slew} -digits 1 > $reports/eco_layout_hold.rpt

# The changed nets are routed again in detail in a session of their own, so their old wires go.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $::env(BLOCK_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set out [open $reports/eco_layout.txt w]
puts $out "cells_added [llength $new_cells]"
puts $out "registers_added [llength $new_registers]"
puts $out "cells_removed [llength $removed]"
puts $out "nets_changed [dict size $touched]"
puts $out "new_cells_outside_strips $outside"
foreach name $removed {
  puts $out "removed $name"
}
close $out

write_db $::env(BLOCK_DIR)/5_3_eco_placed.odb
write_def $::env(BLOCK_DIR)/5_3_eco_placed.def
