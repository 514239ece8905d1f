# Global route with repair on its wires, then detailed route on M2 to M7
# (pins on M1), antenna check, and repair on the extracted routed design.

set stage_input 6_1_cts
set stage_corners {ss ff}
set stage_after_tree 1
source flow/load.tcl

# Closing checks of the stage
set stage route
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/route.tcl
source flow/reports.tcl
source $::env(STEP_HOOKS)

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set_global_routing_layer_adjustment $SIGNAL_LAYERS $ROUTE_LAYER_ADJUSTMENT

# Global route, which must end without overflow
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
write_slack_summary $reports/route_slack_global.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}

# Repair on the global routes, which follow the cells that it adds or moves
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
unset_dont_use $HOLD_DELAY_CELLS
repair_missed_hold $ROUTE_HOLD_MARGIN
set_dont_use $HOLD_DELAY_CELLS
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $reports/route_congestion_repaired.rpt

# Detailed route, the same layers as the global route
lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/route_antennas.rpt

# Repair on extracted wires, with routing again where cells change
repair_extracted $ROUTED_REPAIR_ROUNDS $ROUTE_SETUP_MARGIN $ROUTED_HOLD_MARGIN $::env(RCX_RULES) \
  $bottom_layer $top_layer
detailed_route -check_only -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/route_antennas.rpt
check_placement

write_db $::env(FLOW_DIR)/7_route.odb
write_def $::env(FLOW_DIR)/7_route.def
