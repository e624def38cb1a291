# usage: sta -threads 2 -exit scripts/flat_timing.tcl, with the files named in the environment
source flow/common/platform.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set file [setting $name]
  if {![file readable $file]} {
    error "flat timing: $name $file is missing"
  }
  return $file
}

set level [setting LEVEL]
set corner [setting CORNER]
set mode [setting MODE]
set clocks [setting CLOCKS]
set report [setting REPORT]
# a level timed alone for comparison reports its slack and fails only when it cannot run
set judge [expr {[info exists ::env(JUDGE)] ? $::env(JUDGE) : 1}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# the kit lists timing groups on some outputs
suppress_msg 1212

# libraries and netlists
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
if {$level ne "lane"} {
  foreach lib [macro_libs] {
    read_liberty $lib
  }
}
if {$level eq "top"} {
  read_liberty [input_file LANE_LIB]
}
if {$level ne "top"} {
  read_verilog [input_file LANE_NETLIST]
}
if {$level ne "lane"} {
  read_verilog [input_file TOP_NETLIST]
}

# ports that differ between the levels' netlists leave pins unconnected, so any link warning stops the run
sta::redirect_string_begin
link_design [expr {$level eq "lane" ? "csu_lane" : "csu_top"}]
set messages [sta::redirect_string_end]
# fillers and taps of the routed netlists have no timing view and stay black boxes
set messages [regsub -all -line {^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found\. Creating black box for \S+\.$} $messages ""]
if {[regexp -line {^Warning.*$} $messages warning]} {
  error "flat timing: $warning"
}

# parasitics, each lane copy under its own instance
# sta keeps one network for a net that crosses a lane edge, the last one read, so the top's nets are first extended
# with the lanes' port wiring, else a lane output sees no top wire and a lane input no lane wire
set top_spef [expr {$level ne "lane" ? [input_file TOP_SPEF] : ""}]
set lane_spef [expr {$level ne "top" ? [input_file LANE_SPEF] : ""}]
sta::redirect_string_begin
if {$level eq "flat"} {
  set stitched [file rootname $report]_stitched.spef
  exec python3 scripts/stitch_spef.py $top_spef $lane_spef $stitched
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  read_spef $stitched
} elseif {$level eq "lane"} {
  read_spef $lane_spef
} else {
  read_spef $top_spef
}
set messages [sta::redirect_string_end]
# fillers and taps of the routed netlists have no timing view and stay black boxes
set messages [regsub -all -line {^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found\. Creating black box for \S+\.$} $messages ""]
if {[regexp -line {^Warning.*$} $messages warning]} {
  error "flat timing: $warning"
}

# constraints of the mode, unless files are named
set sdc_dir [expr {$level eq "lane" ? "constraints/csu_lane" : "constraints/csu_top"}]
set sdc_files [list $sdc_dir/$mode.sdc $sdc_dir/drive.sdc $sdc_dir/ports.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_files $::env(SDC)
}
# port budgets follow the built tree, as in the flow and in sign-off
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
foreach file $sdc_files {
  if {![file readable $file]} {
    error "flat timing: no constraints $file"
  }
  read_sdc $file
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
  error "flat timing: CLOCKS must be propagated or ideal"
}

# worst path to each endpoint, sorted by where it starts and ends
proc region {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane[0-7])/} $name -> lane]} {
    return $lane
  }
  return top
}

# a path from or to a port of the level; the design has no "/" in a port name
proc is_port {pin} {
  return [expr {[string first "/" [get_full_name $pin]] < 0}]
}

proc path_class {start end} {
  if {$start eq "port" || $end eq "port"} {
    return ports
  }
  if {$start eq "top" && $end eq "top"} {
    return top
  }
  if {$start eq $end} {
    return lane
  }
  if {$start eq "top"} {
    return into_lane
  }
  if {$end eq "top"} {
    return out_of_lane
  }
  return lane_to_lane
}

set classes {top lane into_lane out_of_lane lane_to_lane ports}
# port budgets are set against the register nearest the clock's mean arrival, taken over every
# register that the netlist holds; flat, the lanes' registers count too, so the reference differs
# from the one that each level is timed against, and port paths are reported but judged only there
set judged_classes [expr {$level eq "flat" ? {top lane into_lane out_of_lane lane_to_lane} : $classes}]
set figures {}
foreach side {max min} {
  foreach class $classes {
    dict set figures $side $class {worst {} tns 0.0 endpoints 0 failing 0}
  }
  # a larger count crashes the path search, and the design has about 100,000 endpoints
  set ends [find_timing_paths -path_delay $side -group_path_count 400000 -endpoint_path_count 1]
  if {[llength $ends] >= 400000} {
    error "flat timing: more endpoints than the path search returns"
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set class [path_class [expr {[is_port $start] ? "port" : [region $start]}] \
      [expr {[is_port $stop] ? "port" : [region $stop]}]]
    set entry [dict get $figures $side $class]
    dict incr entry endpoints
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
      dict set entry worst $slack
    }
    if {$slack < 0} {
      dict incr entry failing
      dict set entry tns [expr {[dict get $entry tns] + $slack}]
    }
    dict set figures $side $class $entry
  }
}

# figures, then the worst paths across a lane edge
set handle [open $report w]
puts $handle "level $level, corner $corner, mode $mode, $clocks clocks"
puts $handle [format "%-6s %-13s %10s %12s %9s %9s" check class worst_ps tns_ps failing endpoints]
foreach side {max min} {
  foreach class $classes {
    set entry [dict get $figures $side $class]
    if {[dict get $entry endpoints] == 0} {
      continue
    }
    puts $handle [format "%-6s %-13s %10.1f %12.1f %9d %9d" [expr {$side eq "max" ? "setup" : "hold"}] $class \
      [dict get $entry worst] [dict get $entry tns] [dict get $entry failing] [dict get $entry endpoints]]
  }
}
set failures {}
foreach side {max min} {
  foreach class $judged_classes {
    set worst [dict get $figures $side $class worst]
    if {$worst ne "" && $worst < 0} {
      lappend failures [format "FAIL %s %s: worst slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $class $worst]
    }
  }
}
if {[dict get $figures max top endpoints] == 0 && [dict get $figures max lane endpoints] == 0} {
  lappend failures "FAIL no timed endpoint"
}
foreach line $failures {
  puts $handle $line
}
if {$level eq "flat"} {
  puts $handle "ports: reported, not judged flat (their budgets' reference register differs from the levels')"
}
puts $handle "flat timing check: [expr {[llength $failures] ? "failed" : "passed"}]"
close $handle

if {$level eq "flat"} {
  set edge_pins {}
  foreach lane $lanes {
    # get_property is_clock crashes on a hierarchical pin
    foreach pin [get_pins $lane/*] {
      if {[get_full_name $pin] ne "$lane/core_clk"} {
        lappend edge_pins $pin
      }
    }
  }
  foreach side {max min} {
    report_checks -path_delay $side -through $edge_pins -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 >> $report
  }
}
set handle [open $report]
while {[gets $handle line] >= 0} {
  puts $line
  if {[string match "flat timing check:*" $line]} {
    break
  }
}
close $handle
if {$judge && [llength $failures]} {
  exit 1
}
