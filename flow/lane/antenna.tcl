source flow/common/openroad.tcl
set out $::env(LANE_DIR)
read_db $out/5_2_route_detail.odb
set_routing_layers -signal M2-M6 -clock M4-M6

# the kit states no antenna rules today, so this normally finds nothing
set reports $out/reports
if {[check_antennas -report_file $reports/5_3_antenna.txt]} {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/5_3_antenna_after.txt
}
write_db $out/5_3_antenna.odb
