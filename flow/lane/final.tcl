source flow/common/openroad.tcl
set out $::env(LANE_DIR)
read_db $out/5_4_fill.odb
read_libraries SS

# the database and the DEF are written first, since extraction drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# the kit has one set of extraction rules, so every corner's file is the same
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  file delete $out/final_$corner.spef
  write_spef $out/final_$corner.spef
  if {![file exists $out/final_$corner.spef]} {
    error "no parasitics written for $corner"
  }
}
