source [file join [file dirname [info script]] settings.tcl]

source flow/top/clock_balance.tcl
source flow/top/hold.tcl

set ::clock_tree_built 1
load_design $build/4_1_cts.odb both
estimate_parasitics -placement
# the designed distribution aligns the lanes itself
if {[setting TOP_TREE designed] ne "designed"} {
  balance_lanes $lane_clock_lead
}

# scan_en is left free here, so that shift paths get hold repair
# it is static in every mode of sign-off, so its own hold at the SE pins needs no buffers
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports scan_en]
# scan_en changes only between shift at 100 MHz and capture, so its tree has a shift period;
# the way round the notch to the ring node took 1.37 ns at SS on the fitted wire values (run p)
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# core ports meet lane pins across a 2 um strip without rows, so a buffer there lands far away
set_dont_touch [get_nets -regexp {core[0-7]_.*}]

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_hold $hold_margin 60
legalize
check_placement -verbose

estimate_parasitics -placement
set report $build/reports/cts_repair.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $build/4_2_cts_repair.odb
