# bad input for the floorplan check: lane 1 moved 1 um east into the west channel
read_db $::env(ODB)
set inst [[ord::get_db_block] findInst u_lane1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 1.0]}] $y
$inst setPlacementStatus FIRM
write_db $::env(BAD_ODB)
