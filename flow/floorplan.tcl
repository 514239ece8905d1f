# Floorplan: outline, macros, pins, taps and power grid

# Shared floorplan settings, then the outline's own
foreach settings_file $::env(FLOORPLAN_SETTINGS) {
  source $settings_file
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(PLACE_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_DIR)/$::env(TOP).v
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC)
set_dont_use $::env(PLACE_DONT_USE)

# Closing checks of the stage
set stage floorplan
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# Outline
initialize_floorplan -site $SITE -rows $CORE_ROWS -sites $CORE_SITES -core_space $CORE_SPACE
source $::env(TRACKS)
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# Macros and the bands for hold buffers before their inputs, then rows cut
# around the macros with the halo, and taps
source $::env(FLOW_DIR)/macros.tcl
tapcell -tapcell_master $TAP_CELL -endcap_master $TAP_CELL -distance $TAP_DISTANCE \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

source flow/grid.tcl

# Every macro must lie in the core, fixed, and clear of the others, and
# every shape of the supply must reach the grid.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "floorplan: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source $::env(FLOW_DIR)/pins.tcl

write_db $::env(FLOW_DIR)/2_floorplan.odb
write_def $::env(FLOW_DIR)/2_floorplan.def
