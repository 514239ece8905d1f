# Last hold round of the change of function, timed on sign-off's own
# parasitics of the patched layout, then fill and the final reports

set stage_input 9_1_eco_function
set stage_corners {ss ff}
set stage_after_tree 1
source flow/load.tcl

# Closing checks of the stage
set stage eco_hold
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/scan.tcl
source flow/reports.tcl
source $::env(STEP_HOOKS)

set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
read_spef -corner ss $::env(ECO_SIGNOFF_PARASITICS)/SS.spef
read_spef -corner ff $::env(ECO_SIGNOFF_PARASITICS)/FF.spef
write_slack_summary $reports/eco_hold_slack_before.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}

# Cells as they stand; the round adds hold buffers and changes no other cell
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [$inst getPlacementStatus]
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_missed_hold $ECO_HOLD_MARGIN
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $standing [$inst getName]]
  }
}
check_placement

# Nets on the new buffers lose their wires and are routed anew
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_hold: [expr {[llength [$block getInsts]] - [dict size $standing]}] hold buffers added,\
  [dict size $touched] nets routed anew"
global_route -end_incremental -verbose

lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_hold_drc.rpt
check_antennas -report_file $reports/eco_hold_antennas.rpt

filler_placement $FILLER_CELLS
global_connect
check_placement

write_db $::env(FLOW_DIR)/9_2_eco_hold.odb
write_def $::env(FLOW_DIR)/9_2_eco_hold.def
write_verilog $::env(FLOW_DIR)/9_2_eco_hold.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/9_2_eco_hold.spef
foreach corner $stage_corners {
  read_spef -corner $corner $::env(FLOW_DIR)/9_2_eco_hold.spef
}
write_clock_arrivals $reports/eco_hold_clock_arrivals.tsv $stage_corners
write_slack_summary $reports/eco_hold_slack.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}
foreach corner $stage_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/eco_hold_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/eco_hold_hold_$corner.rpt
}
report_design_area > $reports/eco_hold_area.rpt
report_cell_usage -verbose > $reports/eco_hold_cells.rpt

# Scan chains as stitched, for the shift simulation
source flow/scan_trace.tcl
write_scan_chains $::env(FLOW_DIR)/eco_scan_chains.tsv $SCAN_CHAINS
