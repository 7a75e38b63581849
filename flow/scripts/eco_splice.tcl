# The changed nets' new wires into the patched database of the late change

source $::env(FLOW_DIR)/scripts/open.tcl
open_block $::env(BLOCK_DIR)/5_3_eco_placed.odb 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(BLOCK_DIR)/reports

# Calls written by eco_route.tcl. A path starts at its first point, once its rule is known.
proc wire_begin {name} {
  global encoder pending
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO splice: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set pending ""
}
proc wire_path {layer type} {
  set ::pending [list [$::tech findLayer $layer] $type]
}
proc wire_rule {rule layer} {
  set ndr [$::block findNonDefaultRule $rule]
  if {$ndr eq "NULL"} {
    set ndr [$::tech findNonDefaultRule $rule]
  }
  lappend ::pending [$ndr getLayerRule [$::tech findLayer $layer]]
}
proc start_path {} {
  if {$::pending ne ""} {
    $::encoder newPath {*}$::pending
    set ::pending ""
  }
}
proc wire_point {x y args} {
  start_path
  $::encoder addPoint $x $y {*}$args
}
# A via that the scratch router made is made here too, from its boxes.
proc wire_via {name boxes} {
  start_path
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $via [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    incr ::vias_made
  }
  $::encoder addVia $via
}
proc wire_tech_via {name} {
  start_path
  $::encoder addTechVia [$::tech findVia $name]
}
proc wire_rect {x0 y0 x1 y1} {
  start_path
  $::encoder addRect $x0 $y0 $x1 $y1
}
proc wire_end {} {
  $::encoder end
  incr ::spliced
}

set vias_made 0
set spliced 0
source $::env(BLOCK_DIR)/eco_wires.tcl
puts "ECO splice: $spliced nets take their new wires, $vias_made vias made"

# every changed net must now have wires
set file [open $::env(BLOCK_DIR)/eco_nets.txt]
set open_nets 0
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "ECO splice: $name has no wires"
    incr open_nets
  }
}
close $file
if {$open_nets} {
  error "ECO splice: $open_nets changed nets are not routed"
}

check_antennas -report_file $reports/eco_antennas.rpt
write_db $::env(BLOCK_DIR)/5_3_eco.odb
