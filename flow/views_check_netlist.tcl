# Read-back of the netlist with one corner's parasitics and one mode's
# constraints, as the chip team times the block flat

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)

# Nets by their ends. A cell output that drives nothing has no wire, and so
# no parasitics.
set connected 0
foreach net [get_nets *] {
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr connected
  }
}
# Outputs on no net at all, the spare cells' among them, are drivers
# without parasitics too
set open_outputs 0
foreach pin [get_pins -quiet */* -filter "direction == output"] {
  if {[get_nets -quiet -of_objects $pin] in {{} NULL}} {
    incr open_outputs
  }
}
set out [open $::env(VIEW_FIGURES).nets w]
puts $out "cells\t\t[llength [get_cells *]]"
puts $out "open_outputs\t\t$open_outputs"
puts $out "nets\t\t[llength [get_nets *]]"
puts $out "connected_nets\t\t$connected"

read_spef $::env(VIEW_SPEF)
with_output_to_variable report report_parasitic_annotation
foreach {-> count kind} [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $report] {
  puts $out "[string map {{ } _} $kind]_drivers\t\t$count"
}
close $out

read_sdc $::env(VIEW_SDC)
set out [open $::env(VIEW_FIGURES).nets a]
puts $out "clocks\t\t[llength [all_clocks]]"
puts $out "end"
close $out

source flow/views_figures.tcl
write_view_figures $::env(VIEW_FIGURES) 0
