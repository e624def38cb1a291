source [file join [file dirname [info script]] settings.tcl]

load_design $build/3_2_place_repair.odb
set block [ord::get_db_block]

# cells left in the notch
# legalizing takes each to the nearer side, which split the ring node across the notch and let its
# clock tree cross it, so each goes to the side where its connections are
set notch [[lindex [$block getObstructions] 0] getBBox]
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock] || $x <= [$notch xMin] || $x >= [$notch xMax] || $y <= [$notch yMin]} {
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set sum [expr {$sum + [lindex [[$other getInst] getLocation] 0]}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      set sum [expr {$sum + $bx}]
      incr count
    }
  }
  set west [expr {$count == 0 || $sum / $count < ([$notch xMin] + [$notch xMax]) / 2}]
  set x [expr {$west ? [$notch xMin] - [[$inst getMaster] getWidth] - 1000 : [$notch xMax] + 1000}]
  $inst setLocation $x $y
  incr moved
}
puts "cells moved out of the notch: $moved"

legalize

# cells taken out of the notch can leave new nets across it
source flow/top/notch.tcl
if {[setting TOP_EARLY_SPLIT 1]} {
  set buffered [split_notch_crossings placed_]
  puts "notch buffers after legalizing: $buffered"
  if {$buffered} {
    legalize
  }
}

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cell_usage -file $build/reports/place_cells.rpt

# share of SLVT among the top's standard cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set handle [open $report a]
puts $handle [format "SLVT share %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $handle

write_db $build/3_3_place_dp.odb
