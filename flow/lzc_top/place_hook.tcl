# split spread gates
# Synthesis merges equal gates, so one gate can serve loads across the whole die. The term
# rst_core_n && core_reset_n is one AND2 for every flop that the raw reset clears, and
# global placement put it at the centre of its loads, 125 um north of the straight way
# from the pin to lane port 0's flops. The reset then ran about 300 um longer and missed
# setup by 26 ps (runs/rebuild.rst). Buffering cannot take out such a detour, but a copy
# of the gate for each region of its loads can, since each copy sits among its own loads.
#
# A gate is split when it is combinational with one output, and the loads that it reaches
# through buffers number at least 16 and spread over more than 150 um. Its buffers go, its
# loads are grouped by squares of 100 um, the group nearest the gate moves to its own
# centre and every other group gets a copy at its centre. repair_design then buffers each
# part again. The reset AND2 reaches 52 loads over 191 um, and 14 gates of the top qualify.

proc is_buffer_inst {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# loads of a net through buffers: {leaf_iterms buffer_insts}
proc leaves_through_buffers {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer_inst $inst] && [llength [$inst getITerms]] > 0} {
      set out [[lindex [signal_outputs $inst] 0] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
        lassign [leaves_through_buffers $out] more_leaves more_buffers
        lappend buffers $inst {*}$more_buffers
        lappend leaves {*}$more_leaves
        continue
      }
    }
    lappend leaves $iterm
  }
  return [list $leaves $buffers]
}

proc is_splittable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[is_buffer_inst $inst]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs > 0 && [llength [signal_outputs $inst]] == 1}]
}

set ::split_serial 0
proc split_spread_gates {min_fanout min_span tile} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]

  # candidates
  set candidates {}
  foreach inst [$block getInsts] {
    if {![is_splittable $inst]} {
      continue
    }
    set net [[lindex [signal_outputs $inst] 0] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [leaves_through_buffers $net] leaves buffers
    if {[llength $leaves] < $min_fanout} {
      continue
    }
    set on_clock 0
    set xs {}
    set ys {}
    foreach iterm $leaves {
      set master [[$iterm getInst] getMaster]
      set mterm [$iterm getMTerm]
      if {([$master isSequential] || [$master isBlock]) &&
          ([$mterm getSigType] eq "CLOCK" || [string match -nocase clk* [$mterm getName]])} {
        set on_clock 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {$on_clock} {
      continue
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span > $min_span} {
      lappend candidates [list $inst $net $leaves $buffers $xs $ys $span]
    }
  }

  set copies 0
  set removed 0
  foreach candidate $candidates {
    lassign $candidate inst net leaves buffers xs ys span

    # the gate's buffers go, and their loads move to the gate's own net
    foreach iterm $leaves {
      $iterm disconnect
      $iterm connect $net
    }
    set emptied {}
    foreach buffer $buffers {
      lappend emptied [[lindex [signal_outputs $buffer] 0] getNet]
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach out $emptied {
      if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }

    # loads by region
    set groups {}
    foreach iterm $leaves x $xs y $ys {
      set key [list [expr {int($x / ($tile * $units))}] [expr {int($y / ($tile * $units))}]]
      dict lappend groups $key [list $iterm $x $y]
    }
    lassign [$inst getLocation] gate_x gate_y
    set keep ""
    set nearest Inf
    set centres {}
    dict for {key members} $groups {
      set cx 0.0
      set cy 0.0
      foreach member $members {
        lassign $member iterm x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set cx [expr {$cx / [llength $members]}]
      set cy [expr {$cy / [llength $members]}]
      dict set centres $key [list $cx $cy]
      set distance [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set keep $key
      }
    }

    # a copy for each other region
    set master [$inst getMaster]
    set output [lindex [signal_outputs $inst] 0]
    set made 0
    dict for {key members} $groups {
      lassign [dict get $centres $key] cx cy
      if {$key eq $keep} {
        $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
        continue
      }
      while {[$block findInst split_gate_$::split_serial] ne "NULL" ||
             [$block findNet split_net_$::split_serial] ne "NULL"} {
        incr ::split_serial
      }
      set copy [odb::dbInst_create $block $master split_gate_$::split_serial]
      foreach iterm [$inst getITerms] {
        set from [$iterm getNet]
        if {$from ne "NULL" && [$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $from
        }
      }
      set copy_net [odb::dbNet_create $block split_net_$::split_serial]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
      $copy setPlacementStatus PLACED
      incr copies
      incr made
    }
    puts [format "split: %s (%s) reaches %d loads over %.0f um through %d buffers; %d copies" \
      [$inst getName] [$master getName] [llength $leaves] $span [llength $buffers] $made]
  }
  puts "split: [llength $candidates] gates, $copies copies, $removed buffers removed"
  return [llength $candidates]
}

if {[split_spread_gates 16 150.0 100.0] > 0} {
  global_connect
}
