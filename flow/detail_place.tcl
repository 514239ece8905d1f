# Detailed placement after the scan chains are in: repair of slew, load and
# fanout, legal places, and the placed timing at the slow corner.

set stage_input 5_1_spares
source flow/load.tcl

# Closing checks of the stage
set stage detail_place
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/place.tcl

source flow/control_nets.tcl
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
improve_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_DIR)/6_detail_place.odb
write_def $::env(FLOW_DIR)/6_detail_place.def
write_verilog $::env(FLOW_DIR)/6_detail_place.v

# Placed timing as the targets state it, whatever the constraints set:
# ideal clocks, 5% on-chip variation and the setup uncertainty
estimate_parasitics -placement
set_timing_derate -early [expr {1.0 - $TIMING_DERATE}]
set_timing_derate -late [expr {1.0 + $TIMING_DERATE}]
set_clock_uncertainty -setup $SETUP_UNCERTAINTY [get_clocks $REPORT_CLOCKS]

set reports $::env(FLOW_DIR)/reports
set summary [open $reports/place_timing.rpt w]
puts $summary "clock      period   worst slack   failing ends"
foreach clock $REPORT_CLOCKS {
  set period [get_property [get_clocks $clock] period]
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set failing [llength [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0]]
  puts $summary [format "%-8s %8.0f %13s %14d" $clock $period $slack $failing]
}

# Worst endpoints of each clock, with the unit (the first level of the
# instance name) at both ends
foreach clock $REPORT_CLOCKS {
  puts $summary "\nworst endpoints of $clock\n slack  start unit   end unit     startpoint -> endpoint"
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 15 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $summary [format "%6.1f  %-12s %-12s %s -> %s" [get_property $path slack] \
      [lindex [split $start ./] 0] [lindex [split $end ./] 0] $start $end]
  }
}

# Cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts $summary [format "\ncells by threshold voltage: RVT %d, LVT %d, SLVT %d (%.1f%%)" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# Buffer tree of scan_en: loads, buffers and depth
proc buffer_tree {net depth} {
  set loads 0
  set buffers 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_loads below_buffers below_depth
      incr loads $below_loads
      incr buffers [expr {$below_buffers + 1}]
      set deepest [expr {max($deepest, $below_depth)}]
    } else {
      incr loads
    }
  }
  return [list $loads $buffers $deepest]
}
lassign [buffer_tree [$block findNet scan_en] 0] loads buffers depth
puts $summary "scan_en: $loads loads behind $buffers buffers, $depth deep"
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_paths.rpt
check_setup -unconstrained_endpoints -verbose > $reports/place_unconstrained.rpt
report_design_area > $reports/place_area.rpt
