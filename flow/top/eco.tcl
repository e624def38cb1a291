# ECO stage with hold buffers and an incremental route, run only with TOP_ECO=1 (the default ECO stage
# is eco_swap.tcl)
# on run c's routed database the repairs ran (setup from -83.1 ps to +0.6 ps by sizing, 209 hold
# buffers), but the detailed route that follows rerouted every net that has a guide over the
# existing wires, 2.3 million violations in its first iteration, so the stage is not in the flow;
# on run h's (441 hold buffers, 934 nets rerouted) the same: 780,692 violations at 20% of the first
# iteration, and again so with the saved guides put back on the 8 untouched nets whose guides the
# incremental global route had changed, so the guides are not the cause
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_design $build/5_2_route.odb both
set block [ord::get_db_block]
file mkdir $build/reports

proc extracted {block stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef -corner slow $::build/eco.spef
  read_spef -corner fast $::build/eco.spef
  set handle [open $::build/reports/eco.rpt a]
  puts $handle "$stage: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  close $handle
}

# extracted parasitics, one file read for each corner
define_process_corner -ext_model_index 0 X
file delete $build/reports/eco.rpt
extracted $block routed

# setup and hold repair on the routed database
set_dont_touch [get_nets -regexp {core[0-7]_.*}]
# a threshold swap keeps the cell's layout (the kit's three flavours share their pin shapes), so a cell
# counts as changed only when its base master differs
proc base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
# the global router's layers as in the global route stage, M8 closed so that M7 stays open over the lanes
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-$top_signal_layer $routing_adjustment
set die [$block getDieArea]
set closed [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
global_route -start_incremental

# setup in the functional mode, with the scan controls held by case analysis: timed free, the scan
# enable's setup into the clock gates is an artifact of the flow's constraints
# on a routed database the repair rebuilds a net's tree from its global route, which the database
# doesn't keep: rebuffering stopped on the scan enable's tree (RSZ-0074), and removing a buffer
# crashed once the nets had been routed globally again, so setup is repaired by sizing, threshold
# swaps and pin swaps only
# a repair that stops keeps the changes it made, and the report says so
if {[catch {repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
  set handle [open $build/reports/eco.rpt a]
  puts $handle "setup repair stopped: $message"
  close $handle
}

# hold with the scan controls free, as in the repair after the tree, so that shift paths are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# cells that the repairs left as they were are locked while the new and resized ones are legalized,
# so that only those move and fewer routed nets lose their wires
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [base_master [lindex [dict get $before $name] 1]] eq [base_master [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
legalize
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# every net on a new or moved cell loses its wires, since the router otherwise keeps stale ones
# and can stop on a pin it can't reach
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
      && [base_master [lindex [dict get $before $name] 1]] eq [base_master [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted after the hold buffers: [dict size $touched]"
global_route -end_incremental
odb::dbObstruction_destroy $closed
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

if {[dict size $touched]} {
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter [setting DRT_ITERATIONS 64] -verbose 1
  check_antennas -report_file $build/reports/eco_antenna.rpt
  extracted $block "after hold buffers"
}

write_db $build/5_3_eco.odb
