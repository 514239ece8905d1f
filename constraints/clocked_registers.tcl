# Stops reading the constraints when a register gets no rising clock edge

# The timer passes only falling edges through the kit's clock gate when its
# enable or test input is held at 1. The registers behind such a gate would
# go untimed with no warning, so we fail here and name them.
#
# Spare flops are the one exception: their clock is tied low until a
# metal-only change puts them to use.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set rise [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise] || [string match -nocase *inf* $rise]} {
    set name [get_full_name $pin]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match spare_g*/CLK $name] && [llength $drivers] == 1
        && [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      continue
    }
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins get no rising clock edge, among them [lrange [lsort $unclocked] 0 9]"
}
