# Figures of the final layout at one corner, VIEW_CORNER, for the read-back
# of the views: in mode VIEW_SDC, with its parasitics

set stage_input $::env(FINAL_STAGE)
set stage_corners [list $::env(VIEW_CORNER)]
set ::env(FLOW_SDC) $::env(VIEW_SDC)

# The timing model knows no register inside the block, so its port delays
# count from the clock at the block's pin. For the figures that it is held
# to, the constraints are read as before the tree, which gives the same.
if {$::env(VIEW_PORTS_AT_CLOCK_PIN) == 0} {
  set stage_after_tree 1
}
source flow/load.tcl
set_propagated_clock [all_clocks]

# A derate given here stands in for the constraints' own on-chip variation.
# The SRAMs keep their cell derates.
if {[info exists ::env(VIEW_DERATE)]} {
  set_timing_derate -early [expr {1.0 - $::env(VIEW_DERATE)}]
  set_timing_derate -late [expr {1.0 + $::env(VIEW_DERATE)}]
}

# Closing checks of the session
set stage views
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

read_spef $::env(FLOW_DIR)/$::env(FINAL_STAGE).spef
source flow/views_figures.tcl
write_view_figures $::env(VIEW_FIGURES) $::env(VIEW_PORTS_AT_CLOCK_PIN)
