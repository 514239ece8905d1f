# Libraries, the database of the stage before, and the flow's constraints

# Shared floorplan settings, then the outline's own
foreach settings_file $::env(FLOORPLAN_SETTINGS) {
  source $settings_file
}

# Stages from the clock tree on name their corners in stage_corners, and
# each corner gets its own cells and the typical SRAM views.
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(PLACE_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
read_db $::env(FLOW_DIR)/$stage_input.odb

# Behind a built tree the port budgets count from the registers' mean
# arrival, which the constraints look up when this is set.
if {[info exists stage_after_tree]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists stage_after_tree]} {
  set_propagated_clock [all_clocks]
}
source $::env(SET_RC)
set_dont_use $::env(PLACE_DONT_USE)

# The kit's hold delay cells are barred with every *xp* cell, and hold
# repair alone takes them: one gives the delay of two or three BUFx4.
set HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
