# buffer ECO on the swapped routed top (TOP_ECO=buffer): sizing, pin swaps and hold buffers, then an
# incremental route of the nets they touch
# the parasitics come from the swap stage's extraction (eco.spef) and this session extracts nothing:
# with the extraction run in the same session (runs c and h), the detailed route that followed
# rerouted every net over its existing wires (780,692 violations at 20% of its first iteration on
# run h), while with the file read instead, run j's 630 touched nets read 205 there
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_design [setting ECO_FROM $build/5_3_swapped.odb] both
set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/eco_buffers.rpt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "eco: $text"
}
proc slacks {} {
  return "setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# parasitics of the swap stage, one file read for each corner
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
note "routed: [slacks]"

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

# slew and load, for the nets that the detailed router took the long way round (run j: 283 pins over
# their slew limit at SS in sign-off, up to 539 ps into lane 6); off by default, since on run j its 168
# buffers (222 slew misses) left the incremental global route running for 24 minutes on one core,
# where without them it took about 4
if {[setting ECO_REPAIR_DESIGN 0]} {
  if {[catch {repair_design} message]} {
    note "design repair stopped: $message"
  }
  note "after the design repair: [slacks]"
}

# setup in the functional mode, with the scan controls held by case analysis: timed free, the scan
# enable's setup into the clock gates is an artifact of the flow's constraints
# on a routed database the repair rebuilds a net's tree from its global route, which the database
# doesn't keep: rebuffering stopped on the scan enable's tree (RSZ-0074), and removing a buffer
# crashed once the nets had been routed globally again, so setup is repaired by sizing, threshold
# swaps and pin swaps only
# a repair that stops keeps the changes it made, and the report says so
if {[catch {repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
  note "setup repair stopped: $message"
}

# hold with the scan controls free, as in the repair after the tree, so that shift paths are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
source flow/top/hold.tcl
repair_hold 5 5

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
note "repaired, on the old nets' parasitics: [slacks]"
note "nets rerouted: [dict size $touched]"
# a repair that touched a large part of the top would take as long as the first detailed route
if {[dict size $touched] > [setting ECO_MAX_NETS 4000]} {
  error "the repairs touched [dict size $touched] nets, over ECO_MAX_NETS"
}
global_route -end_incremental
odb::dbObstruction_destroy $closed
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

if {[dict size $touched]} {
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter [setting DRT_ITERATIONS 64] -verbose 1
  check_antennas -report_file $build/reports/eco_antenna.rpt
}
close $report

write_db $build/5_3_eco.odb
