# Pin placement from the pin-order file

# Each line of the file: block, edge, layers, start and end as fractions of the edge,
# then ports in order. Bus bits run from bit 0, west to east or south to north.
proc place_ordered_pins {order_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set design [$block getName]
  set file [open $order_file]
  set placed 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] ne $design} {
      continue
    }
    lassign $line name edge layers start end
    set pins {}
    foreach port [lrange $line 5 end] {
      set bits {}
      foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $port](\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
          lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
      }
      if {![llength $bits]} {
        error "pin order: $design has no port $port"
      }
      foreach bit [lsort -integer -index 0 $bits] {
        lappend pins [lindex $bit 1]
      }
    }
    if {$edge in {north south}} {
      set edge_length [expr {[$die dx] / double($units)}]
    } else {
      set edge_length [expr {[$die dy] / double($units)}]
    }
    set start [expr {$start * $edge_length}]
    set end [expr {$end * $edge_length}]
    set step [expr {($end - $start) / double([llength $pins])}]
    set position [expr {$start + $step / 2}]
    set index 0
    foreach pin $pins {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set width [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
      set length [expr {10 * $width}]
      switch $edge {
        north { set location [list $position [expr {[$die yMax] / double($units)}]]; set size [list $width $length] }
        south { set location [list $position [expr {[$die yMin] / double($units)}]]; set size [list $width $length] }
        west  { set location [list [expr {[$die xMin] / double($units)}] $position]; set size [list $length $width] }
        east  { set location [list [expr {[$die xMax] / double($units)}] $position]; set size [list $length $width] }
      }
      place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
      set position [expr {$position + $step}]
      incr index
      incr placed
    }
  }
  close $file
  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      puts "pin order: [$bterm getName] has no place"
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$unplaced ports missing from $order_file"
  }
  puts "pins: $placed placed from $order_file"
}
