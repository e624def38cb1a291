module csu_spawn_stage #(
  parameter int INPUTS = 1
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              send,
  input  logic [127:0]      flit,
  // the stages at the ends of the chain read no bus and leave it open, the stage at the join reads two
  // verilator lint_off UNUSEDSIGNAL
  input  logic [INPUTS > 1 ? 1 : 0:0][127:0] bus_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [127:0]      bus_out
);

  logic select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 1'b0;
    end else begin
      select <= send;
    end
  end

  always_comb begin
    bus_out = flit & {128{select}};
    for (int i = 0; i < INPUTS; i++) begin
      bus_out = bus_out | bus_in[i];
    end
  end

endmodule
