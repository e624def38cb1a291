# netlist and placement-estimated parasitics of one level, in place of the routed views until they exist
set level $::env(LEVEL)
set out $::env(OUT)

if {$level eq "lane"} {
  source flow/common/openroad.tcl
  read_db $::env(ODB)
  read_libraries SS
  set_rc
} else {
  source flow/top/settings.tcl
  load_design $::env(ODB)
}

estimate_parasitics -placement -spef_file $out.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
