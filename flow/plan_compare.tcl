# Global route and bus wires of a placed layout, for comparing macro plans.
# The session writes no database.

set stage_input 6_detail_place
source flow/load.tcl

set stage plan_compare
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source flow/settings/route.tcl

set out_dir $::env(PLAN_COMPARE_DIR)
file mkdir $out_dir

# Global route with the route stage's layer adjustment. Overflow is what we
# measure here, so it does not stop the session.
set_global_routing_layer_adjustment $SIGNAL_LAYERS $ROUTE_LAYER_ADJUSTMENT
global_route -verbose -allow_congestion -guide_file $out_dir/guides.txt
estimate_parasitics -global_routing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layout [open $out_dir/layout.tsv w]

# Outline, plan and gcells
if {![info exists MACRO_PLAN]} {
  set MACRO_PLAN corner_row
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts $layout "plan\t$MACRO_PLAN"
puts $layout "dbu\t[$tech getDbUnitsPerMicron]"
puts $layout "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $layout "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
puts $layout "adjustment\t$ROUTE_LAYER_ADJUSTMENT"
set grid [$block getGCellGrid]
puts $layout [join [concat gcell_x [$grid getGridX]] \t]
puts $layout [join [concat gcell_y [$grid getGridY]] \t]

# Tracks of each signal layer across its own direction: origin, count, step
lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
set signal_layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  lappend signal_layers $name
  set tracks [$block findTrackGrid $layer]
  set direction [$layer getDirection]
  if {$direction eq "HORIZONTAL"} {
    set count [$tracks getNumGridPatternsY]
    set pattern getGridPatternY
  } else {
    set count [$tracks getNumGridPatternsX]
    set pattern getGridPatternX
  }
  for {set index 0} {$index < $count} {incr index} {
    puts $layout [join [list track $name $direction [$layer getWidth] [$layer getSpacing] \
      {*}[$tracks $pattern $index]] \t]
  }
}

# Obstructions on the signal layers: the macros' own and the supply wires
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $signal_layers} {
      continue
    }
    set box [odb::Rect]
    $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $transform apply $box
    puts $layout [join [list obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$inst getName]] \t]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $signal_layers} {
        continue
      }
      puts $layout [join [list obstruction [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax] [$net getName]] \t]
    }
  }
}

# Macros. A FIFO SRAM is the macro with write and read data pins.
set fifos {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind macro
  if {[$master findMTerm {wdata[0]}] ne "NULL" && [$master findMTerm {rdata[0]}] ne "NULL"} {
    set kind fifo
    lappend fifos $inst
  }
  set box [$inst getBBox]
  puts $layout [join [list macro $kind [$inst getName] [$master getName] [$box xMin] [$box yMin] \
    [$box xMax] [$box yMax]] \t]
}

# Nets of the wide buses. The line and client buses pass the port buffers,
# so each bit takes every net from its pin through buffers and inverters
# to the register that it meets first.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc nets_from_pin {net direction} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    if {$direction eq "load" && [$iterm isInputSignal]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
      set next [[$inst findITerm A] getNet]
    } else {
      continue
    }
    if {$next ne "NULL"} {
      lappend nets {*}[nets_from_pin $next $direction]
    }
  }
  return $nets
}

set bus_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^line_data\[} [$bterm getName]]} {
    dict lappend bus_nets line_data {*}[nets_from_pin [$bterm getNet] load]
  } elseif {[regexp {^client_data\[} [$bterm getName]]} {
    dict lappend bus_nets client_data {*}[nets_from_pin [$bterm getNet] driver]
  }
}
foreach inst $fifos {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[regexp {^wdata\[} [[$iterm getMTerm] getName]]} {
      dict lappend bus_nets fifo_write $net
    } elseif {[regexp {^rdata\[} [[$iterm getMTerm] getName]]} {
      dict lappend bus_nets fifo_read $net
    }
  }
}

# Each net once, with its pins' box for the half-perimeter
set names {}
dict for {bus nets} $bus_nets {
  foreach net [lsort -unique $nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts $layout [join [list net $bus [$net getName] [llength $xs] [lindex $xs 0] [lindex $ys 0] \
      [lindex $xs end] [lindex $ys end]] \t]
    lappend names [$net getName]
  }
}
close $layout

report_wire_length -net $names -global_route -file $out_dir/route_lengths.txt
puts "plan_compare: [llength $names] bus nets, [llength $fifos] FIFO SRAMs"
