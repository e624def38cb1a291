yosys -import
source flow/common/platform.tcl
set out $::env(CELL_MODELS)
file mkdir [file dirname $out]

foreach lib [kit_libs TT] {
  read_liberty -ignore_miss_func -ignore_miss_dir $lib
}
write_verilog -noattr $out

# read_liberty leaves out the clock gates, whose function is a statetable
set handle [open $out a]
foreach vt $vt_flavours {
  foreach size {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC} {
    puts $handle "
module ICG${size}_ASAP7_75t_$vt (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule"
  }
}
close $handle
