source flow/common/openroad.tcl
source flow/common/corners.tcl
set out $::env(LANE_DIR)
open_corners $out/4_2_cts_repair.odb $::env(LANE_SDC)
source flow/lane/scan_enable.tcl

set reports $out/reports
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
utl::teeFileBegin $reports/5_1_route_before.txt
report_slack
utl::teeFileEnd

global_route -start_incremental
repair_corners $::env(REPAIR_SETUP_MARGIN_PS) $::env(HOLD_MARGIN_PS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt -verbose
check_placement -verbose
global_connect
write_db $out/5_1_route_global.odb

estimate_parasitics -global_routing
utl::teeFileBegin $reports/5_1_route_summary.txt
report_slack
report_design_area
report_vt_share
utl::teeFileEnd
