# One corner's timing model in a wrapper, with the derate VIEW_DERATE

set top $::env(TOP)
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)

# Wrapper with the abstract's signal pins as its ports
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract has no macro $top"
}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set base $name
  set index {}
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict lappend buses $base $index
  dict set directions $base [string tolower [$mterm getIoType]]
}

set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $::env(VIEW_FIGURES).wrapper.v
set out [open $wrapper w]
puts $out "module ${top}_derate ([join [dict keys $buses] {, }]);"
puts $out [join $declarations \n]
puts $out "  $top block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${top}_derate

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The constraints' own derate is replaced on every arc of the model
set_timing_derate -early [expr {1.0 - $::env(VIEW_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(VIEW_DERATE)}]

source flow/views_figures.tcl
write_view_figures $::env(VIEW_FIGURES) 1
