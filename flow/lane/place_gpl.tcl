source flow/common/openroad.tcl
set out $::env(LANE_DIR)
open_stage $out/2_3_pdn.odb $::env(LANE_SDC)
source flow/lane/scan_enable.tcl

# lane signals stay on M6 and below, since M7 belongs to the top
set_routing_layers -signal M2-M6 -clock M2-M6

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/common/scan.tcl
source flow/lane/stitch.tcl
global_connect

write_db $out/3_place_gpl.odb
