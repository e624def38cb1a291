# hold repair with the kit's hold buffers
# the stock buffer list gives the repair BUFx2, about 11 ps at FF, and the bank 0 gap held chains of
# them (1,234 of its 4,483 cells in run v, where the router is fullest); HB4xp67 gives about 28 ps for
# 1.4 times the area, so the repair may take the HB cells, which stay barred from every other repair
proc repair_hold {margin percent} {
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
  if {[setting TOP_HOLD_DELAY_CELLS 1]} {
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
  set_dont_use $delay_cells
}
