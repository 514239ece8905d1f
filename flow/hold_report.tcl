# The worst hold path through every hold buffer and into every scan input of
# the final layout, in the mode whose constraints HOLD_MODE_SDC names, at
# both corners

set stage_input $::env(FINAL_STAGE)
set stage_corners {ss ff}
set stage_after_tree 1
set ::env(FLOW_SDC) $::env(HOLD_MODE_SDC)
source flow/load.tcl

# Closing checks of the report
set stage hold_report
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

foreach corner $stage_corners {
  read_spef -corner $corner $::env(FLOW_DIR)/$::env(FINAL_STAGE).spef
}
source flow/settings/checks.tcl

# Hold buffers by the names that hold repair and the branch step give them
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp "^${HOLD_BUFFER_NAME}$" [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    dict set hold_buffers [$inst getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  }
}

# The clock pin of each register and SRAM that starts a path, by instance
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $pin
}

# The clock path above a clock pin, as the nets from the pin up to the
# root multiplexer or a port, each with its driving pin. It is followed
# back through buffers, inverters and clock gates, and is kept by net, since
# the registers of a branch share all but their own net.
set branches {}
proc clock_branch {pin_name} {
  global branches
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set net [[[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] \
              findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set seen {}
  set above {}
  while {$net ne "NULL" && [llength $seen] < 64} {
    set net_name [$net getName]
    if {[dict exists $branches $net_name]} {
      set above [dict get $branches $net_name]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      lappend seen [list $net_name "" ""]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend seen [list $net_name "[$inst getName]/[[$driver getMTerm] getName]" $master]
    switch -glob $master {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - HB* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  set branch [concat $seen $above]
  for {set i 0} {$i < [llength $seen]} {incr i} {
    dict set branches [lindex $seen $i 0] [lrange $branch $i end]
  }
  return $branch
}

# The first clock gate on a clock path, or none where the branch is free
proc clock_gate {branch} {
  foreach step $branch {
    lassign $step net driver master
    if {[string match ICG* $master]} {
      return [string range $driver 0 [expr {[string last / $driver] - 1}]]
    }
  }
  return ""
}

# The last pin that two clock paths share, and its level below the root
# (0 at the root multiplexer). The timer credits back the early and late
# difference of the arrivals there.
proc common_pin {launch_branch capture_branch} {
  set launch_nets [lmap step $launch_branch {lindex $step 0}]
  set index 0
  foreach step $capture_branch {
    if {[lsearch -exact $launch_nets [lindex $step 0]] >= 0} {
      return [list [lindex $step 1] [expr {[llength $capture_branch] - 1 - $index}]]
    }
    incr index
  }
  return {"" ""}
}

# Rising arrival of a clock at a pin in a corner, early and late
set arrivals {}
proc clock_arrival {pin clock corner} {
  global arrivals
  set key "[get_full_name $pin] $corner"
  if {![dict exists $arrivals $key]} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set found {}
    foreach {- name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set found $name [list $early $late]
    }
    dict set arrivals $key $found
  }
  set found [dict get $arrivals $key]
  return [expr {[dict exists $found $clock] ? [dict get $found $clock] : {}}]
}

# The fields of one hold path at a corner: its slack, the hold buffers on
# it with the delay that it would lose without them, its ends and their
# clocks. Each end that is a register or an SRAM has its clock arrival,
# midway between early and late, and the clock gate it sits behind (none
# when its branch is free). Where both ends have one, the path also has the
# early launch and late capture arrivals that the check compares, and the
# last clock pin that the two share, with its early and late arrival.
proc path_fields {path corner} {
  global hold_buffers clock_pins HOLD_BUFFER_NAME
  set hold_delay 0.0
  set on_path {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$previous ne "" && [regexp "^(${HOLD_BUFFER_NAME})/Y$" $pin -> buffer] && [dict exists $hold_buffers $buffer]} {
      set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
      lappend on_path $buffer
    }
    set previous [get_property $point arrival]
  }
  set clock [get_name [get_property $path endpoint_clock]]
  set start [get_full_name [get_property $path startpoint]]
  set start_clock [get_property $path startpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]

  set launch {}
  set start_gate ""
  set start_inst [string range $start 0 [expr {[string last / $start] - 1}]]
  if {[dict exists $clock_pins $start_inst] && $start_clock ne ""} {
    set launch_pin [dict get $clock_pins $start_inst]
    set launch_branch [clock_branch [get_full_name $launch_pin]]
    set launch [clock_arrival $launch_pin $start_clock $corner]
    set start_gate [clock_gate $launch_branch]
  }
  set capture {}
  set end_gate ""
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne ""} {
    set capture_branch [clock_branch [get_full_name $capture_pin]]
    set capture [clock_arrival $capture_pin $clock $corner]
    set end_gate [clock_gate $capture_branch]
  }

  set midway {}
  foreach edges [list $launch $capture] {
    lappend midway [expr {[llength $edges] ? [format %.2f [expr {([lindex $edges 0] + [lindex $edges 1]) / 2.0}]] : ""}]
  }
  set check {"" "" "" "" "" ""}
  if {[llength $launch] && [llength $capture]} {
    lassign [common_pin $launch_branch $capture_branch] common level
    set common_edges [expr {$common eq "" ? {} : [clock_arrival [get_pins $common] $start_clock $corner]}]
    set check [list [lindex $launch 0] [lindex $capture 1] $common $level \
                 [lindex $common_edges 0] [lindex $common_edges 1]]
  }
  return [concat [list [format %.2f [get_property $path slack]] [format %.2f $hold_delay] [llength $on_path] \
    [join $on_path " "] $clock [get_full_name [get_property $path endpoint]] $start $start_clock] \
    $midway [list $start_gate $end_gate] $check]
}
set fields {slack_ps hold_delay_ps hold_buffers hold_buffer_names clock endpoint startpoint start_clock
            launch_ps capture_ps start_gate end_gate launch_early_ps capture_late_ps common_pin common_level
            common_early_ps common_late_ps}

# Worst hold path through each hold buffer at each corner
set out [open $::env(HOLD_PATHS) w]
puts $out [join [concat buffer area_um2 corner $fields] "\t"]
dict for {name area} $hold_buffers {
  foreach corner $stage_corners {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $corner \
                 -sort_by_slack -group_path_count 1]
    set row [list $name [format %.4f $area] $corner]
    if {[llength $paths]} {
      lappend row {*}[path_fields [lindex $paths 0] $corner]
    } else {
      lappend row {*}[lrepeat [llength $fields] ""]
    }
    puts $out [join $row "\t"]
  }
}
close $out

# Worst hold path into each scan input at each corner, so that every scan
# hop is listed, those without hold buffers too. A scan input without a
# timed path keeps its name and nothing else.
set out [open $::env(HOLD_HOPS) w]
puts $out [join [concat corner $fields] "\t"]
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == SI"] {
  # Spare flops are scan flops with every input tied, on no chain
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  foreach corner $stage_corners {
    set paths [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1]
    if {[llength $paths]} {
      set row [concat $corner [path_fields [lindex $paths 0] $corner]]
    } else {
      set row [concat $corner [lrepeat 5 ""] [get_full_name $pin] [lrepeat 12 ""]]
    }
    puts $out [join $row "\t"]
  }
}
close $out
