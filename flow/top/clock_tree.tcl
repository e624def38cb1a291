source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl
source flow/top/clock_balance.tcl
source flow/top/notch.tcl

load_design $build/3_3_place_dp.odb both
set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# instance names can hold a slash (u_arm_west.u_stage2/place10657), so a pin name splits at its last
proc pin_parts {name} {
  set cut [string last / $name]
  return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

proc microns {dbu} {
  return [ord::dbu_to_microns [expr {round($dbu)}]]
}

proc pins {names} {
  set found {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock tree: no pin $name"
    }
    lappend found $pin
  }
  return $found
}

# insert_buffer adds a number to the names it is given, so the new buffer is found from its first load
proc clock_buffer {cell loads x y name {net ""}} {
  set net_option [expr {$net eq "" ? {} : [list -net [$net getName]]}]
  insert_buffer -buffer_cell $cell {*}$net_option -load_pins [pins $loads] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
  lassign [pin_parts [lindex $loads 0]] inst pin
  set net [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
  $net setSigType CLOCK
  return [[$net getFirstOutput] getInst]
}

# lane insertion
# the mean register arrival behind each lane's core_clk pin, measured on the routed lane
proc read_insertion {file} {
  if {![file exists $file]} {
    error "clock tree: no lane insertion file $file"
  }
  set handle [open $file]
  set insertion [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set insertion {*}$line
    }
  }
  close $handle
  foreach corner {SS TT FF} {
    if {![dict exists $insertion $corner] || ![string is double -strict [dict get $insertion $corner]]} {
      error "clock tree: $file gives no lane insertion at $corner"
    }
  }
  return $insertion
}
set insertion [read_insertion [setting LANE_CLOCK_INSERTION $build/lane_views/clock_insertion.txt]]
set corner_code {slow SS fast FF}

# memory and lane clock pins
# both come off core_clk before the tree builder runs: it clocks macros on a tree of their own,
# and the lanes get the trunk below
set memory_pins {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "csu_lane"} {
    lappend lanes $inst
    [$inst findITerm core_clk] disconnect
    continue
  }
  if {$master ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}
if {[llength $lanes] != 8} {
  error "clock tree: [llength $lanes] lanes found, 8 expected"
}

# top registers and clock gates
# with both corners loaded the tree builder finds no master for its dummy loads (CTS-0118)
# the tree builder spaces its buffers by the slew limits of the library, which on the fitted clock
# wire left 29 of its nets over 50 ps at the largest size, so buffers and wires are kept to the
# trunk's reach
set clock_reach [setting TOP_TRUNK_REACH 40.0]
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -distance_between_buffers $clock_reach -apply_ndr none -dont_use_dummy_load
repair_clock_nets -max_wire_length $clock_reach

# trunk root
# the port's weak driver sees only this buffer beside the pin
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set root_y [expr {max($port_y, [[$block getCoreArea] yMin]) + [ord::microns_to_dbu 2.0]}]
set port_net [$port getNet]
set loads [lmap iterm [$port_net getITerms] { pin_name $iterm }]
set root [clock_buffer BUFx16f_ASAP7_75t_L $loads $port_x $root_y core_clock_root $port_net]
set root_net [[$root findITerm Y] getNet]

# lane trunk
# an H from the middle of the lane pins: across to each arm's channel, along it to the middle of
# each mirrored pair, and out to one buffer beside each lane's pin, so that every lane has the same
# wire and the same cells and a detour of the router stays behind a buffer, away from the lane pin
foreach inst $lanes {
  [$inst findITerm core_clk] connect $root_net
}
set west {}
set east {}
foreach inst $lanes {
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  set side [expr {[[$inst getBBox] xMin] < ([[$block getDieArea] xMax] / 2) ? "west" : "east"}]
  lappend $side [list [$inst getName]/core_clk $x $y]
}
set west [lsort -real -index 2 $west]
set east [lsort -real -index 2 $east]
if {[llength $west] != 4 || [llength $east] != 4} {
  error "clock tree: lanes split [llength $west] west and [llength $east] east"
}

# the channels' buffers stand off the lane edges, towards the middle column
# 3 um off, beside the lanes' pin access, the branch to lanes 6 and 7 took a 342 um detour at global
# route (193 ps, run r with M7 closed over the lanes); 7 um off, the lane pins arrived within 27 ps
set standoff [ord::microns_to_dbu [setting TOP_TRUNK_STANDOFF 7.0]]
set west_x [expr {[tcl::mathfunc::max {*}[lmap pin $west { lindex $pin 1 }]] + $standoff}]
set east_x [expr {[tcl::mathfunc::min {*}[lmap pin $east { lindex $pin 1 }]] - $standoff}]
set center_x [expr {($west_x + $east_x) / 2.0}]
set center_y [mean [lmap pin [concat $west $east] { lindex $pin 2 }]]
set lower_y [mean [lmap pin [concat [lrange $west 0 1] [lrange $east 0 1]] { lindex $pin 2 }]]
set upper_y [mean [lmap pin [concat [lrange $west 2 3] [lrange $east 2 3]] { lindex $pin 2 }]]

# the east lanes are mirrored, so their pin buffers are mirrored about the pins as well
set trunk_cell BUFx16f_ASAP7_75t_L
set pin_cell BUFx12_ASAP7_75t_L
set pin_gap [ord::microns_to_dbu 0.5]
set pin_cell_width [[[ord::get_db] findMaster $pin_cell] getWidth]
set lane_pins [lmap pin [concat $west $east] { lindex $pin 0 }]
set center [clock_buffer $trunk_cell $lane_pins $center_x $center_y lane_clock_center $root_net]
set branches [list $root $center]
foreach side {west east} x [list $west_x $east_x] {
  set side_pins [lmap pin [set $side] { lindex $pin 0 }]
  set cross [clock_buffer $trunk_cell $side_pins $x $center_y lane_clock_$side [[$center findITerm Y] getNet]]
  lappend branches $center $cross
  foreach half {lower upper} y [list $lower_y $upper_y] range {{0 1} {2 3}} {
    set run [clock_buffer $trunk_cell [lrange $side_pins {*}$range] $x $y lane_clock_${side}_$half [[$cross findITerm Y] getNet]]
    lappend branches $cross $run
    foreach pin [lrange [set $side] {*}$range] {
      lassign $pin name pin_x pin_y
      set buffer_x [expr {$side eq "west" ? $pin_x + $pin_gap : $pin_x - $pin_gap - $pin_cell_width}]
      set lane [lindex [split $name /] 0]
      set pin_buffer [clock_buffer $pin_cell [list $name] $buffer_x $pin_y lane_clock_$lane [[$run findITerm Y] getNet]]
      lappend branches $run $pin_buffer
    }
  }
}

# repeaters
# a segment longer than the reach of one trunk buffer gets evenly spaced repeaters, the same number
# on every branch of one level; on the fitted clock wire, 2.3 times as resistive as the kit's M5,
# a 40 um segment after a BUFx16f takes about 9 ps and leaves a 32 ps edge at the slow corner
# the lane trunk's repeaters stand 20 um apart: with the M5 straps at 5.4 um, the global router sent
# the 30 um segments down the east arm's strip beside the frame banks round detours of up to 260 um
# (runs t and e1: lane 6's clock 117 ps late at global route, which the window step cannot take
# back), since the strip's vertical layers run near their capacity; with 20 um segments the longest
# detour was 25 um and the lanes' windows wanted shifts of +12.9 to +17.4 ps (run v), at the price
# of about 120 ps more insertion delay at the lanes and the registers' mean
set trunk_reach [ord::microns_to_dbu [setting TOP_LANE_TRUNK_REACH 20.0]]
foreach {driver load} $branches {
  lassign [$driver getLocation] x0 y0
  lassign [$load getLocation] x1 y1
  set stages [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_reach)) - 1}]
  set next $load
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages + 1)}]
    set next [clock_buffer $trunk_cell [list [$next getName]/A] $x $y [$load getName]_repeater]
  }
}
legalize
global_connect

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock edges
# sign-off allows 60 ps at TT; a buffer whose loads see more than the target at SS on placement
# parasitics takes the next size up; with a 50 ps target, edges reached 96 ps at SS and 88 ps at TT
# after a global route, so the target is 40 ps
# the sizes are set before the balance, which they would otherwise undo
set clock_slew_target [setting TOP_CLOCK_SLEW_TARGET 40.0]
set clock_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc pin_slew {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set scene [sta::find_scene $corner]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set worst [expr {max($worst, [pin_slew [pin_name $iterm] slow])}]
    }
  }
  return $worst
}
proc size_clock_buffers {} {
  set block [ord::get_db_block]
  set sizes $::clock_sizes
  set resized 0
  set left {}
  foreach round $sizes {
    set changed 0
    set left {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0} {
        continue
      }
      set slew [load_slew $net]
      if {$slew <= $::clock_slew_target} {
        continue
      }
      if {$index == [llength $sizes] - 1} {
        lappend left [format "%s %.1f ps" [$inst getName] $slew]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr changed
    }
    if {!$changed} {
      break
    }
    incr resized $changed
    legalize
    global_connect
    estimate_parasitics -placement
  }
  puts "clock buffers sized up: $resized; still over [format %.0f $::clock_slew_target] ps at the largest size: [llength $left] $left"
}
size_clock_buffers

# a buffer still over the target at the largest size drives a long wire, so the loads that see the
# slow edge get a buffer of their own at their centre, split in two along the longer side of their
# box when it is over 20 um
proc load_groups {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 4 || max($width, $height) <= [ord::microns_to_dbu 20.0]} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc split_slow_loads {round} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $::clock_sizes end]} {
      continue
    }
    # the trunk keeps its shape: its root and the lanes' branches are never split
    if {[string match lane_clock_* [[$driver getInst] getName]] || [$driver getInst] eq $::root} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [pin_slew [pin_name $iterm] slow] > $::clock_slew_target} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [pin_name $iterm] $x $y]
      }
    }
    if {![llength $loads]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach group [load_groups $loads] {
      set x [mean [lmap load $group { lindex $load 1 }]]
      set y [mean [lmap load $group { lindex $load 2 }]]
      if {[llength $group] == 1} {
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
      }
      clock_buffer BUFx12_ASAP7_75t_L [lmap load $group { lindex $load 0 }] $x $y clock_split_${round}_$split $net
      incr split
    }
  }
  if {$split} {
    legalize
    global_connect
    estimate_parasitics -placement
  }
  puts "clock nets split, round $round: $split"
  return $split
}
foreach round {1 2} {
  if {![split_slow_loads $round]} {
    break
  }
  size_clock_buffers
}

# clock pins to balance
# a unit is a clock pin that moves a group of registers: a clock gate's CLK, or the input of a
# leaf buffer for registers without a gate
proc registers_behind {net through_gates} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {$through_gates} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$iterm isClocked]} {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return $sinks
}

proc register_arrivals {corner} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [pin_name [sta::sta_to_db_pin $pin]] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $arrivals
}

proc balance_units {arrivals} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach pin [dict keys $arrivals] {
    set inst [$block findInst [lindex [pin_parts $pin] 0]]
    set gate [gate_of $inst]
    if {$gate ne ""} {
      dict set units [$gate getName]/CLK 1
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set units [[$driver getInst] getName]/A 1
    } else {
      dict set units [$inst getName]/CLK 1
    }
  }
  set found {}
  foreach unit [dict keys $units] {
    lassign [pin_parts $unit] inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    if {$pin eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set sinks [registers_behind [[[$iterm getInst] findITerm GCLK] getNet] 1]
    } elseif {$pin eq "A"} {
      # registers behind a gate on the same leaf follow their gate's unit
      set sinks [registers_behind [[[$iterm getInst] findITerm Y] getNet] 0]
    } else {
      set sinks [list $unit]
    }
    set timed {}
    foreach sink $sinks {
      if {[dict exists $arrivals $sink]} {
        lappend timed $sink
      }
    }
    if {[llength $timed]} {
      lappend found [list $unit $timed]
    }
  }
  return $found
}

# each unit's mean arrival at the slow corner, its registers, whether sign-off counts one of them
# as a port register, and the mean of all registers, which sign-off takes
proc unit_arrivals {} {
  set arrivals [register_arrivals slow]
  set times [dict create]
  foreach entry [balance_units $arrivals] {
    lassign $entry unit sinks
    set port 0
    foreach sink $sinks {
      if {[dict exists $::port_pins $sink]} {
        set port 1
        break
      }
    }
    dict set times $unit [list [mean [lmap sink $sinks { dict get $arrivals $sink }]] [llength $sinks] $port]
  }
  return [list [mean [dict values $arrivals]] $times [dict size $arrivals]]
}

# balance rounds
# an early unit gets delay stages at its pin, a late one moves up past the buffer ahead of it; the
# target is the mean of all registers at the slow corner, taken again each round
# a move up hangs the pin on a longer wire, and on the old floorplan clkbuf_leaf_61_core_clk_regs
# came later with each move, so each move is measured with its wire and taken back unless its
# registers came earlier and nearer the target without a slower edge than the sizes allow; a unit
# moves up twice at most
# units with port registers are held within half a delay stage, since a tighter tolerance has
# units swing across the target; the others only within the spread, since every stage adds to the
# mean that the port registers follow
set balance_step [setting TOP_BALANCE_STEP 23.0]
set balance_tolerance [setting TOP_BALANCE_TOLERANCE 12.0]
set balance_spread [setting TOP_BALANCE_SPREAD 25.0]
set port_pins [dict create]
foreach inst [port_registers] {
  dict set port_pins $inst/CLK 1
}
proc unit_tolerance {entry} {
  return [expr {[lindex $entry 2] ? $::balance_tolerance : $::balance_spread}]
}
set delay_cell BUFx4_ASAP7_75t_L
set balance_moves [dict create]
set balance_added 0
proc plan_delays {units target} {
  set delays {}
  dict for {unit entry} $units {
    set offset [expr {[lindex $entry 0] - $target}]
    if {$offset < -[unit_tolerance $entry]} {
      lappend delays [list $unit [expr {max(1, int(round(-$offset / $::balance_step)))}]]
    }
  }
  return $delays
}

proc balance_registers {round} {
  set block [ord::get_db_block]
  lassign [unit_arrivals] mean before registers

  # the delays raise the mean they are aimed at, so the target is the mean that they would leave
  set target $mean
  for {set pass 0} {$pass < 8} {incr pass} {
    set added 0.0
    foreach item [plan_delays $before $target] {
      lassign $item unit stages
      set added [expr {$added + [lindex [dict get $before $unit] 1] * $stages * $::balance_step}]
    }
    set target [expr {$mean + $added / max(1, $registers)}]
  }
  set delays [plan_delays $before $target]

  set raises {}
  set worst 0.0
  set worst_unit ""
  dict for {unit entry} $before {
    lassign $entry arrival count port
    set offset [expr {$arrival - $target}]
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_unit [format "%s %+.1f ps, %d registers%s" $unit $offset $count [expr {$port ? " with port registers" : ""}]]
    }
    if {$offset <= [unit_tolerance $entry]} {
      continue
    }
    if {[dict exists $::balance_moves $unit] && [dict get $::balance_moves $unit] >= 2} {
      continue
    }
    lappend raises $unit
  }
  puts [format "balance round %d: mean %.1f ps, target %.1f ps, %d units, worst %s, %d to delay, %d to move up" \
    $round $mean $target [dict size $before] $worst_unit [llength $delays] [llength $raises]]
  if {![llength $delays] && ![llength $raises]} {
    return 0
  }

  foreach item $delays {
    lassign $item unit stages
    lassign [pin_parts $unit] inst pin
    lassign [[[$block findInst $inst] findITerm $pin] getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      clock_buffer $::delay_cell [list $unit] $x $y clock_balance_${round}_$::balance_added
      incr ::balance_added
    }
  }
  set raised {}
  foreach unit $raises {
    lassign [pin_parts $unit] inst pin
    set buffer [raise_clock_pin $inst $pin]
    if {$buffer ne ""} {
      lappend raised $unit $buffer
    } else {
      dict set ::balance_moves $unit 2
    }
  }
  legalize
  global_connect
  estimate_parasitics -placement

  lassign [unit_arrivals] after_mean after
  set undone 0
  foreach {unit buffer} $raised {
    if {![dict exists $after $unit]} {
      continue
    }
    set old [lindex [dict get $before $unit] 0]
    set new [lindex [dict get $after $unit] 0]
    if {$new < $old - 1.0 && abs($new - $after_mean) < abs($old - $mean) && [pin_slew $unit slow] <= $::clock_slew_target} {
      dict incr ::balance_moves $unit
      continue
    }
    lassign [pin_parts $unit] inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect [[[$block findInst $buffer] findITerm Y] getNet]
    dict set ::balance_moves $unit 2
    incr undone
  }
  set delay_changes {}
  foreach item $delays {
    lassign $item unit stages
    if {![dict exists $after $unit]} {
      continue
    }
    lappend delay_changes [expr {([lindex [dict get $after $unit] 0] - [lindex [dict get $before $unit] 0]) / $stages}]
  }
  if {[llength $delay_changes]} {
    set ::balance_step [expr {min(30.0, max(8.0, [mean $delay_changes]))}]
  }
  puts [format "balance round %d: %d delay stages, %d pins moved up, %d of them taken back, %.1f ps a delay stage" \
    $round [tcl::mathop::+ 0 {*}[lmap item $delays { lindex $item 1 }]] [expr {[llength $raised] / 2}] $undone $::balance_step]
  if {$undone} {
    estimate_parasitics -placement
  }
  return [expr {[llength $delays] + [llength $raised] / 2 - $undone}]
}
foreach round {1 2 3 4 5 6} {
  if {![balance_registers $round]} {
    break
  }
}

# memory clocks
# each memory gets a buffer beside its clock pins, on the tree net nearest in arrival to the
# registers' mean less the memory lead: 80 ps at SS is about 50 ps at FF, which covers the memories'
# 50 ps hold from registers near the mean and costs the write paths 80 ps of the period
set memory_lead [setting TOP_MEMORY_LEAD 80.0]
set memory_reach [ord::microns_to_dbu 100.0]
set tree_net_pins 24
# an unbuffered clock wire to one memory buffer gives about 0.45 ps per um at SS
set wire_delay 0.45
proc net_clock {net} {
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]] || [string match lane_clock_* [$source getName]]} {
      continue
    }
    if {[net_clock $net] ne "core_clk" || [llength [$net getITerms]] > $::tree_net_pins} {
      continue
    }
    lassign [$source getLocation] x y
    lappend nets [list $net $x $y [rise_arrival [$source getName]/Y slow]]
  }
  return $nets
}
proc nearest_net {nets x y wanted} {
  set best ""
  set best_error 1e9
  foreach entry $nets {
    lassign $entry net net_x net_y arrival
    set length [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$length > $::memory_reach} {
      continue
    }
    set error [expr {abs($arrival + $::wire_delay * [ord::dbu_to_microns $length] - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}
set memory_groups [dict create]
foreach iterm $memory_pins {
  dict lappend memory_groups [[$iterm getInst] getName] $iterm
}
set target [mean_clock_arrival core_clk slow]
set nets [tree_nets]
set memory_buffers {}
# a first guess at a memory buffer's own delay and its pins' wire at SS; the second pass measures it
set memory_buffer_delay 25.0
dict for {name pins} $memory_groups {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set feed [nearest_net $nets $x $y [expr {$target - $memory_lead - $memory_buffer_delay}]]
  if {$feed eq ""} {
    error "clock tree: no tree net within reach of $name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${name}_clock_buffer]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend memory_buffers $buffer
}
legalize
global_connect
estimate_parasitics -placement

# the second pass takes each buffer's measured offset in place of the estimate
set nets [tree_nets]
foreach buffer $memory_buffers {
  set input [$buffer findITerm A]
  set driver [[[$input getNet] getFirstOutput] getInst]
  set pin [pin_name [lindex [dict get $memory_groups [string map {_clock_buffer ""} [$buffer getName]]] 0]]
  set offset [expr {[rise_arrival $pin slow] - [rise_arrival [$driver getName]/Y slow]}]
  lassign [$buffer getLocation] x y
  set feed [nearest_net $nets $x $y [expr {$target - $memory_lead - $offset + $wire_delay * [ord::dbu_to_microns [expr {abs([lindex [$driver getLocation] 0] - $x) + abs([lindex [$driver getLocation] 1] - $y)}]]}]]
  if {$feed ne "" && $feed ne [$input getNet]} {
    $input disconnect
    $input connect $feed
  }
}
estimate_parasitics -placement

# clock nets across the notch
# a net whose sinks lie at the north ends of both arms gets a buffer of its own at the foot of
# the far side's channel, since the router overflows the notch rather than go round
set split 0
foreach net [notch_crossings 1] {
  set driver [$net getFirstOutput]
  if {[string match lane_clock_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks [dict create west {} east {}]
  foreach iterm [$net getITerms] {
    set side [iterm_side $iterm]
    if {$iterm ne $driver && $side ne ""} {
      dict lappend sinks $side [pin_name $iterm]
    }
  }
  set near [iterm_side $driver]
  set far [expr {$near eq "west" ? "east" : ($near eq "east" ? "west" :
    ([llength [dict get $sinks west]] < [llength [dict get $sinks east]] ? "west" : "east"))}]
  set x [expr {$far eq "west" ? [[notch_box] xMin] - 3000 : [[notch_box] xMax] + 3000}]
  set y [expr {[[notch_box] yMin] - 3000}]
  clock_buffer BUFx12_ASAP7_75t_L [dict get $sinks $far] $x $y notch_clock_$split $net
  incr split
}
legalize
global_connect
estimate_parasitics -placement
puts "clock branches split at the notch: $split, clock nets still across: [llength [notch_crossings 1]]"

source flow/top/stitch.tcl
estimate_parasitics -placement

# clock edges again, after the memories' buffers and the notch
# a memory's buffer hangs up to 100 um of wire on a tree net: hung after the last balance in one
# trial, they left 214 port registers more than 22.5 ps late, so the sizes and the balance run
# once more after them
size_clock_buffers
if {[split_slow_loads 3]} {
  size_clock_buffers
}
foreach round {7 8 9} {
  if {![balance_registers $round]} {
    break
  }
}

# late gated groups
# the balance moves a late unit up past one buffer at most twice, and never past its own delay
# stages, which leaves a gate with a deep branch late: the receive port's 256 flit registers behind
# u_rx_port.u_port_gate came 27 to 46 ps after the mean in run r, and 77 to 86 ps after it at global
# route; such a gate gets a buffer of its own, fed from the tree net whose arrival brings its
# registers to the mean, since the wire alone left an 85 ps edge at the gate; the move is taken back
# unless they come nearer the mean; the frame store's upper read register (128 registers) stayed 93 ps
# late as well; the gates go in order of their registers' lateness times their number, with the
# arrivals read again for each, since in run s the receive port's gate, taken last, reached only
# +32.1 ps once eleven others had moved the mean and the tree's arrivals
set gate_buffer_delay 25.0
proc rehook_late_gates {} {
  set block [ord::get_db_block]
  lassign [unit_arrivals] mean units
  set order {}
  dict for {unit entry} $units {
    lassign [pin_parts $unit] inst pin
    set gate [$block findInst $inst]
    if {$pin ne "CLK" || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    if {[lindex $entry 0] - $mean > [unit_tolerance $entry]} {
      lappend order [list $unit [expr {([lindex $entry 0] - $mean) * [lindex $entry 1]}]]
    }
  }
  set moved 0
  foreach item [lsort -real -decreasing -index 1 $order] {
    set unit [lindex $item 0]
    lassign [unit_arrivals] mean units
    set entry [dict get $units $unit]
    set arrival [lindex $entry 0]
    if {$arrival - $mean <= [unit_tolerance $entry]} {
      continue
    }
    lassign [pin_parts $unit] inst pin
    set iterm [[$block findInst $inst] findITerm CLK]
    set old [$iterm getNet]
    set internal [expr {$arrival - [rise_arrival $unit slow]}]
    lassign [$iterm getAvgXY] found x y
    set feed [nearest_net [tree_nets] $x $y [expr {$mean - $internal - $::gate_buffer_delay}]]
    if {$feed eq "" || $feed eq $old} {
      continue
    }
    set buffer [clock_buffer BUFx8_ASAP7_75t_L [list $unit] $x $y late_gate_$moved]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed
    legalize
    estimate_parasitics -placement
    lassign [unit_arrivals] new_mean new_units
    set new [lindex [dict get $new_units $unit] 0]
    puts [format "late gate %s: %+.1f ps to %+.1f ps of the mean, on %s, edge %.1f ps" $inst \
      [expr {$arrival - $mean}] [expr {$new - $new_mean}] [$feed getName] [pin_slew $unit slow]]
    if {abs($new - $new_mean) < abs($arrival - $mean) && [pin_slew $unit slow] <= $::clock_slew_target} {
      incr moved
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $old
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
  return $moved
}
if {[rehook_late_gates]} {
  balance_registers 10
}

# lanes against the registers
# the lanes' registers come out at the lane pin plus the lane's insertion; delay stages go on the
# trunk ahead of the centre when the lanes lead, or ahead of the registers' tree when they lag,
# until the middle of the two corners' errors is within half a stage: the lanes' own tree scales
# with the corner more than the top's wires do, so the two corners differ by about 20 ps
# this comes last, after the sizes and the balance that move the registers' mean
proc lane_error {corner} {
  set arrivals [lmap pin $::lane_pins { rise_arrival $pin $corner }]
  set lanes [expr {[mean $arrivals] + [dict get $::insertion [dict get $::corner_code $corner]]}]
  return [expr {$lanes - [mean_clock_arrival core_clk $corner]}]
}
proc first_trunk_pin {} {
  set block [ord::get_db_block]
  foreach iterm [[[$::root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match lane_clock_* [$inst getName]]} {
      return [pin_name $iterm]
    }
  }
  error "clock tree: the lane trunk has no first buffer on the root net"
}
proc register_root_pins {} {
  set found {}
  foreach iterm [[[$::root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && ![string match lane_clock_* [$inst getName]]} {
      lappend found [pin_name $iterm]
    }
  }
  if {![llength $found]} {
    error "clock tree: the registers' tree has no root on the root net"
  }
  return $found
}
lassign [$root getLocation] delay_x delay_y
set delay_y [expr {$delay_y + [ord::microns_to_dbu 2.0]}]
set slow_error [lane_error slow]
set fast_error [lane_error fast]
set error [expr {($slow_error + $fast_error) / 2.0}]
set side [expr {$error < 0 ? "lane" : "register"}]
set step $balance_step
for {set stage 0} {$stage < 12} {incr stage} {
  puts [format "lanes against the registers' mean: %+.1f ps (slow), %+.1f ps (fast)" $slow_error $fast_error]
  if {abs($error) <= $step / 2 || ($side eq "lane") != ($error < 0)} {
    break
  }
  set loads [expr {$side eq "lane" ? [list [first_trunk_pin]] : [register_root_pins]}]
  clock_buffer $trunk_cell $loads $delay_x $delay_y ${side}_clock_delay_$stage
  legalize
  estimate_parasitics -placement
  set before $error
  set slow_error [lane_error slow]
  set fast_error [lane_error fast]
  set error [expr {($slow_error + $fast_error) / 2.0}]
  set step [expr {max(1.0, abs($error - $before))}]
}

check_placement -verbose

# report
proc clock_sink_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ([$iterm isClocked] || [$master isBlock])} {
        lappend pins [pin_name $iterm]
      }
    }
  }
  return $pins
}
proc report_clock_tree {file corners} {
  set handle [open $file w]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set ports [port_registers]
  set sinks [clock_sink_pins]
  foreach corner $corners {
    set code [dict get $::corner_code $corner]
    set times [dict create]
    dict for {pin values} $latencies {
      dict set times [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $values $corner]]
    }
    set mean [mean [dict values $times]]
    puts $handle [format "%s registers: mean %.1f ps over %d, from %+.1f to %+.1f ps of it" $code $mean [dict size $times] \
      [expr {[tcl::mathfunc::min {*}[dict values $times]] - $mean}] [expr {[tcl::mathfunc::max {*}[dict values $times]] - $mean}]]
    set arrivals {}
    foreach pin $::lane_pins {
      set arrival [rise_arrival $pin $corner]
      lappend arrivals $arrival
      set registers [expr {$arrival + [dict get $::insertion $code]}]
      puts $handle [format "%s lane %s: pin %.1f ps, slew %.1f ps, registers %.1f ps, %+.1f ps from the mean" $code \
        [lindex [split $pin /] 0] $arrival [pin_slew $pin $corner] $registers [expr {$registers - $mean}]]
    }
    puts $handle [format "%s lane pins: spread %.1f ps" $code [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    set offsets {}
    foreach inst $ports {
      if {[dict exists $times $inst]} {
        lappend offsets [expr {[dict get $times $inst] - $mean}]
      }
    }
    set target [setting TOP_PORT_CLOCK_TARGET 22.5]
    set over [llength [lsearch -all [lmap offset $offsets { expr {abs($offset) > $target} }] 1]]
    puts $handle [format "%s port registers: %d, from %+.1f to %+.1f ps of the mean, %d over %.1f ps" $code \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over $target]
    foreach buffer $::memory_buffers {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
          set pin [pin_name $iterm]
          puts $handle [format "%s memory %s: %+.1f ps from the mean" $code $pin [expr {[rise_arrival $pin $corner] - $mean}]]
        }
      }
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $sinks {
      set slew [pin_slew $pin $corner]
      if {$slew > 60.0} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    puts $handle [format "%s clock pins: worst slew %.1f ps at %s, %d over 60 ps" $code $worst $worst_pin $over]
  }
  close $handle
}

# the port budgets were read before the tree, without the reference register that they take once
# it is built, which left this session's slacks 570 ps (setup) and 620 ps (hold) below a reload
# of its own result; so the constraints are read again for the report
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build/reports
report_clock_tree $build/reports/clock_tree.rpt {slow fast}
report_worst_slack -max >> $build/reports/clock_tree.rpt
report_worst_slack -min >> $build/reports/clock_tree.rpt

write_db $build/4_1_cts.odb
