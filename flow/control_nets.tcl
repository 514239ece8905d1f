# Control nets of large fan-out (scan_en and the reset synchronizers'
# outputs) get trees built by place, before the slew repair can grow its own
# chains on them. Loads are split across their longer side into as few
# groups as one buffer each can drive, level by level up to the driver. On
# a reset, the gates that drive output ports get a branch of their own
# straight from the synchronizer, an inverter among the gates with the
# synchronizer beside it, so that the port's clock-to-output passes no tree
# and no long wire. The branch keeps its size: the port paths have
# nanoseconds of slack, and repair would size it down.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets in the buffer and inverter cone below a net, each with its
# polarity against that net (1 where inverted)
proc cone {net {inverted 0}} {
  set nets [list [list $net $inverted]]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[cone $out [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $nets
}

# Groups of at most limit items {iterm x y}, as few as the count allows.
# Each cut across the longer side divides the items in proportion to the
# groups that each side gets, so groups come out nearly full, where halving
# at the median left most leaves at a little over half their load.
proc split_groups {items limit} {
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  return [split_into $items $count]
}

proc split_into {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [split_into [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [split_into [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Tree under a net: leaves of CONTROL_LEAF_LOADS loads, branches of
# CONTROL_BRANCHES buffers
proc build_tree {net prefix {leaf_loads ""} {leaf_cell ""}} {
  set db [ord::get_db]
  if {$leaf_loads eq ""} {
    set leaf_loads $::CONTROL_LEAF_LOADS
    set leaf_cell $::CONTROL_LEAF_CELL
  }
  set leaf_master [$db findMaster $leaf_cell]
  set branch_master [$db findMaster $::CONTROL_BRANCH_CELL]
  set items [lmap iterm [loads_of $net] {list $iterm {*}[place_of $iterm]}]
  set level 0
  set buffers 0
  while {[llength $items] > $::CONTROL_BRANCHES} {
    set limit [expr {$level ? $::CONTROL_BRANCHES : $leaf_loads}]
    set master [expr {$level ? $branch_master : $leaf_master}]
    set next {}
    set index 0
    foreach group [split_groups $items $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set buffer [new_buffer $master ${prefix}_l${level}_$index $x $y]
      set out [[$buffer findITerm Y] getNet]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $out
      }
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  return [list $buffers $level]
}

# Output ports that an instance drives, itself or through one buffer
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [loads_of $net] {
      set next [$load getInst]
      if {[is_buffer $next]} {
        set out [[$next findITerm Y] getNet]
        if {$out ne "NULL" && [llength [$out getBTerms]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc matching_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc centre_of {places} {
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  return [list $x $y]
}

proc move_to {inst place} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set control_report [open $::env(FLOW_DIR)/reports/control_nets.rpt w]

# Each unit's registered copy of the rx reset stands at the centre of the
# registers that it resets, and the synchronizer at the centre of its
# copies, so that no reset net crosses more of the die than its loads span.
set copy_places {}
foreach copy [matching_insts $CONTROL_RESET_COPIES] {
  set out [[$copy findITerm QN] getNet]
  set places {}
  foreach item [cone $out] {
    foreach iterm [loads_of [lindex $item 0]] {
      if {![is_buffer [$iterm getInst]]} {
        lappend places [place_of $iterm]
      }
    }
  }
  if {![llength $places]} {
    error "control_nets: reset copy [$copy getName] drives no register"
  }
  set place [centre_of $places]
  move_to $copy $place
  lappend copy_places $place
  puts $control_report [format "reset copy %-40s %5d loads, at (%.1f, %.1f)" [$copy getName] [llength $places] \
    [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
}
if {[llength $copy_places]} {
  set place [centre_of $copy_places]
  foreach sync_flop [matching_insts $CONTROL_RESET_SOURCE] {
    move_to $sync_flop $place
    puts $control_report [format "reset synchronizer %-32s at (%.1f, %.1f)" [$sync_flop getName] \
      [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
  }
}

puts $control_report "net                          root                              loads  buffers  levels"

# Reset synchronizers and copies: their outputs' buffer cones, the port
# branch of a synchronizer first
set synchronizers [matching_insts $CONTROL_RESET_FLOPS]
set reset_flops [concat $synchronizers [matching_insts $CONTROL_RESET_COPIES]]
foreach flop $reset_flops {
  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set branches {}
  set port_pins [dict create 0 {} 1 {}]
  foreach item [expr {$flop in $synchronizers ? [lrange [cone $out] 1 end] : {}}] {
    lassign $item net inverted
    foreach iterm [loads_of $net] {
      if {![is_buffer [$iterm getInst]] && [drives_port [$iterm getInst]]} {
        dict lappend port_pins $inverted $iterm
      }
    }
  }
  dict for {inverted pins} $port_pins {
    if {![llength $pins]} {
      continue
    }
    set master [[ord::get_db] findMaster [expr {$inverted ? $CONTROL_PORT_INVERTER : $CONTROL_PORT_BUFFER}]]
    set items [lmap iterm $pins {list $iterm {*}[place_of $iterm]}]
    set index 0
    foreach group [split_groups $items $CONTROL_PORT_LOADS] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set name ctl_port_[regsub -all {[^A-Za-z0-9]+} [lindex [split [$flop getName] .] 0] _]_${inverted}_$index
      set branch [new_buffer $master $name $x $y]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect [[$branch findITerm Y] getNet]
      }
      [$branch findITerm A] connect $out
      $branch setDoNotTouch 1
      lappend branches [$branch findITerm A]
      puts $control_report [format "%-28s %-33s %5d %8d %7d" ${name}_net [$flop getName] [llength $group] 1 1]
      incr index
    }
  }

  # The synchronizer's flops stand beside the port branch, and drive it and
  # one buffer beside them for the rest, so that neither the trees' roots
  # nor a long wire slows the synchronizer's output.
  if {[llength $branches]} {
    set box [[[lindex $branches 0] getInst] getBBox]
    set x [$box xMax]
    foreach sync_flop [$block getInsts] {
      if {[string match [lindex [split [$flop getName] .] 0].* [$sync_flop getName]]
          && [[$sync_flop getMaster] isSequential]} {
        $sync_flop setLocation $x [$box yMin]
        set x [expr {$x + [[$sync_flop getMaster] getWidth]}]
      }
    }
    set rest {}
    foreach iterm [loads_of $out] {
      if {$iterm ni $branches} {
        lappend rest $iterm
      }
    }
    set name ctl_rest_[regsub -all {[^A-Za-z0-9]+} [lindex [split [$flop getName] .] 0] _]
    set buffer [new_buffer [[ord::get_db] findMaster $CONTROL_REST_BUFFER] $name $x [$box yMax]]
    foreach iterm $rest {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $out
    set out [[$buffer findITerm Y] getNet]
  }
  foreach item [cone $out] {
    set net [lindex $item 0]
    set count [llength [loads_of $net]]
    if {$count >= $CONTROL_MIN_LOADS} {
      set prefix ctl_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]
      lassign [build_tree $net $prefix] buffers levels
      puts $control_report [format "%-28s %-33s %5d %8d %7d" [$net getName] [$flop getName] $count $buffers $levels]
    }
  }
}

# Scan enable, below its port buffer
set scan_net [[$block findBTerm scan_en] getNet]
foreach iterm [loads_of $scan_net] {
  if {[is_buffer [$iterm getInst]]} {
    set scan_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set count [llength [loads_of $scan_net]]
lassign [build_tree $scan_net ctl_scan_en] buffers levels
puts $control_report [format "%-28s %-33s %5d %8d %7d" [$scan_net getName] scan_en $count $buffers $levels]
close $control_report
