module csu_alloc_reserve
  import csu_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic [6:0] reserve_size,
  input  logic [7:0] lane_enable,
  input  logic [7:0] lane_holding,

  input  logic [7:0] rsv_return,
  input  logic [7:0] spawn_request,
  input  logic       spawn_written,
  input  logic [2:0] spawn_lane,
  input  logic       spawn_sent,
  input  logic [6:0] spawn_out_count,

  output logic [7:0] rsv_grant,
  output logic [6:0] rsv_granted,
  output logic [7:0] rsv_left
);

  logic [7:0][3:0] held;
  logic [7:0][3:0] free;
  logic [6:0]      committed;
  logic [7:0]      last;

  logic [3:0]      allowance;
  logic [7:0]      want;
  logic [7:0]      after_last;
  logic [7:0]      want_after;
  logic [7:0]      choice;
  logic            room;
  logic [7:0]      grant;
  logic [7:0]      consumed;
  logic [3:0]      returns;

  assign allowance = reserve_size[6:3];

  // a disabled lane still gets reservations for the tasks that it holds
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      want[k] = (lane_enable[k] | lane_holding[k]) & (held[k] < allowance);
      consumed[k] = spawn_written & (spawn_lane == 3'(k));
    end
  end

  // a reservation is bound to its spawn from the spawn request until the spawn-out write; free counts the others
  // lanes that still hold a reservation not bound to a spawn after this cycle's returns and spawn requests, for the
  // lane choice
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rsv_left[k] = free[k] > 4'(rsv_return[k]) + 4'(spawn_request[k]);
    end
  end

  // round robin, one grant a cycle
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      after_last[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        after_last[k] = after_last[k] | last[j];
      end
    end
  end

  assign want_after = want & after_last;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (|want_after) begin
        choice[k] = want_after[k];
        for (int j = 0; j < k; j++) begin
          choice[k] = choice[k] & ~want_after[j];
        end
      end else begin
        choice[k] = want[k];
        for (int j = 0; j < k; j++) begin
          choice[k] = choice[k] & ~want[j];
        end
      end
    end
  end

  // committed counts reservations granted plus occupied spawn-out slots, which never exceed 64
  assign room = (rsv_granted < reserve_size) & ~committed[6];
  assign grant = choice & {8{room}};

  always_comb begin
    returns = '0;
    for (int k = 0; k < LANES; k++) begin
      returns = returns + 4'(rsv_return[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      free <= '0;
      rsv_granted <= '0;
      committed <= '0;
      rsv_grant <= '0;
      last <= 8'h80;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        held[k] <= held[k] + 4'(grant[k]) - 4'(rsv_return[k]) - 4'(consumed[k]);
        free[k] <= free[k] + 4'(grant[k]) - 4'(rsv_return[k]) - 4'(spawn_request[k]);
      end
      rsv_granted <= rsv_granted + 7'(|grant) - 7'(returns) - 7'(spawn_written);
      committed <= committed + 7'(|grant) - 7'(returns) - 7'(spawn_sent);
      rsv_grant <= grant;
      if (|grant) begin
        last <= grant;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (8'(rsv_granted) + 8'(spawn_out_count) <= 8'd64);
      for (int k = 0; k < LANES; k++) begin
        assert (free[k] <= held[k]);
        assert (!consumed[k] | (free[k] < held[k]));
      end
    end
  end

endmodule
