source flow/common/openroad.tcl
source flow/common/corners.tcl
set out $::env(LANE_DIR)
open_corners $out/4_1_cts.odb $::env(LANE_SDC)
source flow/lane/scan_enable.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

set reports $out/reports
file mkdir $reports
utl::teeFileBegin $reports/4_2_cts_before.txt
report_slack
utl::teeFileEnd

repair_corners $::env(REPAIR_SETUP_MARGIN_PS) $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_connect
write_db $out/4_2_cts_repair.odb

estimate_parasitics -placement
utl::teeFileBegin $reports/4_2_cts_summary.txt
report_slack
report_design_area
report_vt_share
utl::teeFileEnd
report_cell_usage -file $reports/4_2_cts_cells.txt
