# Spare cells for metal-only changes of function: groups of gates and flops
# over the whole standard-cell area, inputs tied, outputs open, fixed before
# detailed placement, clear of the SRAMs' hold buffer bands. Groups sit on a lattice whose Manhattan reach is
# SPARE_REACH, and more are added where the lattice leaves row sites out of
# reach, such as beside the macros.

set stage_input 5_scan_stitch
source flow/load.tcl

set stage spares
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($SPARE_REACH * $dbu)}]

# Rows and the fixed cells in them
set rows {}
set height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $site_width]
}
set rows [lsort -integer -index 0 $rows]

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The bands in front of the SRAM pins stay free for their hold buffers
set bands {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach row $rows {
    lassign $row y
    if {$y < [$box yMax] && $y + $height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Kit cells by query: the smallest usable cell of each family at each
# threshold voltage
proc usable {name} {
  foreach pattern $::env(PLACE_DONT_USE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach {kind family} $SPARE_FAMILIES {
      if {[regexp "^${family}x\[0-9\]+_ASAP7_75t_(R|L|SL)\$" $name -> vt] && [usable $name]} {
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {![dict exists $masters $kind,$vt]
            || $area < [dict get $masters $kind,$vt area]} {
          dict set masters $kind,$vt [dict create master $master area $area]
        }
      }
    }
  }
}
foreach {kind family} $SPARE_FAMILIES {
  foreach vt {R L SL} {
    if {![dict exists $masters $kind,$vt]} {
      error "spares: the kit has no usable $family cell at threshold voltage $vt"
    }
  }
}

# Standard cells by place, with their unit and threshold voltage
set logic {}
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  set unit ""
  regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $vt $unit]
}

# Row sites of every row at SPARE_SAMPLE, each with its distance to the
# nearest group so far
set step [expr {round($SPARE_SAMPLE * $dbu)}]
set min_run [expr {round($SPARE_MIN_RUN * $dbu)}]
set pieces {}
set samples {}
foreach row $rows {
  lassign $row y x_min x_max
  set runs [list [list $x_min $x_max]]
  foreach band $bands {
    lassign $band band_x0 band_y0 band_x1 band_y1
    if {$y >= $band_y1 || $y + $height <= $band_y0} {
      continue
    }
    set cut {}
    foreach run $runs {
      lassign $run run_x0 run_x1
      if {$band_x0 > $run_x0} {
        lappend cut [list $run_x0 [expr {min($run_x1, $band_x0)}]]
      }
      if {$band_x1 < $run_x1} {
        lappend cut [list [expr {max($run_x0, $band_x1)}] $run_x1]
      }
    }
    set runs $cut
  }
  foreach run $runs {
    lassign $run run_x0 run_x1
    if {$run_x1 - $run_x0 < $min_run} {
      continue
    }
    lappend pieces [list $y $run_x0 $run_x1]
    for {set x $run_x0} {$x < $run_x1} {incr x $step} {
      lappend samples [list $x [expr {$y + $height / 2}]]
    }
  }
}
set nearest [lrepeat [llength $samples] 1e12]

# The place nearest to a given one on a row piece that can take spares
proc snap {x y} {
  set best ""
  foreach piece $::pieces {
    lassign $piece row_y x_min x_max
    set site_x [expr {min(max($x, $x_min), $x_max)}]
    set distance [expr {abs($site_x - $x) + abs($row_y + $::height / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $site_x [expr {$row_y + $::height / 2}] $distance]
    }
  }
  return $best
}

proc add_group {x y} {
  lappend ::groups [list $x $y]
  set distances {}
  foreach sample $::samples distance $::nearest {
    lassign $sample sample_x sample_y
    lappend distances [expr {min($distance, abs($sample_x - $x) + abs($sample_y - $y))}]
  }
  set ::nearest $distances
}

# Lattice of reach SPARE_REACH: points with i + j even on a grid of that
# pitch. A point inside a macro is dropped.
set groups {}
set x0 [expr {[$core xMin] + $reach / 2}]
set y0 [expr {[$core yMin] + $reach / 2}]
for {set j 0} {$y0 + $j * $reach < [$core yMax]} {incr j} {
  for {set i 0} {$x0 + $i * $reach < [$core xMax]} {incr i} {
    if {($i + $j) % 2} {
      continue
    }
    lassign [snap [expr {$x0 + $i * $reach}] [expr {$y0 + $j * $reach}]] x y distance
    if {$distance <= $reach / 3} {
      add_group $x $y
    }
  }
}
set lattice_groups [llength $groups]

# Groups where sites are still out of reach, farthest first
while {1} {
  set worst -1
  set worst_at ""
  foreach sample $samples distance $nearest {
    if {$distance > $reach && $distance > $worst} {
      set worst $distance
      set worst_at $sample
    }
  }
  if {$worst_at eq ""} {
    break
  }
  add_group {*}$worst_at
}

# Order groups by place, south to north and west to east
set ordered {}
foreach group $groups {
  lassign $group x y
  lappend ordered [list [expr {$y / $height}] $x $y]
}
set groups {}
foreach group [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
  lappend groups [lrange $group 1 2]
}

# Tie nets and cells of one group
proc connect_group {group cells} {
  set block [ord::get_db_block]
  set low [odb::dbNet_create $block ${group}_lo]
  set high [odb::dbNet_create $block ${group}_hi]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {[string match spare_*_tielo [$inst getName]]} {
        $iterm connect $low
      } elseif {[string match spare_*_tiehi [$inst getName]]} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$pin in $::SPARE_HIGH_PINS ? $high : $low}]
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# Cells of a group about its place, widest first, each at the free row
# site nearest to the place, clear of the taps and of each other
proc free_site {row x width} {
  lassign $row row_y x_min x_max orient site_width
  set spans {}
  if {[dict exists $::taken $row_y]} {
    set spans [dict get $::taken $row_y]
  }
  set origin [expr {$x_min + (($x - $width / 2 - $x_min) / $site_width) * $site_width}]
  for {set step 0} {$step * $site_width <= $::reach / 2} {incr step} {
    foreach position [list [expr {$origin + $step * $site_width}] [expr {$origin - $step * $site_width}]] {
      if {$position < $x_min || $position + $width > $x_max} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$position < [lindex $span 1] && [lindex $span 0] < $position + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return $position
      }
    }
  }
  return ""
}

proc place_group {x y cells} {
  set near_rows {}
  foreach row $::rows {
    lassign $row row_y x_min x_max
    set distance [expr {abs($row_y + $::height / 2 - $y)}]
    if {$distance <= $::SPARE_ROWS * $::height && $x_max > $x - $::reach / 2 && $x_min < $x + $::reach / 2} {
      lappend near_rows [list $distance {*}$row]
    }
  }
  set by_width {}
  foreach inst $cells {
    lappend by_width [list [[$inst getMaster] getWidth] $inst]
  }
  foreach item [lsort -integer -decreasing -index 0 $by_width] {
    lassign $item width inst
    set best ""
    foreach candidate $near_rows {
      set row [lrange $candidate 1 end]
      set position [free_site $row $x $width]
      if {$position eq ""} {
        continue
      }
      set cost [expr {[lindex $candidate 0] + abs($position + $width / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $position $row]
      }
    }
    if {$best eq ""} {
      error "spares: no free site for [$inst getName] near [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]\
        [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]"
    }
    lassign $best cost position row
    lassign $row row_y x_min x_max orient
    $inst setOrient $orient
    $inst setLocation $position $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row_y [list $position [expr {$position + $width}]]
  }
}

# Groups: the mix by the units around, the threshold voltage of the logic
# around
set report [open $::env(FLOW_DIR)/reports/spares.rpt w]
puts $report "group      x (um)   y (um)   vt  unit          mix    cells  area (um2)"
set spare_area 0
set counts [dict create]
set index 0
foreach group $groups {
  lassign $group x y
  set vts [dict create R 0 L 0 SL 0]
  set units [dict create]
  foreach cell $logic {
    lassign $cell cell_x cell_y vt unit
    if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} {
      dict incr vts $vt
      if {$unit ne ""} {
        dict incr units $unit
      }
    }
  }
  set vt R
  foreach candidate {L SL} {
    if {[dict get $vts $candidate] > [dict get $vts $vt]} {
      set vt $candidate
    }
  }
  set unit -
  set most 0
  dict for {name count} $units {
    if {$count > $most} {
      set unit $name
      set most $count
    }
  }
  set rich [expr {$unit in $SPARE_RICH_UNITS}]
  set mix [expr {$rich ? $SPARE_MIX_RICH : $SPARE_MIX}]

  set name [format "spare_g%02d" $index]
  set cells {}
  foreach {kind count} [concat $mix {tielo 1 tiehi 1}] {
    for {set k 0} {$k < $count} {incr k} {
      set master [dict get $masters $kind,$vt master]
      set inst_name [expr {$kind in {tielo tiehi} ? "${name}_$kind" : "${name}_${kind}_$k"}]
      set inst [odb::dbInst_create $block $master $inst_name]
      lappend cells $inst
      dict incr counts $kind
      set spare_area [expr {$spare_area + [dict get $masters $kind,$vt area]}]
    }
  }
  connect_group $name $cells
  foreach inst $cells {
    if {![string match {*_dff*} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  place_group $x $y $cells
  set group_area 0
  foreach inst $cells {
    set group_area [expr {$group_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  puts $report [format "%-9s %8.2f %8.2f   %-3s %-13s %-6s %5d %11.3f" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $vt $unit [expr {$rich ? "rich" : "basic"}] [llength $cells] \
    [expr {$group_area / $dbu / $dbu}]]
  incr index
}
global_connect

set farthest 0
foreach distance $nearest {
  set farthest [expr {max($farthest, $distance)}]
}
puts $report ""
puts $report "groups: [llength $groups] ($lattice_groups on the lattice of reach $SPARE_REACH um)"
puts $report [format "farthest sampled row site from a group: %.2f um" [expr {double($farthest) / $dbu}]]
puts $report "cells by kind: $counts"
puts $report [format "spare area: %.3f um2, %.2f%% of the standard cells' %.1f um2" \
  [expr {double($spare_area) / $dbu / $dbu}] [expr {100.0 * $spare_area / $logic_area}] \
  [expr {$logic_area / $dbu / $dbu}]]
close $report
if {$farthest > $reach} {
  error "spares: a row site lies [expr {double($farthest) / $dbu}] um from the nearest group"
}

write_db $::env(FLOW_DIR)/5_1_spares.odb
write_def $::env(FLOW_DIR)/5_1_spares.def
