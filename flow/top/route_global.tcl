source [file join [file dirname [info script]] settings.tcl]
# each step's start time, to find where the stage spends its hours
proc step {name} { puts "[clock format [clock seconds] -format %H:%M:%S] step: $name" }
step load

# a placed database can be routed too, for the congestion map of a first placement
set start [setting ROUTE_FROM $build/4_2_cts_repair.odb]
if {$start eq "$build/4_2_cts_repair.odb"} {
  set ::clock_tree_built 1
}
load_design $start both
set block [ord::get_db_block]

source flow/top/notch.tcl
set buffered 0
foreach net [notch_crossings 0] {
  incr buffered [split_notch_net $net $buffered]
}
legalize
global_connect
puts "notch buffers: $buffered, nets still across: [llength [notch_crossings 0]] signal, [llength [notch_crossings 1]] clock"

# the global router closes the top routing layer over blocks that are obstructed just below it,
# so M8 is added under a die-wide obstruction to keep M7 open over the lanes
# a zero adjustment on M8 instead overflows the router's edge counters (GRT-0229)
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-$top_signal_layer $routing_adjustment
set die [$block getDieArea]
set closed [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# M7 closed over the lanes
# a top wire on M7 just inside a lane's west or east edge dropped V6 into the lane's M6 obstruction,
# onto the end of a lane supply strap (18 shorts in run j); with M7 kept 1 um off those edges, a wire
# that used M7 over a lane still needed a horizontal M6 jog over the lane's edge to reach it, which
# the router could only overflow (run r: 144 of 369 on M6 over the lanes); M7 over the lanes carried
# only 3 to 11 top wires a lane, so it is closed over each lane and those wires keep to the channels
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "csu_lane"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

file mkdir $build/reports
step "global route"
global_route -congestion_iterations [setting GRT_ITERATIONS 15] \
  -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose

# repair on the router's parasitics
# detours and the channel-foot buffers come after the repair that follows the tree, so setup
# and hold are repaired once more, with the scan controls free as in that repair
if {[setting TOP_GRT_REPAIR 1] && [info exists ::clock_tree_built]} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set_dont_touch [get_nets -regexp {core[0-7]_.*}]
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  step "repair design"
  repair_design
  global_route -start_incremental
  legalize
  # a long-wire buffer of the repair can start a new net across the notch (run h: a scan net from a
  # buffer at the east arm's north end to a register in the west arm, routed over the notch's top
  # through 182 grid cells without capacity), so crossings are split once more after each repair
  puts "notch buffers after repair_design: [split_notch_crossings design_]"
  legalize
  # with the routing reserve, the repairs' buffers left congestion that stopped the incremental route
  # (GRT-0232, run e); the overflow is judged below against the stage's limit instead
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt

  # clocks against the router's parasitics (flow/top/clock_balance.tcl), ahead of the repairs, which
  # then mend the paths whose clocks moved: lane clocks centred in their port windows (tried on run
  # j's stage after its repairs: one or two BUFx4 at the clock pins of lanes 0, 2, 3, 6 and 7, 9 in
  # all, took their port holds from as low as -13.9 ps to at least +6.8 ps, setup unchanged at
  # -2.97 ps), and port registers brought near the registers' mean
  source flow/top/clock_balance.tcl
  estimate_parasitics -global_routing
  if {[setting TOP_LANE_WINDOWS 1]} {
    step "lane windows"
    balance_lane_windows
  }
  # the port registers' balance is off by default: after it had moved 13 clock pins up the tree, the
  # setup repair stopped at once with EST-0104 (inconsistent parasitics state), also after a full global
  # route and a new estimate (run w), and its last round still left 369 port registers over 22 ps
  if {[setting TOP_PORT_CLOCKS 0]} {
    step "port register clocks"
    balance_port_registers 22.5
  }

  estimate_parasitics -global_routing
  step "setup repair"
  repair_timing -setup -repair_tns 100
  step "hold repair"
  source flow/top/hold.tcl
  repair_hold $hold_margin 20
  step "incremental route after the repairs"
  global_route -start_incremental
  legalize
  puts "notch buffers after repair_timing: [split_notch_crossings timing_]"
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt

  # setup read +0.14 ps after its repair in run h, but -123.6 ps once the hold buffers had been
  # legalized (cells moved up to 37 um) and routed again: a BUFx2 of the setup repair then drove
  # 34.7 fF at 169 ps and its load took 263 ps on the way to frame bank 1's address; so setup is
  # repaired once more by sizing and threshold swaps alone, which move no cell far, and routed again
  estimate_parasitics -global_routing
  puts "setup after the hold pass: [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  step "sizing pass"
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_sizing.rpt

  check_placement -verbose
}
odb::dbObstruction_destroy $closed
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# overflow from the router's own grid, and guides above the top signal layer
step "overflow count"
set grid [$block getGCellGrid]
set overflow 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
    for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} {
        set overflow [expr {$overflow + $excess}]
      }
    }
  }
}
set above 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
      incr above
    }
  }
}

estimate_parasitics -global_routing
set report $build/reports/route_global.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
set handle [open $report a]
puts $handle "overflow $overflow"
puts $handle "guides above $top_signal_layer: $above"
close $handle
puts "overflow $overflow, guides above $top_signal_layer: $above"

# a congested route is kept for its maps, and a detailed route starts from it only within the limit
set overflow_limit [setting GRT_OVERFLOW_LIMIT 0]
if {$overflow > $overflow_limit || $above > 0} {
  write_db $build/5_1_route_global_congested.odb
  error "global route left $overflow overflow and $above guides above $top_signal_layer"
}
step write
write_db $build/5_1_route_global.odb
