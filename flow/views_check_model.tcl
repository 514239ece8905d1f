# Read-back of the abstract and of one corner's timing model: the block in a
# wrapper of its own pins, timed in the mode that the model was written from

set top $::env(TOP)
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)

# Pins of both views
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract has no macro $top"
}
set out [open $::env(VIEW_FIGURES).pins w]
set bits {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts $out "lef_supply\t$name\t$direction"
    continue
  }
  puts $out "lef_pin\t$name\t$direction"
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base $index
  } else {
    dict set bits $name {}
  }
  dict set directions [lindex [split $name {[}] 0] $direction
}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$top]] {
  if {![$pin is_bus]} {
    puts $out "liberty_pin\t[get_name $pin]\t[get_property $pin direction]"
  }
}
puts $out "end"
close $out

# Wrapper with the abstract's signal pins as its ports
set declarations {}
set connections {}
dict for {base indices} $bits {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $::env(VIEW_FIGURES).wrapper.v
set out [open $wrapper w]
puts $out "module ${top}_readback ([join [dict keys $bits] {, }]);"
puts $out [join $declarations \n]
puts $out "  $top block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${top}_readback

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source flow/views_figures.tcl
write_view_figures $::env(VIEW_FIGURES) 1
