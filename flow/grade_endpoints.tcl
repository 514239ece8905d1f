# Endpoints below a setup margin, for a speed grade's trial: one line each,
# and the worst path of each register group in full

# The placed design, or a later stage behind the clock tree at the slow corner
set stage_input $::env(GRADE_STAGE)
set scene {}
if {$stage_input ne "6_detail_place"} {
  set stage_corners {ss ff}
  set stage_after_tree 1
  set scene {-scenes ss}
}
source flow/load.tcl

set stage grade_endpoints
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/place.tcl

# Placed timing as detail_place reports it, and behind the tree as the
# constraints set it
estimate_parasitics -placement
if {$scene eq ""} {
  set_timing_derate -early [expr {1.0 - $TIMING_DERATE}]
  set_timing_derate -late [expr {1.0 + $TIMING_DERATE}]
  set_clock_uncertainty -setup $SETUP_UNCERTAINTY [get_clocks $REPORT_CLOCKS]
}

set margin $::env(GRADE_LIST_PS)
set out_dir $::env(GRADE_DIR)
file mkdir $out_dir

# Clock names, also of a clock that a path lacks
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Register groups: the endpoint with its indices folded and without the
# register's type and pin
proc register_group {pin} {
  regsub -all {\[[0-9]+\]} $pin {[*]} group
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $group {} group
  return $group
}

set table [open $out_dir/endpoints.tsv w]
puts $table "slack_ps\tstart_clock\tend_clock\tstages\tarrival_ps\tstartpoint\tendpoint\tgroup"
set worst [dict create]
set paths [find_timing_paths -path_delay max {*}$scene -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]

  # Cells on the path: every output pin after the launching one
  set stages -1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr stages
    }
  }

  set group [register_group $end]
  puts $table [format "%.1f\t%s\t%s\t%d\t%.1f\t%s\t%s\t%s" $slack \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    $stages [get_property $path arrival] $start $end $group]
  if {![dict exists $worst $group]} {
    dict set worst $group [list $slack $end]
  }
}
close $table
puts "grade_endpoints: [llength $paths] endpoints below $margin ps, [dict size $worst] register groups"

# Worst path of each register group, stage by stage
set paths_file $out_dir/paths.rpt
file delete $paths_file
dict for {group entry} $worst {
  lassign $entry slack end
  set report [open $paths_file a]
  puts $report "\n==== $group (worst slack [format %.1f $slack] ps)"
  close $report
  report_checks -to [get_pins $end] -path_delay max {*}$scene -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $paths_file
}

# Cells and area against the outline
report_design_area > $out_dir/area.rpt
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "grade_endpoints: $cells standard cells placed"
