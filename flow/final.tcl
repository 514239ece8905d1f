# Filler cells, the final database, and the final timing report with
# extracted parasitics at the slow and the fast corner

set stage_input 7_1_hold_round
set stage_corners {ss ff}
set stage_after_tree 1
source flow/load.tcl

# Closing checks of the stage
set stage final
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/route.tcl
source flow/reports.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

filler_placement $FILLER_CELLS
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(FLOW_DIR)/8_final.odb
write_def $::env(FLOW_DIR)/8_final.def
write_verilog $::env(FLOW_DIR)/8_final.v

# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/8_final.spef
foreach corner $stage_corners {
  read_spef -corner $corner $::env(FLOW_DIR)/8_final.spef
}

write_clock_arrivals $reports/final_clock_arrivals.tsv $stage_corners
write_slack_summary $reports/final_slack.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}
foreach corner $stage_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/final_hold_$corner.rpt
}
report_design_area > $reports/final_area.rpt
report_cell_usage -verbose > $reports/final_cells.rpt
