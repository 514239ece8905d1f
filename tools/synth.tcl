# Synthesis of the block at the slow corner

set top $::env(TOP)
set rtl_top $::env(RTL_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Standard cells first, since the first library sets the units
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
flow_source $::env(SET_RC)

set blackboxes {}
foreach box $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $rtl_top {*}$blackboxes {*}$::env(RTL_FILES)

# Registers keep the RTL's names and polarity, and constant or equal ones
# stay, because sign-off pairs them with the RTL and the outline is derived
# from this netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the port budget procedures of sign-off from there.
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(FLOW_SDC)

# Clock gates are instantiated by hand and stay,
# also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v

# An outline of its own names its cell; the RTL top's logic goes under that
# name unchanged, so every instance keeps the name that the layout's scripts
# and sign-off's lists use.
if {$top ne $rtl_top} {
  set file [open $out/$top.v]
  set netlist [read $file]
  close $file
  if {[regsub -line "^module $rtl_top\\(" $netlist "module $top\(" netlist] != 1} {
    error "synthesis: no module $rtl_top in $out/$top.v"
  }
  set file [open $out/$top.v w]
  puts -nonewline $file $netlist
  close $file
}
