# scan_en is left free in the flow, with a whole period for its tree, so the
# tree is buffered and shift paths get hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
