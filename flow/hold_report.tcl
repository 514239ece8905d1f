# The worst hold path through every hold buffer of the final layout, in the
# mode whose constraints HOLD_MODE_SDC names, at both corners

set stage_input $::env(FINAL_STAGE)
set stage_corners {ss ff}
set stage_after_tree 1
set ::env(FLOW_SDC) $::env(HOLD_MODE_SDC)
source flow/load.tcl
source flow/reports.tcl

# Closing checks of the report
set stage hold_report
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

foreach corner $stage_corners {
  read_spef -corner $corner $::env(FLOW_DIR)/$::env(FINAL_STAGE).spef
}
source flow/settings/checks.tcl

# Hold buffers by the name that hold repair gives them
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp "^${HOLD_BUFFER_NAME}$" [$inst getName]] && [string match BUF* [$master getName]]} {
    dict set hold_buffers [$inst getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  }
}

# The clock pin of each register and SRAM that starts a path, by instance
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $pin
}

# The clock gate that a clock pin sits behind, if any: its net is followed
# back through buffers and inverters to the first clock gate, or to the
# root multiplexer or a port, where the branch is free.
set gates {}
proc clock_gate {pin_name} {
  global gates
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set block [ord::get_db_block]
  set net [[[$block findInst $inst_name] findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]] getNet]
  set seen {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set net_name [$net getName]
    if {[dict exists $gates $net_name]} {
      set gate [dict get $gates $net_name]
      break
    }
    lappend seen $net_name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set gate ""
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {
        set gate [$driver getName]
        break
      }
      BUF* - INV* - HB* { set net [[$driver findITerm A] getNet] }
      default {
        set gate ""
        break
      }
    }
  }
  if {![info exists gate]} {
    set gate ""
  }
  foreach net_name $seen {
    dict set gates $net_name $gate
  }
  return $gate
}

# Clock arrival at a clock pin in a corner, midway between early and late
set arrivals {}
proc clock_arrival {pin clock corner} {
  global arrivals
  set key "[get_full_name $pin] $corner"
  if {![dict exists $arrivals $key]} {
    dict set arrivals $key [clock_rise_arrivals $pin $corner]
  }
  set found [dict get $arrivals $key]
  return [expr {[dict exists $found $clock] ? [format %.2f [dict get $found $clock]] : ""}]
}

# For each buffer and corner: the path's slack, its ends and their clocks,
# and the delay of all hold buffers on it, which it would lose without them.
# Each end that is a register or an SRAM has its clock arrival, midway
# between early and late, and the clock gate it sits behind (none when its
# branch is free).
set out [open $::env(HOLD_PATHS) w]
puts $out [join {buffer area_um2 corner slack_ps hold_delay_ps clock endpoint startpoint start_clock
                 launch_ps capture_ps start_gate end_gate} "\t"]
dict for {name area} $hold_buffers {
  foreach corner $stage_corners {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $corner \
                 -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      puts $out [format "%s\t%.4f\t%s\t\t\t\t\t\t\t\t\t\t" $name $area $corner]
      continue
    }
    set path [lindex $paths 0]
    set hold_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$previous ne "" && [regexp "^(${HOLD_BUFFER_NAME})/Y$" $pin -> buffer] && [dict exists $hold_buffers $buffer]} {
        set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
      }
      set previous [get_property $point arrival]
    }
    set clock [get_name [get_property $path endpoint_clock]]
    set start [get_full_name [get_property $path startpoint]]
    set start_clock [get_property $path startpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set launch ""
    set start_gate ""
    set start_inst [string range $start 0 [expr {[string last / $start] - 1}]]
    if {[dict exists $clock_pins $start_inst] && $start_clock ne ""} {
      set launch_pin [dict get $clock_pins $start_inst]
      set launch [clock_arrival $launch_pin $start_clock $corner]
      set start_gate [clock_gate [get_full_name $launch_pin]]
    }
    set capture ""
    set end_gate ""
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$capture_pin ne ""} {
      set capture [clock_arrival $capture_pin $clock $corner]
      set end_gate [clock_gate [get_full_name $capture_pin]]
    }
    puts $out [join [list $name [format %.4f $area] $corner [format %.2f [get_property $path slack]] \
      [format %.2f $hold_delay] $clock [get_full_name [get_property $path endpoint]] $start $start_clock \
      $launch $capture $start_gate $end_gate] "\t"]
  }
}
close $out
