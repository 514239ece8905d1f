# Change of function in metal alone on the start layout: spare cells are
# taken off their tie nets and wired as the patch says, and only the nets
# whose pins changed are routed again. No cell is added, removed, moved or
# resized, fill included.

set stage_input 10_0_metal_start
set stage_corners {ss ff}
set stage_after_tree 1
source flow/load.tcl

# Closing checks of the stage
set stage metal_eco
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/route.tcl
source flow/settings/metal.tcl
source flow/reports.tcl
source $::env(STEP_HOOKS)

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Cells as they stand
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
    {*}[$inst getLocation] [$inst getOrient]]
}

# Names in the patch are those of the netlists; the database escapes the
# brackets of flattened hierarchy names.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $name in the start layout"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" && [string match eco_* $name]} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    error "metal_eco: no net $name in the start layout"
  }
  return $net
}

proc patch_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# Patch. A spare's pin leaves its group's tie net, or no net for an
# output; any other start connection on a spare stops the change.
set touched [dict create]
set used [dict create]
set reconnected 0
set reconnected_pins {}
set patch [open $::env(METAL_PATCH)]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split [string trim $line]]
  lassign $words command name pin net_name
  set inst [find_inst $name]
  set iterm [patch_iterm $inst $pin]
  set old_net [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  switch $command {
    connect {
      if {![string match spare_g* $name]} {
        error "metal_eco: $name is no spare cell"
      }
      if {$old_net ne "NULL"} {
        if {![regexp {^spare_g[0-9]+_(lo|hi)$} [$old_net getName]]} {
          error "metal_eco: $name/$pin is on [$old_net getName], not on a tie net"
        }
        set net_kept [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $net_kept
        dict set touched [$old_net getName] $old_net
      }
      dict set used $name 1
    }
    reconnect {
      if {$old_net eq "NULL"} {
        error "metal_eco: $name/$pin is on no net"
      }
      $iterm disconnect
      dict set touched [$old_net getName] $old_net
      incr reconnected
      lappend reconnected_pins [$inst getName]/$pin
    }
    default {
      error "metal_eco: unknown patch line: $line"
    }
  }
  set net [find_net $net_name]
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set touched [$net getName] $net
}
close $patch
puts "metal_eco: [dict size $used] spares used, $reconnected register pins reconnected"

# Reset synchronizer of the register port on an earlier point of its tree
set moved_clocks 0
foreach name $METAL_RESET_SYNC_FLOPS {
  set inst [find_inst $name]
  set iterm [patch_iterm $inst CLK]
  set old_net [$iterm getNet]
  set net $old_net
  for {set level 0} {$level < $METAL_RESET_SYNC_LEVELS} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
      error "metal_eco: [$net getName] above $name has no clock buffer to climb"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $old_net} {
    foreach changed [list $old_net $net] {
      dict set touched [$changed getName] $changed
      set clock_net_kept([$changed getName]) [$changed isDoNotTouch]
      $changed setDoNotTouch 0
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    foreach changed [list $old_net $net] {
      $changed setDoNotTouch $clock_net_kept([$changed getName])
    }
    incr moved_clocks
    puts "metal_eco: $name clocked from [$net getName], $METAL_RESET_SYNC_LEVELS levels above [$old_net getName]"
  }
}

# Nothing placed may differ from the start
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "metal_eco: cell $name is new"
  }
  set now [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $start_cells $name]} {
    error "metal_eco: cell $name changed from [dict get $start_cells $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal_eco: the layout lost cells"
}

# Routing of the nets whose pins changed, the rest kept
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [dict size $touched] nets routed anew"
global_route -end_incremental -verbose -congestion_report_file $reports/metal_eco_congestion.rpt

lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/metal_eco_drc.rpt
check_antennas -report_file $reports/metal_eco_antennas.rpt
check_placement

set routed [open $reports/metal_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $routed $name
}
close $routed

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(FLOW_DIR)/10_1_metal_eco.odb
write_def $::env(FLOW_DIR)/10_1_metal_eco.def
write_verilog $::env(FLOW_DIR)/10_1_metal_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/10_1_metal_eco.spef
foreach corner $stage_corners {
  read_spef -corner $corner $::env(FLOW_DIR)/10_1_metal_eco.spef
}

write_clock_arrivals $reports/metal_eco_clock_arrivals.tsv $stage_corners
write_slack_summary $reports/metal_eco_slack.txt $stage_corners {rx_clk cl_clk reg_clk scan_clk}
foreach corner $stage_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/metal_eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/metal_eco_hold_$corner.rpt
}

# Paths through the patch: the worst into each reconnected and new register
set patch_ends {}
dict for {name -} $used {
  if {[string match *_dff_* $name]} {
    lappend patch_ends $name/D
  }
}
foreach name $reconnected_pins {
  lappend patch_ends $name
}
file delete $reports/metal_eco_patch_paths.rpt
foreach pin $patch_ends {
  foreach kind {max min} {
    foreach corner $stage_corners {
      report_checks -path_delay $kind -scenes $corner -to [get_pins $pin] -format full_clock_expanded \
        >> $reports/metal_eco_patch_paths.rpt
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_eco_limits.rpt
report_design_area > $reports/metal_eco_area.rpt
