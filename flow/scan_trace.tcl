# Scan chains of a stitched layout, traced from each scan input to its scan
# output through buffers and lockup latches
proc scan_next {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $load]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$load getName]]} {
        lappend found [list lockup $load]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$load findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# Elements of each chain in order, as a list of kind and instance pairs
proc trace_scan_chains {chains} {
  set block [ord::get_db_block]
  set found {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        error "scan: chain $chain at position [llength $elements] leads to [llength $next] elements"
      }
      lassign [lindex $next 0] kind element
      if {$kind eq "port"} {
        if {$element ne "scan_out\[$chain\]"} {
          error "scan: chain $chain ends on $element"
        }
        break
      }
      lappend elements [list $kind $element]
      set net [[$element findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    }
    lappend found $elements
  }
  return $found
}

proc write_scan_chains {path chains} {
  set units [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "chain\tposition\tkind\tinstance\tclock_net\tx\ty"
  set chain 0
  foreach elements [trace_scan_chains $chains] {
    set position 0
    foreach entry $elements {
      lassign $entry kind element
      set clock [[[$element findITerm CLK] getNet] getName]
      lassign [$element getLocation] x y
      puts $out [format "%d\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $chain $position $kind [$element getName] $clock \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
      incr position
    }
    incr chain
  }
  close $out
}
