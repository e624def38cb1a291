module csu_egress
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic [7:0]   spn_req,
  output logic [7:0]   spn_grant,
  output logic         idle,

  input  logic [1:0]   capture_valid,
  input  logic [1:0][1:0] capture_lane,
  input  logic [1:0][255:0] capture_flit,

  output logic         write_valid,
  output logic [2:0]   write_lane,
  output logic [255:0] write_flit
);

  logic [7:0][3:0] waiting;
  logic [1:0][3:0] last;
  logic            last_arm;

  logic [7:0]      ready;
  logic [1:0][3:0] arm_ready;
  logic [1:0]      arm_any;
  logic [1:0][3:0] after_last;
  logic [1:0][3:0] ready_after;
  logic [1:0][3:0] arm_choice;
  logic            arm_select;
  logic [7:0]      choice;
  logic [7:0]      counted;

  // spawns requested and not yet granted
  // an arm that was granted in the last cycle sits out this one, because each grant holds its arm's bus for two cycles
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      ready[k] = waiting[k] != 4'd0;
    end
    for (int a = 0; a < 2; a++) begin
      arm_ready[a] = ready[4 * a +: 4] & {4{~(|spn_grant[4 * a +: 4])}};
      arm_any[a] = |arm_ready[a];
    end
  end

  // round robin within each arm
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 4; n++) begin
        after_last[a][n] = 1'b0;
        for (int j = 0; j < n; j++) begin
          after_last[a][n] = after_last[a][n] | last[a][j];
        end
      end
      ready_after[a] = arm_ready[a] & after_last[a];
      for (int n = 0; n < 4; n++) begin
        if (|ready_after[a]) begin
          arm_choice[a][n] = ready_after[a][n];
          for (int j = 0; j < n; j++) begin
            arm_choice[a][n] = arm_choice[a][n] & ~ready_after[a][j];
          end
        end else begin
          arm_choice[a][n] = arm_ready[a][n];
          for (int j = 0; j < n; j++) begin
            arm_choice[a][n] = arm_choice[a][n] & ~arm_ready[a][j];
          end
        end
      end
    end
  end

  // one grant a cycle, the arms taking turns
  assign arm_select = arm_any[1] & (~arm_any[0] | ~last_arm);
  assign choice = {arm_choice[1] & {4{arm_select}}, arm_choice[0] & {4{~arm_select}}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
      last <= {2{4'b1000}};
      last_arm <= 1'b1;
      spn_grant <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        waiting[k] <= waiting[k] + 4'(spn_req[k]) - 4'(choice[k]);
      end
      spn_grant <= choice;
      if (|arm_any) begin
        last[arm_select] <= arm_choice[arm_select];
        last_arm <= arm_select;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      counted[k] = (waiting[k] != 4'd0) | spn_req[k];
    end
  end

  assign idle = ~(|counted) & ~(|spn_grant);

  // spawn-out write, at most one capture a cycle
  assign write_valid = |capture_valid;
  assign write_lane = capture_valid[1] ? {1'b1, capture_lane[1]} : {1'b0, capture_lane[0]};
  assign write_flit = capture_valid[1] ? capture_flit[1] : capture_flit[0];

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((choice & (choice - 8'd1)) == 8'd0);
      assert (!((|choice[3:0]) & (|spn_grant[3:0])));
      assert (!((|choice[7:4]) & (|spn_grant[7:4])));
      assert (!(&capture_valid));
    end
  end

endmodule
