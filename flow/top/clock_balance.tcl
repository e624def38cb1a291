# clock arrival at a pin, in ps, midway between early and late
proc rise_arrival {pin_name {corner slow}} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {![dict exists $corners $corner]} {
      set corner [lindex [dict keys $corners] 0]
    }
    return [sta::time_sta_ui [dict get $corners $corner]]
  }
  return 0.0
}

# the lanes lead the registers' mean at both corners, since the driver's load makes them slower
# at the fast one; the registers' root gets delay buffers until they do
proc lane_margin {drivers corner} {
  set latest 0.0
  foreach inst $drivers {
    set lane [string range [$inst getName] 0 [expr {[string first _clock_driver [$inst getName]] - 1}]]
    set latest [expr {max($latest, [rise_arrival $lane/core_clk $corner])}]
  }
  return [expr {[mean_clock_arrival core_clk $corner] - $latest}]
}

proc balance_lanes {lead} {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match u_lane*_clock_driver* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  if {![llength $drivers]} {
    return
  }
  set root [$block findNet clknet_0_core_clk]
  lassign [[[$root getFirstOutput] getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + [ord::microns_to_dbu 2.0]}]]]
  for {set stage 0} {$stage < 8} {incr stage} {
    set slow_margin [lane_margin $drivers slow]
    set fast_margin [lane_margin $drivers fast]
    puts [format "lanes lead the registers' mean by %.1f ps (slow) and %.1f ps (fast)" $slow_margin $fast_margin]
    if {$slow_margin >= $lead && $fast_margin >= $lead} {
      break
    }
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$root getName] -load_pins [get_pins $loads] \
      -location $location -buffer_name clock_delay_$stage -net_name clock_delay_$stage
    detailed_placement
    estimate_parasitics -placement
  }
}
