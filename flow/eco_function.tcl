# Change of function on the start layout: the patch's cells are added near
# their drivers and loads with every start cell locked, then, from their legal
# places, joined to their own clock branch and to the nearest scan chain
# link, and only the nets whose pins changed are routed again.

set stage_input 9_0_eco_start
set stage_corners {ss ff}
set stage_after_tree 1
source flow/load.tcl

# Closing checks of the stage
set stage eco_function
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/settings/eco.tcl
source flow/reports.tcl
source $::env(STEP_HOOKS)

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# The start's parasitics are not read: pins that the patch joins to a start
# net would leave that net's wires to estimates. The start's slack is in its
# own final report.

# Start cells, as they stand
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

# Names in the patch are those of the netlists; the database escapes the
# brackets of flattened hierarchy names.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" && [string match eco_net_* $name]} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the start layout"
  }
  return $net
}

proc patch_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# Patch
set patch [open $::env(ECO_PATCH)]
set removed 0
set added {}
set clocks {}
set reconnected {}
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split [string trim $line]]
  switch [lindex $words 0] {
    remove_cell {
      set inst [find_inst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $words 1] to remove"
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    add_cell {
      lassign $words - name master_name
      # Plain flops become scan flops, as the flow's scan swap makes them
      if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix] &&
          [dict exists $SCAN_SWAP $kind]} {
        set master_name "[dict get $SCAN_SWAP $kind]$suffix"
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell master $master_name"
      }
      # Flattened hierarchy names keep the escaped brackets of the start's
      lappend added [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    }
    connect {
      lassign $words - name pin net
      [patch_iterm $name $pin] connect [find_net $net]
    }
    reconnect {
      lassign $words - name pin net
      set iterm [patch_iterm $name $pin]
      $iterm disconnect
      $iterm connect [find_net $net]
      lappend reconnected $name
    }
    clock {
      lassign $words - name pin source
      lappend clocks [list $name $pin $source]
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}
close $patch
puts "eco: $removed cells removed, [llength $added] cells added, [llength $reconnected] pins reconnected"

# Nets left without pins by the removed cells
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# First places: the mean of the placed cells on each cell's signal nets,
# taken again over the new cells until they settle
proc signal_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend found $other_inst
      }
    }
  }
  return $found
}

set places [dict create]
foreach inst $added {
  dict set places [$inst getName] {}
}
for {set round 0} {$round < $ECO_PLACE_ROUNDS} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [signal_neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $places $other_name]} {
        set place [dict get $places $other_name]
        if {$place eq ""} {
          continue
        }
        lassign $place x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {$place eq ""} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Legal places for the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] status x y orient
  $inst setPlacementStatus $status
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "eco: start cell $name moved"
  }
}
check_placement

# Place of a net's driver
proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco: clock net [$net getName] has no driver"
}

# A new load on a start net that the start layout buffers takes the nearest
# buffered copy of that net, as the start's own loads do; joined to the
# driver itself, such a load slows every path of the net (a reset
# synchronizer's output drove the register port's outputs 125 ps later).
# Hold buffers' outputs are no copies, since they are delayed on purpose.
proc buffered_copies {net} {
  set copies [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![regexp {^BUFx} [[$load getMaster] getName]] || [string match hold* [$load getName]]} {
        continue
      }
      set out [[$load findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $copies $out] < 0} {
        lappend copies $out
        lappend pending $out
      }
    }
  }
  return $copies
}

set rehooked 0
set copies_of [dict create]
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" ||
        [string match eco_net_* [$net getName]]} {
      continue
    }
    if {![dict exists $copies_of [$net getName]]} {
      dict set copies_of [$net getName] [buffered_copies $net]
    }
    set copies [dict get $copies_of [$net getName]]
    if {[llength $copies] < 2} {
      continue
    }
    set best ""
    foreach copy $copies {
      lassign [net_driver_place $copy] copy_x copy_y
      set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rehooked
    }
  }
}
puts "eco: $rehooked new loads moved to the nearest buffered copy of their start net"

# Clock: the new flop takes the leaf buffer, or the gate itself, of its own
# source's branch that is nearest its legal place. The walk stops at other
# clock gates, whose branches are their own.
proc clock_leaf_nets {source_name} {
  set source [find_inst $source_name]
  if {$source eq "NULL"} {
    error "eco: no clock source $source_name"
  }
  set output ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} {
    error "eco: clock source $source_name drives no net"
  }
  set leaves {}
  set pending [list $output]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB)} $master] && [string match clk* [$load getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        set feeds_flops 1
      }
    }
    if {$feeds_flops} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    error "eco: the branch of $source_name clocks no flop"
  }
  return $leaves
}


set branches [dict create]
foreach entry $clocks {
  lassign $entry name pin source
  if {![dict exists $branches $source]} {
    dict set branches $source [clock_leaf_nets $source]
  }
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net [dict get $branches $source] {
    lassign [net_driver_place $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm $pin] connect $best
}

# Scan. A flop's clock source is the gate or root cell above its leaf
# buffers.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]] && [string match clk* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [$driver getName]
  }
}

# Chains as they stand, and the most flops that one may take so that the
# spread stays within the balance's share of the mean length, less two
source flow/scan_trace.tcl
set chain_of [dict create]
set lengths {}
set chain 0
foreach elements [trace_scan_chains $SCAN_CHAINS] {
  set flops 0
  foreach entry $elements {
    lassign $entry kind element
    if {$kind eq "flop"} {
      dict set chain_of [$element getName] $chain
      incr flops
    }
  }
  lappend lengths $flops
  incr chain
}
set chain_flops [expr [join $lengths +]]
set chain_mean [expr {($chain_flops + [llength $clocks]) / double($SCAN_CHAINS)}]
set chain_cap [expr {int([tcl::mathfunc::min {*}$lengths] + $SCAN_BALANCE * $chain_mean) - 2}]
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, at most $chain_cap after the patch"

# The root of a clock source: the gate's own source, up to the domain's
proc clock_root {source} {
  set inst [find_inst $source]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    return [clock_root [clock_source $inst]]
  }
  return $source
}

set by_source [dict create]
set by_root [dict create]
set new_flops [dict create]
foreach entry $clocks {
  dict set new_flops [lindex $entry 0] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $chain_of [$inst getName]]} {
    continue
  }
  set source [clock_source $inst]
  dict lappend by_source $source $inst
  dict lappend by_root [clock_root $source] $inst
}

proc nearest_with_room {candidates x y chain_of lengths chain_cap} {
  set best ""
  foreach other $candidates {
    if {[lindex $lengths [dict get $chain_of [$other getName]]] >= $chain_cap} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Each new flop goes ahead of the nearest scan flop of its own branch on a
# chain with room, else of its domain, and takes over that flop's scan
# input and enable.
set stitched 0
set across_gates 0
foreach name [lsort [dict keys $new_flops]] {
  set inst [find_inst $name]
  set source [clock_source $inst]
  lassign [$inst getLocation] x y
  set best ""
  if {[dict exists $by_source $source]} {
    set best [nearest_with_room [dict get $by_source $source] $x $y $chain_of $lengths $chain_cap]
  }
  if {$best eq ""} {
    set root [clock_root $source]
    if {![dict exists $by_root $root]} {
      error "eco: no scan flop in the clock domain of $name ($root)"
    }
    set best [nearest_with_room [dict get $by_root $root] $x $y $chain_of $lengths $chain_cap]
    if {$best eq ""} {
      error "eco: every chain in the clock domain of $name is full"
    }
    incr across_gates
  }
  set scan_in [$best findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_QN"]
    [$inst findITerm QN] connect $output
  }
  $scan_in connect $output
  set chain [dict get $chain_of [$best getName]]
  dict set chain_of [$inst getName] $chain
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  dict lappend by_source $source $inst
  dict lappend by_root [clock_root $source] $inst
  incr stitched
}
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $across_gates new flops next to another branch's"
puts "eco: [llength $clocks] flops joined to their clock branches, $stitched stitched into the chains"

global_connect

# Routing of the nets whose pins changed, the rest kept
global_route -start_incremental
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $reconnected {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed anew"
global_route -end_incremental -verbose -congestion_report_file $reports/eco_function_congestion.rpt

lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_function_drc.rpt

# Repair on the extracted wires, within the margins of the flow. Start
# cells stay where and what they are, so the repair sizes the patch's cells
# and buffers any net.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
repair_extracted $ROUTED_REPAIR_ROUNDS $ROUTE_SETUP_MARGIN $ECO_FUNCTION_HOLD_MARGIN $::env(RCX_RULES) \
  $bottom_layer $top_layer
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
  }
}
detailed_route -check_only -output_drc $reports/eco_function_drc.rpt
check_antennas -report_file $reports/eco_function_antennas.rpt
check_placement

write_db $::env(FLOW_DIR)/9_1_eco_function.odb
write_def $::env(FLOW_DIR)/9_1_eco_function.def
