# Worst paths with their start, end and logic depth

proc report_path_depths {count file} {
  set out [open $file w]
  puts $out [format "%-9s %-6s %-70s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [[$path_end path] pins]
    set depth 0
    foreach pin $pins {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr depth
      }
    }
    # The launching register's output counts as a driver but is no logic level. Pins run from the end back.
    set start [get_full_name [lindex $pins end]]
    set end [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts $out [format "%-9.1f %-6d %-70s %s" $slack [expr {$depth - 1}] $start $end]
  }
  close $out
}
