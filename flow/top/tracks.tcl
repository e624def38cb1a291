source [file join [file dirname [info script]] settings.tcl]

read_db [setting ROUTE_DATABASE $build/5_1_route_global.odb]
set block [ord::get_db_block]
set notch [[lindex [$block getObstructions] 0] getBBox]

# supply shapes per layer
set supply [dict create M2 {} M3 {} M4 {} M5 {} M6 {} M7 {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}

# tracks of a layer that cross a cut, free of supply shapes, and the wires that the global route puts across it
proc count_cut {layer_name vertical position from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set straps {}
  foreach box [dict get $::supply $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$vertical && $y0 <= $position && $y1 >= $position} { lappend straps [list $x0 $x1] }
    if {!$vertical && $x0 <= $position && $x1 >= $position} { lappend straps [list $y0 $y1] }
  }
  set total 0
  set free 0
  foreach track $tracks {
    if {$track < $from || $track > $to} { continue }
    incr total
    set clear 1
    foreach strap $straps {
      if {$track > [lindex $strap 0] - $keepout && $track < [lindex $strap 1] + $keepout} { set clear 0; break }
    }
    incr free $clear
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} { continue }
      set box [$guide getBox]
      if {$vertical && [$box yMin] < $position && [$box yMax] > $position && [$box xMax] > $from && [$box xMin] < $to} { incr wires; break }
      if {!$vertical && [$box xMin] < $position && [$box xMax] > $position && [$box yMax] > $from && [$box yMin] < $to} { incr wires; break }
    }
  }
  return [list $total $free $wires]
}

# sections across each arm at the middle of every lane, and lengthwise along every gap
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csu_lane"} { lappend lanes [$inst getName] }
}
set report [open $build/reports/tracks.rpt w]
puts $report [format "%-10s %-9s %-6s %8s %8s %8s %8s" section region layer tracks free free% wires]
foreach name [lsort -dictionary $lanes] {
  set box [[$block findInst $name] getBBox]
  set west [expr {[$box xMin] < [$notch xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$west} {
    set channel [list [$box xMax] [$notch xMin]]
  } else {
    set channel [list [$notch xMax] [$box xMin]]
  }
  foreach layer {M3 M5 M7} {
    lassign [count_cut $layer 1 $y {*}$channel] total free wires
    puts $report [format "%-10s %-9s %-6s %8d %8d %8.1f %8d" $name channel $layer $total $free [expr {100.0 * $free / $total}] $wires]
  }
  lassign [count_cut M7 1 $y [$box xMin] [$box xMax]] total free wires
  puts $report [format "%-10s %-9s %-6s %8d %8d %8.1f %8d" $name lane M7 $total $free [expr {100.0 * $free / $total}] $wires]
  set below [expr {[$box yMin] - [ord::microns_to_dbu [expr {$lane_gap / 2}]]}]
  if {$below > [ord::microns_to_dbu $edge]} {
    foreach layer {M2 M4 M6} {
      lassign [count_cut $layer 0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [ord::microns_to_dbu $lane_gap]}] [$box yMin]] total free wires
      puts $report [format "%-10s %-9s %-6s %8d %8d %8.1f %8d" $name gap_below $layer $total $free [expr {100.0 * $free / $total}] $wires]
    }
  }
}
close $report
