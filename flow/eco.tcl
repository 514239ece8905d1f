# ECO round on the final layout: repair what timing still misses on the
# extracted wires, with the register port outputs held to the grade's late
# clock-to-output, then route again only the nets whose cells the repair
# added, changed or moved.

set stage_input 8_final
set stage_corners {ss ff}
set stage_after_tree 1
source flow/load.tcl

# Closing checks of the stage
set stage eco
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/route.tcl
source flow/settings/eco_round.tcl
source flow/reports.tcl
source $::env(STEP_HOOKS)

set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
foreach corner $stage_corners {
  read_spef -corner $corner $::env(FLOW_DIR)/8_final.spef
}

# The register port outputs' late budget against reg_clk counts from the
# clock's edge at its pin, in place of the constraints' 2 ns from the
# registers' mean arrival; their early budget and those against scan_clk
# stay.
set register_outputs [get_ports $ECO_REGISTER_PORT_OUTPUTS]
set reg_period [get_property [get_clocks reg_clk] period]
unset_output_delay -max -clock [get_clocks reg_clk] $register_outputs
set_output_delay -clock reg_clk -max [expr {$reg_period - $ECO_REGISTER_PORT_BUDGET}] -add_delay $register_outputs
write_slack_summary $reports/eco_slack_before.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}

# Cells as they stand, to find what the repair touches
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN -skip_last_gasp
unset_dont_use $HOLD_DELAY_CELLS
repair_missed_hold $ROUTE_HOLD_MARGIN
set_dont_use $HOLD_DELAY_CELLS
detailed_placement
check_placement

# Nets on new, resized or moved cells lose their wires and are routed anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $standing $name] && [dict get $standing $name] eq $now} {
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
puts "eco: [dict size $touched] nets routed anew"
global_route -end_incremental -verbose

lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_drc.rpt
filler_placement $FILLER_CELLS
global_connect
check_placement

write_db $::env(FLOW_DIR)/9_eco.odb
write_def $::env(FLOW_DIR)/9_eco.def
write_verilog $::env(FLOW_DIR)/9_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/9_eco.spef
foreach corner $stage_corners {
  read_spef -corner $corner $::env(FLOW_DIR)/9_eco.spef
}
write_clock_arrivals $reports/eco_clock_arrivals.tsv $stage_corners
write_slack_summary $reports/eco_slack.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}
report_checks -corner ss -path_delay max -to $register_outputs -group_path_count 34 -format end -digits 1 \
  > $reports/eco_register_ports.rpt
