source flow/common/openroad.tcl
set out $::env(LANE_DIR)
set corner $::env(CORNER)
set name [string tolower $corner]
# placement-stage and tree-stage views, for the top's early checks and runs, come from estimated parasitics
if {[info exists ::env(VIEW_ODB)]} {
  read_db $::env(VIEW_ODB)
  read_libraries $corner
  set_rc
  estimate_parasitics -placement
} else {
  read_db $out/final.odb
  read_libraries $corner
  set_rc
  read_spef $out/final_$name.spef
}

# the views come from constraints without port drivers, because
# write_timing_model counts the clock driver into every arc
if {![info exists ::env(VIEW_ODB)] || [info exists ::env(VIEW_TREE)]} {
  set ::clock_tree_built 1
}
read_constraints $::env(LANE_VIEW_SDC)

# input slew of the views
# write_timing_model gives scalar checks from an ideal input edge, so a slow edge from the top went
# unseen: on the first routed top, flat timing at SS read -23.8 ps into a lane where the views read
# +211.5 ps (a 254 ps edge into an input's hold cell), and 1,573 lane inputs had edges over 200 ps,
# since the views gave their pins no limit that the top's repair could keep
# the slow and typical views are written at the limit that the top then keeps, and the fast view at
# an ideal edge, each the side that bounds its checks: setup at the slow, hold at the fast corner
set input_slew_limit 80
if {$corner ne "FF"} {
  set_input_transition $input_slew_limit [all_inputs -no_clocks]
}

set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$out/views"}]
file mkdir $views
write_timing_model -library_name csu_lane_$name -cell_name csu_lane $views/csu_lane_$name.lib

# every data input gets the slew limit, so that the top's repair and sign-off keep it
set handle [open $views/csu_lane_$name.lib]
set lines [split [read $handle] "\n"]
close $handle
set limited 0
set output {}
set pin ""
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "" && $pin ne "core_clk"} {
    lappend output "${indent}max_transition : $input_slew_limit;"
    incr limited
  }
  set pin ""
}
if {$limited == 0} {
  error "views: no input pin of csu_lane_$name.lib took the slew limit"
}
set handle [open $views/csu_lane_$name.lib w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "views: slew limit $input_slew_limit ps on $limited inputs of csu_lane_$name.lib"
if {$corner eq "SS"} {
  write_sdc -no_timestamp $views/csu_lane.sdc
}
