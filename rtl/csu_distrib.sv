module csu_distrib
  import csu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        pop,

  input  logic [7:0]  lane_enable,
  input  logic [7:0]  desc_credit,
  input  logic [7:0]  release_valid,
  input  logic [7:0]  reserved,

  output logic [7:0]  desc_valid,
  output logic [63:0] desc_data,
  output logic [7:0]  holding,
  output logic [7:0]  alone_next
);

  logic [7:0][4:0] credits;
  logic [7:0][5:0] held;
  logic [7:0][5:0] held_next;
  logic [7:0]      choice;
  logic [7:0]      last;
  logic            last_east;
  logic            data_clk;

  logic [7:0]      send;
  logic [7:0]      eligible;
  logic [7:0]      last_next;
  logic            last_east_next;
  logic [7:0]      after_last;
  logic [7:0]      first_arm;
  logic [7:0][7:0] beats;
  logic [7:0]      choice_next;

  assign pop = head_valid & (|choice);
  assign send = choice & {8{pop}};

  // the next choice already counts the credit used in this cycle, so a lane is never sent more than its credits
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      eligible[k] = lane_enable[k] & ((credits[k] > 5'd1) | ((credits[k] == 5'd1) & ~send[k]));
    end
  end

  // round robin within each arm, and tied lanes are taken from the two arms in turn
  // a burst into idle lanes then alternates between the frame buses even when a busy lane is passed over
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      last_next[4 * a +: 4] = (pop & (|choice[4 * a +: 4])) ? choice[4 * a +: 4] : last[4 * a +: 4];
    end
  end

  assign last_east_next = pop ? (|choice[7:4]) : last_east;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      after_last[k] = 1'b0;
      for (int j = 4 * (k / 4); j < k; j++) begin
        after_last[k] = after_last[k] | last_next[j];
      end
      first_arm[k] = (k / 4 == 0) == last_east_next;
    end
  end

  // tasks held after this cycle's send and releases, so the choice registered in the edge of a send already counts it
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      held_next[k] = held[k] + 6'(send[k]) - 6'(release_valid[k]);
    end
  end

  // fewest tasks held, then a lane that holds a reservation not bound to a spawn before one that holds none, then
  // ties as above; an idle lane without one gets none while reservations granted is at RESERVE_SIZE or reservations
  // granted + occupied spawn-out slots is 64
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (reserved[i] != reserved[j]) begin
          beats[i][j] = ~eligible[j] | (held_next[i] < held_next[j]) | ((held_next[i] == held_next[j]) & reserved[i]);
        end else if (i / 4 != j / 4) begin
          beats[i][j] = ~eligible[j] | (held_next[i] < held_next[j]) | ((held_next[i] == held_next[j]) & first_arm[i]);
        end else if (after_last[i] != after_last[j]) begin
          beats[i][j] = ~eligible[j] | (held_next[i] < held_next[j]) | ((held_next[i] == held_next[j]) & after_last[i]);
        end else begin
          beats[i][j] = ~eligible[j] | (held_next[i] < held_next[j]) | ((held_next[i] == held_next[j]) & (i < j));
        end
      end
      choice_next[i] = eligible[i] & (&beats[i]);
    end
  end

  // lanes that will hold exactly one task
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      alone_next[k] = ((held[k] == 6'd0) & send[k] & ~release_valid[k])
                    | ((held[k] == 6'd1) & (send[k] == release_valid[k]))
                    | ((held[k] == 6'd2) & ~send[k] & release_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= {LANES{5'(LOCAL_QUEUE_DEPTH)}};
      held <= '0;
      choice <= '0;
      last <= 8'h88;
      last_east <= 1'b1;
      desc_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        credits[k] <= credits[k] - 5'(send[k]) + 5'(desc_credit[k]);
        held[k] <= held_next[k];
      end
      choice <= choice_next;
      last <= last_next;
      last_east <= last_east_next;
      desc_valid <= send;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      holding[k] = held[k] != '0;
    end
  end

  // descriptor register
  csu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    desc_data <= head_data;
  end

endmodule
