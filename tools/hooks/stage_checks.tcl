# Closing checks of a layout stage under --no-guess. Timed ends hold
# throughout. The grid is judged whole while the cells are unplaced or
# legal, not between global placement and legalization, when cells lie off
# the rails. Pulse widths and other limits wait for the clock tree, since an
# unbuilt tree gives the flops' clock pins any slew.
#
# The hold report, the hold comparison and the views time each sign-off mode
# alone, and in func the scan inputs of the chains' first flops have no hold
# check, as the constraints say (STA-9764).
#
# Stages behind the tree time two corners, and the checks themselves name
# no corner, which the timer notes (STA-1556); they then take the slow one.
switch $stage {
  floorplan - scan_swap { check_run {power_grid timed} }
  global_place - scan_stitch - spares { check_run {timed} }
  cts { check_run -allow STA-1556 {placement power_grid timed clocked limits} }
  route - hold_round - final - eco - eco_function - eco_hold - metal_eco {
    check_run -allow STA-1556 {placement power_grid timed clocked limits routed route_violations antennas}
  }
  hold_report - hold_compare - views { check_run -allow STA-1556,STA-9764 {placement} }
  grade_endpoints { check_run -allow STA-1556 {placement timed} }
  default { check_run {placement power_grid timed} }
}
