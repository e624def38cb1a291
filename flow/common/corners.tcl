# slow and fast corners in one session, for repair once the tree is built
proc open_corners {db sdc} {
  read_db $db
  define_corners ss ff
  foreach lib [kit_libs SS] {
    read_liberty -corner ss $lib
  }
  foreach lib [kit_libs FF] {
    read_liberty -corner ff $lib
  }
  set_dont_use $::dont_use_place
  set_rc
  set ::clock_tree_built 1
  read_constraints $sdc
}

# setup at the slow corner, then hold at the fast one. The kit bars its xp
# cells, but the HB delay cells mend hold with fewer cells than BUFx2, so
# they are freed for hold repair alone.
proc repair_corners {setup_margin hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $delay_cells
}

proc report_slack {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
