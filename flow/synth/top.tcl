yosys -import
source flow/common/platform.tcl
set out $::env(TOP_DIR)
file mkdir $out

# the lane is hardened on its own and the macros come as Liberty black boxes
read_liberty -lib {*}[kit_libs SS] {*}[macro_libs]
read_slang -j $::env(NUM_THREADS) --top csu_top --blackboxed-module csu_lane --best-effort-hierarchy --ignore-assertions {*}$::env(TOP_SLANG_ARGS) {*}$::env(TOP_RTL)
hierarchy -check -top csu_top

# each spawn stage stays an instance of its own, so it can be placed beside its lane
setattr -mod -set keep_hierarchy 1 csu_spawn_stage*
synth -top csu_top -flatten -noabc

# gates have SE tied low until the scan step joins it to scan_en
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)

splitnets
yosys rename -wire t:*DFF*
source flow/synth/map.tcl
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
