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
    delay_lanes $lead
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
    detailed_placement -max_displacement $::legal_reach
    estimate_parasitics -placement
  }
}

# a routed lane's view gives its tree's insertion delay, which the tree builder balances against the
# lane pin alone, so the lanes' registers come out well ahead of the top's
proc lane_insertion {lib} {
  set input [open $lib]
  set text [read $input]
  close $input
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "$lib has no clock tree path"
  }
  return $value
}

proc delay_lanes {lead} {
  set block [ord::get_db_block]
  set insertion(slow) [lane_insertion $::lane_lib]
  set insertion(fast) [lane_insertion $::lane_fast_lib]
  for {set stage 0} {$stage < 8} {incr stage} {
    set mean(slow) [mean_clock_arrival core_clk slow]
    set mean(fast) [mean_clock_arrival core_clk fast]
    set delayed 0
    set least 1e9
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "csu_lane"} {
        continue
      }
      set lane [$inst getName]
      set margin 1e9
      foreach corner {slow fast} {
        set arrival [expr {[rise_arrival $lane/core_clk $corner] + $insertion($corner)}]
        set margin [expr {min($margin, $mean($corner) - $arrival)}]
      }
      puts [format "%s leads the registers' mean by %.1f ps" $lane $margin]
      set least [expr {min($least, $margin)}]
      if {$margin < $lead + 25.0} {
        continue
      }
      lassign [[$inst findITerm core_clk] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $lane/core_clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${lane}_clock_delay_$stage -net_name ${lane}_clock_delay_$stage
      incr delayed
    }
    # a lane that leads too little moves the whole register tree later, since its core ports
    # connect by bare stubs that hold buffers can't reach
    if {$least < $lead} {
      set root [$block findInst clkbuf_regs_0_core_clk]
      lassign [$root getLocation] x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins clkbuf_regs_0_core_clk/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + [ord::microns_to_dbu 2.0]}]]] \
        -buffer_name register_delay_$stage -net_name register_delay_$stage
      incr delayed
    }
    if {!$delayed} {
      break
    }
    detailed_placement -max_displacement $::legal_reach
    estimate_parasitics -placement
  }
}

# lane clocks against the lanes' port windows, on the router's parasitics
# a lane's core ports join its pins by bare stubs, so its hold at its ports in and out is set by its
# clock's arrival alone; in run j each lane had 28 to 36 ps between the two at FF, centred near the
# same arrival for every lane, while the arrivals spread by 48 ps at global route (57 ps routed):
# lanes 0, 2, 3, 6 and 7 came early (port outputs missed hold) and lane 4 late (port inputs missed),
# through the tree stage's load splitting and its way round the notch, which the placement parasitics
# of the tree repair's balance don't see
proc worst_hold {args} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
# how much later (ps) a lane's clock should come to centre its window; negative: earlier
proc lane_window_shift {lane} {
  set n [string range $lane 6 end]
  set inputs [get_ports -quiet "core${n}_*" -filter "direction == input"]
  set outputs [get_ports -quiet "core${n}_*" -filter "direction == output"]
  set port_in [worst_hold -from $inputs -to [get_pins $lane/*]]
  set port_out [worst_hold -from [get_cells $lane] -to $outputs]
  return [list [expr {($port_in - $port_out) / 2.0}] $port_in $port_out]
}
# lanes that should come later get delay buffers at their clock pins, as many at once as the shift
# asks for; one BUFx4 there moved lane 0's port-in hold by -14.5 ps and its port-out hold by +27.9 ps
# at FF (the lane's own tree sees the weaker edge), about 21 ps of shift a stage; each round is
# routed incrementally and measured again
# a lane that should come earlier is left: moving the registers' root later instead (a BUFx12 above
# clkbuf_regs_0_core_clk, about 13 ps a stage) took frame bank 0's address setup from -3 to -74 ps
# on run j's global route stage (read as the memories' clocks not coming through that root), and a
# tolerance below half a step made lane 4 swing between the two (probe on run j, 25 buffers)
proc balance_lane_windows {{step 21.0} {rounds 3}} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csu_lane"} { lappend lanes [$inst getName] }
  }
  set lanes [lsort $lanes]
  set added 0
  # insert_buffer places a new cell through the legalizer while an incremental route is open, and
  # crashed there (Opendp::pointOffMacro) with the legalizer not yet set up in the session
  legalize
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    global_route -start_incremental
    foreach lane $lanes {
      lassign [lane_window_shift $lane] shift port_in port_out
      set stages [expr {int(round($shift / $step))}]
      puts [format "lane window, round %d: %s port in %.1f ps, port out %.1f ps, shift %+.1f ps, %d stages" \
        $round $lane $port_in $port_out $shift [expr {max($stages, 0)}]]
      lassign [[[$block findInst $lane] findITerm core_clk] getAvgXY] found x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $lane/core_clk] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name ${lane}_window_delay_${round}_$stage -net_name ${lane}_window_delay_${round}_$stage
        incr inserted
      }
    }
    legalize
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    incr added $inserted
    if {!$inserted} { break }
  }
  puts "lane window buffers: $added"
  return $added
}
