# Clock trees from the root multiplexers, the FIFO SRAMs' clocks hung on the
# register trees, then setup and hold repair at the slow and the fast corner
# together, with the port budgets counted from the built trees.

set stage_input 6_detail_place
set stage_corners {ss ff}
source flow/load.tcl

# Closing checks of the stage
set stage cts
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/cts.tcl
source flow/reports.tcl
source $::env(STEP_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Clock wires are routed on M4 to M7, and M5 prices them best.
set_wire_rc -clock -layer M5

# Root multiplexers beside the pins of their functional clocks, so that the
# trees start where the clocks enter. The placer had pulled them towards
# scan_clk and scan_mode on the west edge.
foreach {domain port} $CLOCK_ROOTS {
  set mux [$block findInst u_clkmux_${domain}.u_clock_and_or]
  set pin [[$block findBTerm $port] getBBox]
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  place_inst -name [$mux getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# The FIFO SRAMs' clock pins leave the root nets while the trees are built,
# so that the trees are balanced on the registers alone and no SRAM gets a
# branch of its own from the root.
set sram_pins {}
foreach {domain port} $CLOCK_ROOTS {
  set root [[[$block findInst u_clkmux_${domain}.u_clock_and_or] findITerm Y] getNet]
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins [list $iterm $root $port]
    }
  }
}
foreach found $sram_pins {
  [lindex $found 0] disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins off the root nets"

# The register port's reset synchronizer leaves its root net too, and gets
# a leaf of its own at an early arrival below
set early_pins {}
foreach {domain port} $CLOCK_ROOTS {
  set root [[[$block findInst u_clkmux_${domain}.u_clock_and_or] findITerm Y] getNet]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $CTS_EARLY_REGISTERS $port]
        && [string match [dict get $CTS_EARLY_REGISTERS $port] [$inst getName]]} {
      lappend early_pins [list $iterm $root $port]
    }
  }
}
foreach found $early_pins {
  [lindex $found 0] disconnect
}
puts "cts: [llength $early_pins] early register clock pins off the root nets"

clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  {*}[clock_tree_bounds $CTS_MAX_SKEW $CTS_MAX_SLEW]

# Buffers of a root's tree that drive registers directly, followed through
# buffers only, so that none lies behind a clock gate
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$iterm getInst]
    set output [[$buffer findITerm Y] getNet]
    set below [leaf_buffers $output]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $buffer
    }
  }
  return $leaves
}

# Every buffer of a root's tree, at all levels, followed through buffers only
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$iterm getInst]
    lappend found $buffer {*}[tree_buffers [[$buffer findITerm Y] getNet]]
  }
  return $found
}

# Each SRAM clock pin gets a buffer of its own beside a tree buffer near it,
# on the same parent net. A read clock is taken beside a leaf buffer whose
# input sees the clock within a window of the leaves' median, so that the
# SRAM is clocked with the registers around it; some leaves stand a level
# higher than the rest. A write clock is taken beside a tree buffer at any
# level whose input sees the clock the set time before that median, since
# the SRAM's hold time on its write pins is longer than any register's and
# its write pins are launched by registers clocked at the median. The new
# buffer stands by the tree buffer, not by the pin, to keep the parent net as
# short as the tree left it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_master [[ord::get_db] findMaster $CTS_SRAM_BUFFER]
set index 0
foreach found $sram_pins {
  lassign $found iterm root clock
  set leaf_arrivals {}
  foreach leaf [leaf_buffers $root] {
    lappend leaf_arrivals [dict get [clock_rise_arrivals [get_pins [$leaf getName]/A] ss] $clock]
  }
  set sorted [lsort -real $leaf_arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set early 0
  if {[[$iterm getMTerm] getName] in $CTS_SRAM_EARLY_PINS} {
    set early [dict get $CTS_SRAM_EARLY $clock]
  }
  set target [expr {$median - $early}]
  set arrivals {}
  foreach buffer [expr {$early > 0 ? [tree_buffers $root] : [leaf_buffers $root]}] {
    dict set arrivals $buffer [dict get [clock_rise_arrivals [get_pins [$buffer getName]/A] ss] $clock]
  }

  # Without a buffer in the window, the window moves to the closest arrival
  set closest ""
  foreach arrival [dict values $arrivals] {
    if {$closest eq "" || abs($arrival - $target) < abs($closest - $target)} {
      set closest $arrival
    }
  }
  if {abs($closest - $target) > $CTS_SRAM_WINDOW} {
    puts [format "cts: no tree buffer within %.0f ps of %.1f ps for %s, aiming at %.1f ps" \
      $CTS_SRAM_WINDOW $target [[$iterm getInst] getName] $closest]
    set target $closest
  }

  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  dict for {leaf arrival} $arrivals {
    if {abs($arrival - $target) > $CTS_SRAM_WINDOW} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no tree buffer on [$root getName] for [[$iterm getInst] getName] within $CTS_SRAM_WINDOW ps of $target ps"
  }
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$nearest getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [list clkbuf_sram_$index clknet_sram_$index]
  puts [format "cts: %s/%s beside %s, %.1f um away, its input at %.1f ps (leaves' median %.1f ps, aim %.1f ps)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName] [expr {double($best) / $dbu}] \
    [dict get $arrivals $nearest] $median $target]
  incr index
}

# The early registers of each domain share one buffer beside the tree
# buffer nearest them whose input sees the clock the set time before the
# leaves' median, so that they are clocked about one leaf buffer ahead of
# the registers that they drive.
set early_by_root [dict create]
foreach found $early_pins {
  lassign $found iterm root clock
  dict lappend early_by_root $root [list $iterm $clock]
}
set index 0
dict for {root found} $early_by_root {
  set clock [lindex $found 0 1]
  set leaf_arrivals {}
  foreach leaf [leaf_buffers $root] {
    lappend leaf_arrivals [dict get [clock_rise_arrivals [get_pins [$leaf getName]/A] ss] $clock]
  }
  set sorted [lsort -real $leaf_arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set target [expr {$median - [dict get $CTS_EARLY_REGISTER_PS $clock]}]
  set xs {}
  set ys {}
  foreach item $found {
    set box [[lindex $item 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set arrivals [dict create]
  foreach buffer [tree_buffers $root] {
    dict set arrivals $buffer [dict get [clock_rise_arrivals [get_pins [$buffer getName]/A] ss] $clock]
  }

  # Without a buffer in the window, the window moves to the closest arrival
  set closest ""
  foreach arrival [dict values $arrivals] {
    if {$closest eq "" || abs($arrival - $target) < abs($closest - $target)} {
      set closest $arrival
    }
  }
  if {abs($closest - $target) > $CTS_EARLY_WINDOW} {
    puts [format "cts: no tree buffer within %.0f ps of %.1f ps for the early registers, aiming at %.1f ps" \
      $CTS_EARLY_WINDOW $target $closest]
    set target $closest
  }
  set nearest ""
  dict for {buffer arrival} $arrivals {
    if {abs($arrival - $target) > $CTS_EARLY_WINDOW} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
      set nearest_arrival $arrival
    }
  }
  if {$nearest eq ""} {
    error "cts: no tree buffer on [$root getName] within $CTS_EARLY_WINDOW ps of $target ps for the early registers"
  }
  set buffer [odb::dbInst_create $block $sram_master clkbuf_early_$index]
  set net [odb::dbNet_create $block clknet_early_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach item $found {
    [lindex $item 0] connect $net
  }
  set box [$nearest getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [list clkbuf_early_$index clknet_early_$index]
  puts [format "cts: %d early register clock pins of %s beside %s, %.1f um away, its input at %.1f ps (leaves' median %.1f ps, aim %.1f ps)" \
    [llength $found] $clock [$nearest getName] [expr {double($best) / $dbu}] $nearest_arrival $median $target]
  incr index
}
global_connect
detailed_placement

# Port budgets count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_slack_summary $reports/cts_slack_before_repair.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}

# Setup first, then power recovery on the slack left, then hold at both
# corners. Hold repair mends the ends that miss the margin and pads no
# others: wires on placement estimates are shorter than routed ones, and
# padding here left two buffers in three unneeded at the end. The cells
# that it adds are listed.
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -recover_power $RECOVER_POWER_PERCENT -setup_margin $RECOVER_SETUP_MARGIN
set after_setup [lmap inst [$block getInsts] {$inst getName}]
unset_dont_use $HOLD_DELAY_CELLS
repair_missed_hold $HOLD_MARGIN
set_dont_use $HOLD_DELAY_CELLS
set known [dict create]
foreach name $after_setup {
  dict set known $name 1
}
set hold_cells [open $reports/cts_hold_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    puts $hold_cells "[$inst getName]\t[[$inst getMaster] getName]"
  }
}
close $hold_cells

# Slew repair after hold repair, where the outline asks for it
if {[info exists CTS_SLEW_REPAIR] && $CTS_SLEW_REPAIR} {
  repair_design
}
detailed_placement
check_placement

write_db $::env(FLOW_DIR)/6_1_cts.odb
write_def $::env(FLOW_DIR)/6_1_cts.def

estimate_parasitics -placement
write_clock_arrivals $reports/cts_clock_arrivals.tsv $stage_corners
write_slack_summary $reports/cts_slack.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_paths.rpt
report_design_area > $reports/cts_area.rpt
