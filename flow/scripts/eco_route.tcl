# Detailed route of the late change's nets alone, in a scratch session from the DEF

# The detailed router lays every regular net that it is given again. Here every other
# net's wires become special wiring, which it keeps and routes around, and the changed
# nets' new wires go to a file for eco_splice.tcl. Read from the .odb, this crashed the
# router, so the session starts from the DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BLOCK_DIR)/5_3_eco_placed.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(BLOCK_DIR)/reports
set_thread_count $::env(NUM_CORES)

# The Tcl wire decoder cannot give a patch rectangle's offsets, so they come from the DEF.
exec python3 eco/def_rects.py $::env(BLOCK_DIR)/5_3_eco_placed.def $::env(BLOCK_DIR)/eco_held_rects.tcl
source $::env(BLOCK_DIR)/eco_held_rects.tcl
set held_rects $def_rects

set changed {}
set file [open $::env(BLOCK_DIR)/eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Special wiring of one net's wires: a box for each segment, widened and extended by
# half its width unless the point gives its own extension, and each via in place.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last ""
  set rects [expr {[dict exists $::held_rects [$net getName]] ? [dict get $::held_rects [$net getName]] : {}}]
  set rect_index 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last ""
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$last ne ""} {
          lassign $last last_x last_y last_extension
          set half [expr {$width / 2}]
          if {$y == $last_y} {
            set box [list [expr {min($x, $last_x) - ($x < $last_x ? $extension : $last_extension)}] [expr {$y - $half}] \
                       [expr {max($x, $last_x) + ($x < $last_x ? $last_extension : $extension)}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $half}] [expr {min($y, $last_y) - ($y < $last_y ? $extension : $last_extension)}] \
                       [expr {$x + $half}] [expr {max($y, $last_y) + ($y < $last_y ? $last_extension : $extension)}]]
          }
          odb::dbSBox_create $swire $layer {*}$box NONE
        }
        set last [list $x $y $extension]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        lassign [lindex $rects $rect_index] rect_layer x y x0 y0 x1 y1
        incr rect_index
        if {$rect_layer eq ""} {
          error "ECO route: [$net getName] has more patches than its DEF"
        }
        odb::dbSBox_create $swire [$::tech findLayer $rect_layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
      }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_wire $net
    incr held
  }
}
puts "ECO route: $held nets held as special wiring, [dict size $changed] to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_route_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_def $::env(BLOCK_DIR)/eco_route.def
exec python3 eco/def_rects.py $::env(BLOCK_DIR)/eco_route.def $::env(BLOCK_DIR)/eco_route_rects.tcl \
  --nets $::env(BLOCK_DIR)/eco_nets.txt
source $::env(BLOCK_DIR)/eco_route_rects.tcl

# The changed nets' wires, as calls of eco_splice.tcl. A branch becomes a path of its own
# from its first point, as the DEF writes it.
set out [open $::env(BLOCK_DIR)/eco_wires.tcl w]
set routed 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  puts $out [list wire_begin $name]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set rects [expr {[dict exists $def_rects $name] ? [dict get $def_rects $name] : {}}]
  set rect_index 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        puts $out [list wire_path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_RULE {
        set layer_rule [$decoder getRule]
        puts $out [list wire_rule [[$layer_rule getNonDefaultRule] getName] [[$layer_rule getLayer] getName]]
      } \
      $odb::dbWireDecoder_POINT {
        puts $out [list wire_point {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        puts $out [list wire_point {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $out [list wire_via [$via getName] $boxes]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        puts $out [list wire_tech_via [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        set rect [lindex $rects $rect_index]
        incr rect_index
        if {$rect eq ""} {
          error "ECO route: $name has more patches than its DEF"
        }
        puts $out [list wire_rect {*}[lrange $rect 3 6]]
      }
  }
  puts $out wire_end
}
close $out
puts "ECO route: $routed nets written"
