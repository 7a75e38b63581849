# Scan flop replacement and chain stitching by placed position

# The kit's plain flop DFFHQN and its scan twin SDFH share CLK, D and QN.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  puts "scan: [llength $flops] flops replaced by SDFH"
  set left 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      puts "scan: [$inst getName] ($master) has no scan twin"
      incr left
    }
  }
  if {$left} {
    error "$left registers cannot join a scan chain"
  }
}

# The clock port that reaches a clock pin through clock gates, or "" if none does.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^ICG} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# SCAN_CHAINS gives each clock port its chain numbers. The flops of one clock are cut
# into vertical strips, one for each chain, and a chain runs south to north in its strip.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $::env(SCAN_CHAINS) $clock]} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $x $y $inst]
  }

  dict for {clock chains} $::env(SCAN_CHAINS) {
    set flops [lsort -integer -index 0 [dict get $by_clock $clock]]
    set count [llength $chains]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set bit [lindex $chains $chain]
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set strip [lsort -integer -index 1 [lrange $flops $first $last]]

      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $previous
      }
      foreach flop $strip {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $previous
        }
      }

      # The RTL ties scan_out low, so the port leaves its tie net for the chain's end.
      set scan_out [$block findBTerm "scan_out\[$bit\]"]
      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
      puts "scan: chain $bit on $clock holds [llength $strip] flops"
    }
  }
}
