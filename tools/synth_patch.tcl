# Synthesis of a metal-only patch onto the spare cells' masters alone

set_thread_count 1
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(PATCH_CELLS)

read_rtl -top metal_patch $::env(PATCH_RTL)
synthesize -goal area -effort high
report_cell_usage -flat > $::env(PATCH_OUT).cells.rpt
write_netlist $::env(PATCH_OUT)
