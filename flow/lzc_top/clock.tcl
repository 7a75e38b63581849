# lzc_top clock tree hooks
# The tree builder takes each lane's clock pin as a sink with the insertion delay of the
# lane's Liberty view and balances the lanes, the clock gates and the register trees of
# clk_core itself. After it, branches that it left early get buffers ahead of them,
# clk_cfg's tree gets a delay chain up to clk_core's mean, and the scan chains are
# stitched again in the order of the tree's leaves.

# wire estimates
# Fitted to the extracted SPEF of the routed top of 4915d3a (runs/top_tree.rst). The
# global router's routes are about a third longer than the detailed routes of the same
# nets, and the tree's long trunks see less coupling than the kit's figures assume, so
# each layer gets the mean of the clock and signal nets' extracted values for each um of
# global route. Placement estimates of clock nets get the clock nets' extracted
# capacitance for each um of Steiner tree.
foreach {layer resistance capacitance} {
  M2 0.0205 0.120
  M3 0.0252 0.119
  M4 0.0179 0.141
  M5 0.0169 0.114
  M6 0.0117 0.147
  M7 0.0114 0.160
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -clock -resistance 0.019 -capacitance 0.110
set_wire_rc -signal -resistance 0.0323 -capacitance 0.158

set delay_cell BUFx4_ASAP7_75t_L
set balance_tolerance 4.0

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# One buffer between an input pin and its net, placed at the pin
proc buffer_ahead {iterm name {cell ""}} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$iterm getNet]
  set master [expr {$cell eq "" ? $::delay_cell : $cell}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
# tree's entry.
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

# scan order along the tree
# A clock net's loads are either flops, whose clock pin ends the walk, or cells that pass
# the clock on (tree buffers, inverters, clock gates). Macros and lanes end it too. The
# loads of each net are visited nearest first from where the walk stands, so a chain runs
# through one leaf's flops before it moves to the next leaf of the same branch.
proc is_passing {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    return 0
  }
  return 1
}

proc inst_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc tree_flops {net cursor_name} {
  upvar $cursor_name cursor
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend items [list flop $inst [inst_location $inst]]
    } elseif {[is_passing $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend items [list branch [$output getNet] [inst_location $inst]]
        }
      }
    }
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      lassign [lindex $item 2] x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object location
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set cursor $location
    } else {
      lappend order {*}[tree_flops $object cursor]
    }
  }
  return $order
}

# a buffer or inverter left without loads goes, and so does the net behind it
proc drop_loadless {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The net that carries scan_in[bit] to its chain's first flop, past the port buffers
proc chain_head {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan: no chain behind scan_in\[$bit\]"
}

# The pin that takes the chain's last flop towards scan_out[bit], before the port buffers.
# The walk back stops at a net with any other load: a long-wire buffer of the placement
# repair can carry the last flop to scan_out and to its functional loads at once, and
# moving its input rewired NoC read data bits 17, 188 and 251 on the rebuilt top.
proc chain_tail {bit} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$bit\]"]
  set pin $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks > 1 || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  error "scan: no chain ahead of scan_out\[$bit\]"
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# Each clock's flops in tree order are cut into its chains (SCAN_CHAINS), of equal length.
# Every scan flop of the level must be found below one of the clocks, or the chains would
# be left broken.
proc order_scan_chains {} {
  set block [ord::get_db_block]
  set orders {}
  set found 0
  dict for {clock bits} $::env(SCAN_CHAINS) {
    set root [[$block findBTerm $clock] getNet]
    set cursor [inst_location [[lindex [$root getITerms] 0] getInst]]
    set flops [tree_flops $root cursor]
    dict set orders $clock $flops
    incr found [llength $flops]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$found != $scan_flops} {
    error "scan: the clock trees reach $found of $scan_flops scan flops"
  }

  dict for {clock bits} $::env(SCAN_CHAINS) {
    set flops [dict get $orders $clock]
    set heads {}
    set tails {}
    foreach bit $bits {
      lappend heads [chain_head $bit]
      lappend tails [chain_tail $bit]
    }
    set old_nets {}
    foreach pin [concat [lmap flop $flops {$flop findITerm SI}] $tails] {
      if {[$pin getNet] ne "NULL"} {
        lappend old_nets [[$pin getNet] getName]
      }
      $pin disconnect
    }

    set total [llength $flops]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $total / $chains}]
      set last [expr {($chain + 1) * $total / $chains - 1}]
      set previous [lindex $heads $chain]
      foreach flop [lrange $flops $first $last] {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
      }
      [lindex $tails $chain] connect $previous
      puts "scan: chain [lindex $bits $chain] on $clock holds [expr {$last - $first + 1}] flops in tree order"
    }
    foreach name [lsort -unique $old_nets] {
      drop_loadless [$block findNet $name]
    }
  }
}

# branch balance
# The tree builder leaves the gated branches of clk_core up to 80 ps apart, and puts the
# lanes by the mean of their view's rise and fall insertion. So after the tree, each
# branch below a clock gate that is early against the mean of the registers outside the
# gates gets buffers ahead of its gate, and each macro whose view gives an insertion
# delay gets buffers ahead of its clock pin until pin and insertion reach that mean.
# Both only add delay. Arrivals are late ones at SS.

# {cell insertion} for each macro cell with a max_clock_tree_path in the slow views (rise)
proc view_insertions {} {
  set found {}
  foreach lib $::env(SLOW_MACRO_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    foreach {- cell body} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\n  \}} $text] {
      if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body -> value]} {
        dict set found $cell $value
      }
    }
  }
  return $found
}

proc sink_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Register clock pins below a net, through buffers, inverters and clock gates. Gates met
# on the way are collected in the array named by gates, with their own registers.
proc clock_sinks_below {net gates_name} {
  upvar $gates_name gates
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks $iterm
    } elseif {[is_passing $inst]} {
      set output [[lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[regexp {^ICG} $master]} {
        set below [clock_sinks_below $output gates]
        set gates([$inst getName]) $below
        lappend sinks {*}$below
      } else {
        lappend sinks {*}[clock_sinks_below $output gates]
      }
    }
  }
  return $sinks
}

proc mean_of {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [sink_arrival $iterm]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# BUFx2 steps a branch by about 17 ps at SS, so no branch is left more than about 9 ps
# off its target.
set balance_cell BUFx2_ASAP7_75t_L
set balance_step 17.0
set balance_index 0

proc balance_branches {clock} {
  set block [ord::get_db_block]
  set insertions [view_insertions]
  set root [[$block findBTerm $clock] getNet]
  array set gates {}
  set all [clock_sinks_below $root gates]
  set gated {}
  foreach {name sinks} [array get gates] {
    foreach iterm $sinks {
      dict set gated $iterm 1
    }
  }
  set free [lmap iterm $all {expr {[dict exists $gated $iterm] ? [continue] : $iterm}}]

  # entries: {pin kind sinks offset}, a gate's clock pin or a macro's clock pin
  set entries {}
  foreach {name sinks} [array get gates] {
    if {[llength $sinks]} {
      lappend entries [list [[$block findInst $name] findITerm CLK] gate $sinks 0.0]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [dict exists $insertions $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          lappend entries [list $iterm macro [list $iterm] [dict get $insertions $master]]
        }
      }
    }
  }

  set added {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set target [mean_of $free]
    set inserted 0
    set spread {}
    foreach entry $entries {
      lassign $entry pin kind sinks offset
      set mean [expr {[mean_of $sinks] + $offset}]
      lappend spread $mean
      set deficit [expr {$target - $mean}]
      # The first round takes the whole steps that fit, later rounds one more where the
      # rest is over half a step: a buffer that drives a lane's clock pin adds more than
      # balance_step, and rounding overshot a lane by 26 ps.
      if {$round == 0} {
        set count [expr {int($deficit / $::balance_step)}]
      } else {
        set count [expr {$deficit > $::balance_step / 2.0 ? 1 : 0}]
      }
      if {$deficit < $::balance_tolerance || $count < 1} {
        continue
      }
      for {set i 0} {$i < $count} {incr i} {
        buffer_ahead $pin clock_balance_[incr ::balance_index] $::balance_cell
      }
      incr inserted $count
      lappend added $pin $count $mean
    }
    puts [format "clock: round %d, %s registers outside gates at %.1f ps, %d gates and macros from %.1f to %.1f ps, %d buffers added" \
      $round $clock $target [llength $entries] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $inserted]
    if {!$inserted} {
      break
    }
  }
  detailed_placement
}

# leaf balance
# The tree builder's H-tree gives each tap a fixed share of the register clusters, and the
# top's registers crowd along the lanes' north edges and around the NoC engines, so some
# clusters hang on taps over 100 um away. On the top of 84d0969 the registers spread over
# 83 ps at SS after the tree (placement parasitics) and 99 ps after extraction, with the
# same leaves early and late (runs/top_leaves.rst). So after the tree each leaf net (one
# that drives register clock pins) whose registers' mean arrival is early against a
# target gets buffers ahead of its driver, and the drivers of leaves later than the target
# go one Vt faster. The target is the latest leaf mean but for the last leaf_outlier_share
# of the registers, fixed once those drivers are faster. Arrivals are late ones at SS.
# The staging SRAMs are left out: they need about 50 ps of hold on every input, and with
# their clocks delayed like the registers' the tree stage added about 1,300 hold buffers
# on their write data and address.
set leaf_outlier_share 0.02
set leaf_index 0
# a BUFx2 ahead of a leaf driver adds about 20 ps at SS
set leaf_step 20.0

proc leaf_nets_below {net leaves_name} {
  upvar $leaves_name leaves
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    } elseif {[is_passing $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          leaf_nets_below [$output getNet] leaves
        }
      }
    }
  }
  if {[llength $registers]} {
    dict set leaves [$net getName] $registers
  }
}

# {mean net registers} of each leaf net, latest first
proc leaf_means {clock} {
  set block [ord::get_db_block]
  set leaves {}
  leaf_nets_below [[$block findBTerm $clock] getNet] leaves
  set rows {}
  dict for {name registers} $leaves {
    lappend rows [list [mean_of $registers] $name [llength $registers]]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# the clock input of a leaf net's driver
proc leaf_driver_input {net} {
  set inst [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc faster_vt {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_75t_(L|R)$} $name {_75t_SL} faster] && $faster ne $name} {
    set master [[ord::get_db] findMaster $faster]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      return 1
    }
  }
  return 0
}

proc leaf_target {rows} {
  set total 0
  foreach row $rows {
    incr total [lindex $row 2]
  }
  set skipped 0
  foreach row $rows {
    if {$skipped + [lindex $row 2] > $::leaf_outlier_share * $total} {
      return [lindex $row 0]
    }
    incr skipped [lindex $row 2]
  }
  return [lindex $rows end 0]
}

# One round on the parasitics in place: the first takes the whole steps that fit below the
# target, later ones one more buffer where the rest is over half a step.
proc balance_leaves_round {clock target round} {
  set block [ord::get_db_block]
  set rows [leaf_means $clock]
  set inserted 0
  foreach row $rows {
    lassign $row mean name
    set deficit [expr {$target - $mean}]
    if {$round == 0} {
      set count [expr {int($deficit / $::leaf_step)}]
    } else {
      set count [expr {$deficit > $::leaf_step / 2.0 ? 1 : 0}]
    }
    if {$deficit < $::balance_tolerance || $count < 1} {
      continue
    }
    set pin [leaf_driver_input [$block findNet $name]]
    for {set i 0} {$i < $count} {incr i} {
      buffer_ahead $pin clock_leaf_[incr ::leaf_index] $::balance_cell
    }
    incr inserted $count
  }
  puts [format "clock: round %d, %s leaves from %.1f to %.1f ps, target %.1f ps, %d buffers added" \
    $round $clock [lindex $rows end 0] [lindex $rows 0 0] $target $inserted]
  return $inserted
}

proc balance_leaves {clock} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set rows [leaf_means $clock]
  set target [leaf_target $rows]
  set faster 0
  foreach row $rows {
    lassign $row mean name
    if {$mean > $target + $::balance_tolerance} {
      incr faster [faster_vt [[[$block findNet $name] getFirstOutput] getInst]]
    }
  }
  estimate_parasitics -placement
  set rows [leaf_means $clock]
  set target [leaf_target $rows]
  puts [format "clock: %s has %d leaves from %.1f to %.1f ps, %d late leaf drivers one Vt faster, target %.1f ps" \
    $clock [llength $rows] [lindex $rows end 0] [lindex $rows 0 0] $faster $target]
  for {set round 0} {$round < 4} {incr round} {
    if {![balance_leaves_round $clock $target $round]} {
      break
    }
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  set rows [leaf_means $clock]
  puts [format "clock: %s leaves now from %.1f to %.1f ps" $clock [lindex $rows end 0] [lindex $rows 0 0]]
}

proc before_clock_tree {} {
  # The clock gates are macro sinks to the tree builder, which by default clusters them
  # four at a time within 444 um. With the registers' clustering the registers outside
  # the gates came out 33 ps earlier at SS (runs/top_tree.rst).
  set_cts_config -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}

proc after_clock_tree {} {
  balance_leaves clk_core
  balance_branches clk_core
  order_scan_chains

  # clk_cfg's mean to clk_core's
  set cfg_entry [tree_entry clk_cfg]
  estimate_parasitics -placement
  delay_entry $cfg_entry clk_cfg [mean_clock_arrival clk_core slow] {mean_clock_arrival clk_cfg slow}
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: clk_core mean %.1f ps, clk_cfg mean %.1f ps at SS" \
    [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_cfg slow]]

  # The port budgets count from a register near the mean arrival, which the SDC picks when
  # it is read: read it again now that the delays are in and the wires are estimated.
  read_constraints
}
