source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl

read_db $build/2_3_io.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped [scan_swap_flops $block $scan_enable]
set joined [scan_join_clock_gates $block $scan_enable]
puts "scan: $swapped flops swapped, $joined clock gates joined to scan_en"

write_db $build/2_4_scan.odb
