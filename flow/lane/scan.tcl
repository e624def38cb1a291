source flow/common/openroad.tcl
source flow/common/scan.tcl
set out $::env(LANE_DIR)
read_db $out/2_1_floorplan.odb

# every flop becomes the scan flop of the same drive and flavour; SI is stitched after placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [scan_swap_flops $block $scan_enable]
set joined [scan_join_clock_gates $block $scan_enable]
puts "scan: $swapped flops swapped, $joined clock gates joined to scan_en"

write_db $out/2_2_scan.odb
