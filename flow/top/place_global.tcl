source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl

load_design $build/2_4_scan.odb

# routability inflation spread the top's logic into the arm channels, which only added traffic there
global_placement -timing_driven -density 0.60
source flow/top/stitch.tcl

write_db $build/3_1_place_gpl.odb
