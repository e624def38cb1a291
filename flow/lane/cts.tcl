source flow/common/openroad.tcl
set out $::env(LANE_DIR)
open_stage $out/3_place.odb $::env(LANE_SDC)
source flow/lane/scan_enable.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect
write_db $out/4_1_cts.odb

set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
utl::teeFileBegin $reports/4_1_cts_clock.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
utl::teeFileEnd
