# two chains, north and south half; each runs in bands across the lane, and
# its flops alternate direction from band to band to keep the links short
set block [ord::get_db_block]
set band [expr {2.7 * [$block getDbUnitsPerMicron]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend flops [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
}
set flops [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $flops]]
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

foreach chain $chains index {0 1} {
  scan_stitch_chain $block $index [lmap flop $chain {lindex $flop 0}]
  puts "scan chain $index: [llength $chain] flops"
}
