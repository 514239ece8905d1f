# Timing figures of one session for the read-back of the views, written as
# lines of figure, object and value (ps)

proc write_view_figures {path with_ports} {
  # Pessimism is removed only where launch and capture clocks share a
  # transition. The timers credit a check between opposite edges (the scan
  # lockup latches in func) differently, up to 16 ps apart, and agree
  # without the credit.
  set ::sta_crpr_mode same_transition

  set out [open $path w]

  # Worst slack of the whole design
  foreach {figure delay} {worst_setup_slack max worst_hold_slack min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $out [format "%s\t%s\t%.3f" $figure [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }

  # Each port's worst path is searched alone, which takes the timer about a
  # second a port on the flat netlist. The netlist's read-back leaves them out.
  set inputs {}
  set outputs {}
  if {$with_ports} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
  }

  # Worst path from each input
  foreach port $inputs {
    foreach {figure delay} {setup_slack max hold_slack min} {
      set slacks [lmap path [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
        get_property $path slack
      }]
      if {[llength $slacks]} {
        puts $out [format "%s\t%s\t%.3f" $figure [get_full_name $port] [tcl::mathfunc::min {*}$slacks]]
      }
    }
  }

  # Latest and earliest arrival at each output, from the clock at its pin
  foreach port $outputs {
    foreach {figure delay} {clock_to_output_max max clock_to_output_min min} {
      set worst ""
      foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst ne ""} {
        set arrival [get_property [lindex [get_property $worst points] end] arrival]
        puts $out [format "%s\t%s\t%.3f" $figure [get_full_name $port] $arrival]
      }
    }
  }

  # A file without this line is from a session that broke off
  puts $out "end"
  close $out
}
