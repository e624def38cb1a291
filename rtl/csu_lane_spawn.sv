module csu_lane_spawn (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         core_end_valid,
  output logic         core_end_ready,
  input  logic [8:0]   core_end_frame,
  input  logic         core_end_spawn,
  // the home id bits are replaced
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] core_end_flit,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         task_running,
  output logic         end_done,
  output logic         end_spawn,

  input  logic         table_write,
  input  logic [5:0]   table_index,
  input  logic [5:0]   table_data,

  output logic         rel_valid,
  output logic [8:0]   rel_frame,

  output logic         spn_req,
  input  logic         spn_grant,
  output logic [127:0] spn_flit
);

  localparam int SPAWN_DEPTH = 4;

  logic         end_valid;
  logic         end_ready_seen;
  logic [8:0]   end_frame;
  logic [255:54] end_upper;
  logic [47:0]  end_pc;
  logic         end_clk;

  logic [5:0]   home_table [64];
  logic [5:0]   hash_index;
  logic [5:0]   home;

  logic [255:0] spawn_flit [SPAWN_DEPTH];
  logic [1:0]   tail;
  logic [1:0]   head;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         push;
  logic         grant;
  logic         grant_upper;
  logic         flit_clk;

  // end input register
  csu_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (core_end_valid),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_frame <= core_end_frame;
    end_spawn <= core_end_spawn;
    end_upper <= core_end_flit[255:54];
    end_pc <= core_end_flit[47:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_valid <= 1'b0;
      end_ready_seen <= 1'b0;
    end else begin
      end_valid <= core_end_valid;
      end_ready_seen <= core_end_ready;
    end
  end

  assign end_done = end_valid & end_ready_seen;

  // frame release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= end_done;
    end
  end

  always_ff @(posedge clk) begin
    rel_frame <= end_frame;
  end

  // hash table copy
  for (genvar i = 0; i < 64; i++) begin : g_home
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        home_table[i] <= 6'(i);
      end else if (table_write & (table_index == 6'(i))) begin
        home_table[i] <= table_data;
      end
    end
  end

  // target address in flit bits 111:64, folded from bit 6 up
  assign hash_index = end_upper[75:70] ^ end_upper[81:76] ^ end_upper[87:82] ^ end_upper[93:88]
                    ^ end_upper[99:94] ^ end_upper[105:100] ^ end_upper[111:106];
  assign home = home_table[hash_index];

  // spawn queue
  assign push = end_done & end_spawn;

  for (genvar k = 0; k < SPAWN_DEPTH; k++) begin : g_spawn
    logic         load;
    logic         gated_clk;
    logic [255:0] stored_flit;

    assign load = push & (tail == 2'(k));

    csu_clock_gate u_spawn_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_flit <= {end_upper, home, end_pc};
    end

    assign spawn_flit[k] = stored_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= 1'b0;
      grant_upper <= 1'b0;
      spn_req <= 1'b0;
      tail <= 2'd0;
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      grant <= spn_grant;
      grant_upper <= grant;
      spn_req <= push;
      count <= count_next;
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (grant_upper) begin
        head <= head + 2'd1;
      end
    end
  end

  // the head entry is freed only after its upper half is sent
  assign count_next = count + {2'b00, push} - {2'b00, grant_upper};

  // one end may already be on its way when this register is set, so room for two is needed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_end_ready <= 1'b0;
    end else if (core_end_ready) begin
      core_end_ready <= task_running & (count_next < 3'(SPAWN_DEPTH - 1));
    end else begin
      core_end_ready <= task_running & (count_next < 3'(SPAWN_DEPTH));
    end
  end

  // spawn output register, lower half loaded in the cycle after the grant is registered and upper half next
  csu_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (grant | grant_upper),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    spn_flit <= grant_upper ? spawn_flit[head][255:128] : spawn_flit[head][127:0];
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(grant & grant_upper));
    end
  end

endmodule
