# First global placement, timing driven, with buffers on the ports. It also
# lists the scan flops with their places and clock roots for the stitcher.

set stage_input 3_scan_swap
source flow/load.tcl

# Closing checks of the stage
set stage global_place
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/place.tcl

buffer_ports -buffer_cell $PORT_BUFFER
# The placer's timing repairs stay virtual: kept, they added 2,000 buffers
# (170 um2) to a design with 150 ps of setup slack after routing, and the
# repairs behind the tree add what timing needs.
global_placement -timing_driven -density $PLACE_DENSITY -keep_resize_below_overflow $PLACE_KEEP_RESIZE
global_connect

# Every supply pin must be on its net, and every endpoint timed by the
# flow's constraints.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "global_place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

set reports $::env(FLOW_DIR)/reports
check_setup -unconstrained_endpoints -verbose > $reports/4_unconstrained.rpt
if {[file size $reports/4_unconstrained.rpt] > 0} {
  error "global_place: unconstrained endpoints, see $reports/4_unconstrained.rpt"
}

write_db $::env(FLOW_DIR)/4_global_place.odb
write_def $::env(FLOW_DIR)/4_global_place.def
write_verilog $::env(FLOW_DIR)/4_global_place.v

# Scan flops by clock root. A clock is followed back through clock gates,
# buffers and the root multiplexer's functional input to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      ICG* { set pin CLK }
      AO22* { set pin A1 }
      BUF* - INV* - HB* { set pin A }
      default { return "" }
    }
    set net [[$driver findITerm $pin] getNet]
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set roots {}
set out [open $::env(FLOW_DIR)/scan_cells.tsv w]
puts $out "instance\tmaster\tx\ty\tclock_root\tclock_net"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $roots $net_name]} {
    dict set roots $net_name [clock_root $clock_net]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] $master $x $y [dict get $roots $net_name] $net_name]
}
close $out
