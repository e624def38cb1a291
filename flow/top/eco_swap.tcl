# ECO stage on the routed top: setup and hold mended by threshold swaps alone
# The kit's low, regular and super-low threshold flavours of a cell have the same outline, pins and metal
# obstructions (all 212 cells of its three cell LEFs compared: only the threshold implant layers differ),
# so a swap keeps every placement and every wire; the routed database needs no new route, only a new
# GDS. This session chooses the swaps; eco_apply.tcl makes them on the routed database. The buffer-based ECO (eco.tcl) rerouted every net over the existing wires at the top, so it is
# not the stage's default.
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_design $build/5_2_route.odb both
file mkdir $build/reports
set report [open $build/reports/eco.rpt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "eco: $text"
}

# extracted parasitics, one file read for each corner, as in sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

# worst slack over the path groups, from the paths themselves: after replace_cell, worst_slack read
# -1701 ps on run h's database where its paths, and a new session on the written database, read -89.8
proc worst {kind} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack < $worst} { set worst $slack }
  }
  return [format %.2f $worst]
}
proc violations {kind} {
  return [llength [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
}
# the masters as routed, by database name
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
note "routed: setup [worst max] ps on [violations max] endpoints, hold [worst min] ps on [violations min] endpoints"

# the cells that may change: logic cells and data flops of the top; clock buffers, clock gates, the lanes
# and the memories keep their masters (the clock network sets the lanes' and the macros' balance)
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { return $vt }
  return ""
}
proc eligible {cell} {
  set master [get_property $cell ref_name]
  if {[flavour $master] eq ""} { return 0 }
  if {[string match ICG* $master] || [string match DLL* $master]} { return 0 }
  set name [get_property $cell full_name]
  if {[string match clkbuf* $name] || [string match *clock* $name] || [string match clkload* $name]} { return 0 }
  return 1
}
proc swap {cell vt} {
  set master [get_property $cell ref_name]
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" target
  replace_cell $cell [lindex [get_lib_cells $target] 0]
}
# worst slack through a cell's output pins, setup (max) or hold (min)
proc cell_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
# the cells on the worst path to each failing endpoint, once each
proc path_cells {kind} {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} { continue }
      set name [get_property $cell full_name]
      if {![dict exists $cells $name] && [eligible $cell]} { dict set cells $name $cell }
    }
  }
  return $cells
}
proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [flavour [[$inst getMaster] getName]]
    if {$vt eq ""} { continue }
    incr all
    if {$vt eq "SL"} { incr slvt }
  }
  return [expr {100.0 * $slvt / $all}]
}

# setup: cells on failing paths go to the super-low threshold, unless their hold slack is thin; the
# share of such cells stays under the specification's 28% with room
set hold_guard [setting ECO_HOLD_GUARD 10]
set slvt_limit 20.0
for {set round 1} {$round <= 8 && [worst max] < 0} {incr round} {
  set swaps 0
  dict for {name cell} [path_cells max] {
    set vt [flavour [get_property $cell ref_name]]
    if {$vt eq "SL"} { continue }
    if {[cell_slack $cell min] < $hold_guard} { continue }
    swap $cell SL
    incr swaps
  }
  set share [slvt_share]
  note "setup round $round: $swaps cells to SL, setup [worst max] ps, hold [worst min] ps, SLVT [format %.1f $share]%"
  if {$swaps == 0 || $share > $slvt_limit} { break }
}

# hold: cells on failing paths go one flavour slower (SL to L, L to R) where their setup slack is wide;
# a swap that leaves its cell with a setup miss is undone
set setup_guard [setting ECO_SETUP_GUARD 25]
set slower {SL L L R}
for {set round 1} {$round <= 8 && [worst min] < 0} {incr round} {
  set swapped [dict create]
  dict for {name cell} [path_cells min] {
    set vt [flavour [get_property $cell ref_name]]
    if {$vt eq "R"} { continue }
    if {[cell_slack $cell max] < $setup_guard} { continue }
    dict set swapped $name [list $cell $vt]
    swap $cell [dict get $slower $vt]
  }
  set undone 0
  dict for {name entry} $swapped {
    lassign $entry cell vt
    if {[cell_slack $cell max] < 0} {
      swap $cell $vt
      incr undone
    }
  }
  note "hold round $round: [dict size $swapped] cells one flavour slower, $undone undone, setup [worst max] ps, hold [worst min] ps"
  if {[dict size $swapped] - $undone == 0} { break }
}

note "after the swaps: setup [worst max] ps on [violations max] endpoints, hold [worst min] ps on [violations min] endpoints, SLVT [format %.1f [slvt_share]]%"
foreach kind {max min} {
  foreach end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    note "  left ($kind): [get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]] ps"
  }
}
close $report

# extraction drops the router's patches from the database (the finish stage writes its database
# before extracting for that reason; run j's first pass through this stage wrote its database after
# extraction, and sign-off then read 8,149 corner-spacing items and 23,326 V1 enclosure misses), so
# this session writes only the swaps, and eco_apply.tcl makes them on the routed database
set handle [open $build/eco_swaps.tsv w]
set swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    puts $handle "$name\t$master"
    incr swaps
  }
}
close $handle
puts "eco: $swaps cells swapped, listed in $build/eco_swaps.tsv"
