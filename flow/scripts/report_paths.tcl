# Worst paths with their start, end, logic depth and unit

# The unit is the instance path of a register, up to its own name.
proc unit_of {name} {
  if {[regexp {^((u_[A-Za-z0-9_]+\.)+)} $name -> unit]} {
    return [string trimright $unit .]
  }
  return top
}

proc report_path_depths {count file} {
  set out [open $file w]
  puts $out [format "%-9s %-6s %-40s %-40s %s" slack_ps depth unit startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    # Pins run from the end back. With an ideal clock the path begins at the clock port,
    # so the start is the first register clock pin, or else the first pin.
    set pins [lreverse [[$path_end path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        set start $pin
        break
      }
      if {![$pin is_top_level_port]} {
        break
      }
    }
    # A launching register's output counts as a driver but is no logic level.
    set depth 0
    foreach pin $pins {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr depth
      }
    }
    if {[get_property $start is_register_clock]} {
      incr depth -1
    }
    set end [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts $out [format "%-9.1f %-6d %-40s %-40s %s" $slack $depth [unit_of $end] [get_full_name $start] $end]
  }
  close $out
}
