# One hold path of a saved layout in full, the clock arrival at the pins
# that the port budgets count from, and the worst hold ends, at each corner
# of the session

set stage_input $::env(HOLD_COMPARE_STAGE)
set stage_corners $::env(HOLD_COMPARE_CORNERS)
set stage_after_tree 1
set ::env(FLOW_SDC) $::env(HOLD_COMPARE_SDC)
source flow/load.tcl

# Closing checks of the report
set stage hold_compare
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

foreach corner $stage_corners {
  read_spef -corner $corner $::env(HOLD_COMPARE_PARASITICS)/[string toupper $corner].spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read once more, they pick
# it on the parasitics.
if {$::env(HOLD_COMPARE_SDC_AGAIN)} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

set out_dir $::env(HOLD_COMPARE_DIR)
file mkdir $out_dir

# Pins by exact name, with * as the only wildcard. Brackets in bus and
# generate names are taken literally, not as a character class.
proc find_pin {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    set found [get_pins -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "hold_compare: $name names [llength $found] pins, not one"
  }
  return $found
}
set from [find_pin $::env(HOLD_COMPARE_FROM)]
set to [find_pin $::env(HOLD_COMPARE_TO)]

# Reference pins of the port budgets, as the session holds them
write_sdc -no_timestamp $out_dir/session.sdc
set sdc [open $out_dir/session.sdc]
set references {}
set referenced_ports {}
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
         $line -> clock pin port]} {
    dict set references [list $pin $clock] $port 1
    dict set referenced_ports $port 1
  }
}
close $sdc
set from_name [get_full_name $from]
if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $from_name]]] && ![dict exists $referenced_ports $from_name]} {
  error "hold_compare: $out_dir/session.sdc gives $from_name no reference pin"
}

# Clock pins named beside them, sign-off's reference pins for example
foreach pin $::env(HOLD_COMPARE_CLOCK_PINS) {
  foreach clock [get_property [find_pin $pin] clocks] {
    dict set references [list [get_full_name [find_pin $pin]] [get_name $clock]] {} 1
  }
}

# Early and late rising arrival at each reference pin
set arrivals [open $out_dir/references.tsv w]
puts $arrivals "corner\tclock\tpin\tearly_ps\tlate_ps\tports"
foreach corner $stage_corners {
  dict for {key ports} $references {
    lassign $key pin clock
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [find_pin $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "hold_compare: no rising $clock arrival read at $pin"
    }
    puts $arrivals [join [list $corner $clock $pin $early $late [llength [dict keys $ports ?*]]] \t]
  }
}
close $arrivals

# A path that the mode does not time, such as scan_in's in func, gets a
# report that says so.
foreach corner $stage_corners {
  if {[llength [find_timing_paths -path_delay min -scenes $corner -from $from -to $to]]} {
    report_checks -path_delay min -scenes $corner -from $from -to $to -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2 > $out_dir/path_$corner.rpt
  } else {
    set report [open $out_dir/path_$corner.rpt w]
    puts $report "No hold path from [get_full_name $from] to [get_full_name $to] at $corner"
    close $report
  }
}

# Worst hold ends, each once with its worst path
foreach corner $stage_corners {
  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(HOLD_COMPARE_SLACK_PS)] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  set ends [open $out_dir/ends_$corner.tsv w]
  puts $ends "slack_ps\tendpoint\tstartpoint"
  set shown [lrange [lsort -stride 2 -index {1 0} -real $worst] 0 [expr {2 * $::env(HOLD_COMPARE_ENDS) - 1}]]
  foreach {endpoint found} $shown {
    puts $ends [format "%.2f\t%s\t%s" [lindex $found 0] $endpoint [lindex $found 1]]
  }
  close $ends
}
