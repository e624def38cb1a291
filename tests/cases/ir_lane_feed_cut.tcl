# bad input for the drop check: the lane's VDD fed only at its northmost M6 pin, as if the top's vias to the others were lost
read_db $::env(ODB)
set bterm [[ord::get_db_block] findBTerm VDD]
set shapes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box yMax] $box]
  }
}
set shapes [lsort -integer -decreasing -index 0 $shapes]
foreach shape [lrange $shapes 1 end] {
  odb::dbBox_destroy [lindex $shape 1]
}
puts "VDD pin shapes [llength $shapes], kept 1"
write_db $::env(BAD_ODB)
