# Constraints of one sign-off mode, VIEW_SDC, as they resolve on the final
# layout: port delays count from the register nearest the mean arrival,
# which they name.

set stage_input $::env(FINAL_STAGE)
set stage_corners {ss ff}
set stage_after_tree 1
set ::env(FLOW_SDC) $::env(VIEW_SDC)
source flow/load.tcl

# Closing checks of the session
set stage views
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

set sdc $::env(VIEWS_DIR)/$::env(TOP)_$::env(VIEW_MODE).sdc
write_sdc $sdc

# The writer names the slow corner's library on every driving cell, which a
# session with the fast corner alone can't find. Without it the timer takes
# the cell of whichever corner it has, as the sources do.
set in [open $sdc]
set text [read $in]
close $in
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set out [open $sdc w]
puts -nonewline $out $text
close $out
