source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_design $build/5_3_eco.odb both
set block [ord::get_db_block]

# fillers of each flavour after routing, since a gap takes the implant of its neighbours
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

source flow/top/ports.tcl
puts "nets released from port names: [release_port_names $block]"

# the database and the DEF are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
source flow/common/port_order.tcl
write_port_order $build/final.v csu_top $build/csu_top.ports
# the constraints as the routed top reads them, with the tree's clocks propagated
write_sdc $build/final.sdc

# one extraction, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set report $build/reports/final.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/final_hold.rpt
report_cell_usage -file $build/reports/final_cells.rpt

# standard cells of the top and their share of SLVT, without taps and fillers
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set handle [open $report a]
puts $handle [format "top cells %d, cell area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
close $handle
