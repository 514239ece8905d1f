# Control nets of large fan-out (scan_en and the reset synchronizers'
# outputs) get trees built by place, before the slew repair can grow its own
# chains on them. Loads are split at the median of their longer side until a
# group is small enough for one buffer, level by level up to the driver. On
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

# Groups of at most limit items {iterm x y}, split at the median of the
# longer side
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_groups [lrange $sorted $half end] $limit]]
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

set control_report [open $::env(FLOW_DIR)/reports/control_nets.rpt w]
puts $control_report "net                          root                              loads  buffers  levels"

# Reset synchronizers: their outputs' buffer cones, the port branch first
set reset_flops {}
foreach inst [$block getInsts] {
  if {[string match $CONTROL_RESET_FLOPS [$inst getName]]} {
    lappend reset_flops $inst
  }
}
foreach flop $reset_flops {
  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set branches {}
  set port_pins [dict create 0 {} 1 {}]
  foreach item [lrange [cone $out] 1 end] {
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
