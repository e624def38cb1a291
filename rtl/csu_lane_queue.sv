module csu_lane_queue
  import csu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_credit,

  input  logic        pick_enable,
  output logic        pick_valid,
  output logic [63:0] pick_desc,
  output logic        busy
);

  localparam int DEPTH = LOCAL_QUEUE_DEPTH;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair_index(int i, int j);
    return i * DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic             arrival_valid;
  logic [63:0]      arrival_desc;
  logic             arrival_clk;

  logic [DEPTH-1:0] entry_valid;
  logic [63:0]      entry_desc [DEPTH];

  // order[pair_index(i, j)] is set when entry i goes before entry j (i < j)
  logic [PAIRS-1:0] order;

  logic             any_valid;
  logic             arrival_first;
  logic             bypass;
  logic             insert;
  logic [DEPTH-1:0] below;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] insert_at;
  logic [DEPTH-1:0] outranks;
  logic [DEPTH-1:0] beats [DEPTH];
  logic [DEPTH-1:0] winner;
  logic [63:0]      winner_desc;

  // descriptor input register
  csu_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_desc <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= desc_valid;
    end
  end

  // an arrival that outranks every entry goes straight into staging, being the youngest it loses ties
  assign any_valid = |entry_valid;
  assign arrival_first = arrival_valid & (&(outranks | ~entry_valid));
  assign bypass = pick_enable & arrival_first;
  assign insert = arrival_valid & ~bypass;

  // lowest free entry, one reduction per entry to keep the depth logarithmic
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      below = DEPTH'((64'd1 << i) - 64'd1);
      free_first[i] = ~entry_valid[i] & (&(entry_valid | ~below));
    end
  end

  assign insert_at = free_first & {DEPTH{insert}};

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [63:0] stored_desc;

    csu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_at[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_desc <= arrival_desc;
    end

    assign entry_desc[i] = stored_desc;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[i] <= 1'b0;
      end else if (insert_at[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (pick_enable & winner[i] & ~arrival_first) begin
        entry_valid[i] <= 1'b0;
      end
    end

    assign outranks[i] = arrival_desc[50:48] > entry_desc[i][50:48];
  end

  // order matrix, priority first and age second
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_column
      always_ff @(posedge clk) begin
        if (insert_at[i]) begin
          order[pair_index(i, j)] <= outranks[j];
        end else if (insert_at[j]) begin
          order[pair_index(i, j)] <= ~outranks[i];
        end
      end
    end
  end

  // pick
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j == i) begin
          beats[i][j] = 1'b1;
        end else if (i < j) begin
          beats[i][j] = order[pair_index(i, j)] | ~entry_valid[j];
        end else begin
          beats[i][j] = ~order[pair_index(j, i)] | ~entry_valid[j];
        end
      end
      winner[i] = entry_valid[i] & (&beats[i]);
    end
  end

  always_comb begin
    winner_desc = '0;
    for (int i = 0; i < DEPTH; i++) begin
      winner_desc = winner_desc | (entry_desc[i] & {64{winner[i]}});
    end
  end

  assign pick_valid = pick_enable & (any_valid | arrival_valid);
  assign pick_desc = arrival_first ? arrival_desc : winner_desc;
  assign busy = any_valid | arrival_valid;

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && insert) begin
      assert (!(&entry_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_credit <= 1'b0;
    end else begin
      desc_credit <= pick_valid;
    end
  end

endmodule
