source flow/common/openroad.tcl
set out $::env(LANE_DIR)
set database [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$out/final.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$out/views"}]
file mkdir $views

# the lane owns M1 to M6 over its whole area
set core [$block getCoreArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[$core ll] {*}[$core ur]
}
write_abstract_lef $views/csu_lane.lef.raw

# the top places mirrored copies, which the abstract has to allow
set input [open $views/csu_lane.lef.raw]
set text [read $input]
close $input
if {![regsub {(\n *CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
  error "abstract has no CLASS BLOCK line"
}
set output [open $views/csu_lane.lef w]
puts -nonewline $output $text
close $output
file delete $views/csu_lane.lef.raw

# ports in the final netlist's order, a bit a line, buses from the msb
if {![info exists ::env(VIEW_ODB)]} {
  source flow/common/port_order.tcl
  write_port_order $out/final.v csu_lane $views/csu_lane.ports
}
