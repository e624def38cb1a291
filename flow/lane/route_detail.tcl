source flow/common/openroad.tcl
set out $::env(LANE_DIR)
read_db $out/5_1_route_global.odb
set_routing_layers -signal M2-M6 -clock M4-M6

set reports $out/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
write_db $out/5_2_route_detail.odb
