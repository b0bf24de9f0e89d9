# PORT TIMING
# For every input and output of the top, the worst slack of the paths from the input or to the output,
# for each edge of the data at the port, at setup (max) and hold (min). Each returned entry is
# {port direction edge delay slack_ns endpoint role clock}, with slack "none" where no path is timed.
proc evr_port_timing { } {
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if { $direction ni {input output} || [sta::is_clock_src [sta::get_port_pin $port]] } {
      continue
    }
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        if { $direction eq "input" } {
          set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
          set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        if { ![llength $ends] } {
          lappend found [list $name $direction $edge $delay none {} {} {}]
          continue
        }
        set end [lindex $ends 0]
        set clock [$end target_clk]
        lappend found [list $name $direction $edge $delay [format %.6f [expr { [$end slack] * 1e9 }]] \
          [get_full_name [$end pin]] [$end check_role] [expr { $clock eq "NULL" ? {} : [get_name $clock] }]]
      }
    }
  }
  return $found
}
