source flow/common/openroad.tcl
set out $::env(LANE_DIR)
set corner $::env(CORNER)
set name [string tolower $corner]
read_db $out/final.odb
read_libraries $corner
set_rc
read_spef $out/final_$name.spef
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)

set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} > $reports/final_${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} > $reports/final_${name}_hold.txt
utl::teeFileBegin $reports/final_$name.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share
utl::teeFileEnd
