# Endpoints of the paths that each timing exception of one mode selects

foreach lib $::env(EXCEPTION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(EXCEPTION_NETLIST)
link_design $::env(TOP)

# Exceptions as the constraints set them, with their line. A trace keeps
# the command as it runs, so each exception has its objects already found.
set sdc_file [file normalize $::env(EXCEPTION_SDC)]
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set exceptions {}
proc note_exception {words operation} {
  global exceptions sdc_file
  set line 0
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc_file} {
      set line [dict get $frame line]
      break
    }
  }
  lappend exceptions [list $line [lindex $words 0] [lrange $words 1 end]]
}
foreach command $exception_commands {
  trace add execution $command enter note_exception
}
source $sdc_file
foreach command $exception_commands {
  trace remove execution $command enter note_exception
}

# Checks as sign-off times them
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Path filters and flags of each exception
set parsed {}
foreach exception $exceptions {
  lassign $exception line command arguments
  set filter {}
  set flags {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-comment"} {
      incr at
    } elseif {[string match -* $word]} {
      lappend flags $word
    }
  }
  lappend parsed [list $line $command $flags $filter]
}

# False paths are lifted, or the timer would return none of the paths that
# they cut. Bounds and multicycles stay, since they only change the check.
foreach exception $parsed {
  lassign $exception line command flags filter
  if {$command eq "set_false_path"} {
    unset_path_exceptions {*}[lsearch -all -inline -regexp $flags {^-(setup|hold|rise|fall)$}] {*}$filter
  }
}

# Endpoints by side, setup and hold apart
set out [open $::env(EXCEPTION_OUT) w]
foreach exception $parsed {
  lassign $exception line command flags filter
  puts $out [join [list exception $line $command [join $flags " "]] \t]
  foreach side {max min} {
    set pins {}
    foreach end [find_timing_paths {*}$filter -path_delay $side -group_path_count 1000000000] {
      dict set pins [get_full_name [$end pin]] 1
    }
    foreach pin [lsort [dict keys $pins]] {
      puts $out [join [list endpoint $line $side $pin] \t]
    }
  }
}
puts $out end
close $out
