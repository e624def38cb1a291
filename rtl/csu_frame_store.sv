module csu_frame_store
  import csu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 take,
  input  logic [8:0]           take_frame,
  input  logic [255:0]         take_flit,
  output logic                 write_valid,
  output logic [63:0]          descriptor,

  input  logic [7:0]           frq_valid,
  input  logic [7:0][8:0]      frq_frame,
  input  logic [7:0]           frq_entry,
  input  logic [7:0]           alone_next,
  input  logic [7:0]           desc_sent,
  output logic [1:0]           read_pending,

  output logic [1:0]           bank_ce,
  output logic [1:0]           bank_we,
  output logic [1:0][7:0]      bank_addr,
  output logic [255:0]         bank_wdata,
  input  logic [1:0][255:0]    bank_rdata,

  output logic [1:0][3:0]      frd_valid,
  output logic [1:0]           frd_entry,
  output logic [1:0][127:0]    frd_data
);

  logic [8:0]           write_frame;
  logic [255:0]         write_flit;
  logic                 write_clk;

  logic [7:0][1:0]      slot_valid;
  logic [7:0][1:0][8:0] slot_frame;
  logic [1:0][7:0]      last;
  logic                 toggle;
  logic [7:0]           alone;
  logic [7:0]           lone;
  logic [7:0]           lone_next;
  logic [1:0]           arm_urgent;
  logic [1:0]           urgent_next;
  logic [1:0]           lone_sent;
  logic [1:0][3:0]      lone_coming;
  logic [1:0]           prefer;
  logic                 urgent_swap;
  logic                 west_first;
  logic [1:0]           read_next;
  logic [1:0]           urgent_ready;

  logic [1:0]           tag_valid;
  logic [1:0]           tag_upper;
  logic [1:0]           tag_bank;
  logic [1:0][7:0]      tag_choice;
  logic [1:0]           data_clk;
  logic [1:0]           upper_clk;

  logic [1:0][7:0]      request;
  logic [1:0][7:0][8:0] request_frame;
  logic [1:0]           bank_busy;
  logic [1:0]           bank_free;
  logic [1:0]           arm_paused;
  logic [1:0][1:0]      arm_pending;
  logic [1:0][1:0]      urgent_pending;
  logic [1:0][1:0]      steer;
  logic [1:0][1:0][7:0] bank_request;
  logic [1:0][1:0]      bank_any;
  logic [1:0][7:0]      after_last;
  logic [1:0][1:0][7:0] bank_choice;
  logic [1:0]           arm_bank;
  logic [1:0]           arm_grant;
  logic [1:0][7:0]      arm_choice;
  logic [1:0][1:0][7:0] choice_addr;
  logic [1:0]           straight;
  logic [1:0]           crossed;
  logic                 swap;
  logic                 free_bank;
  logic [7:0][1:0]      slot_grant;
  logic [1:0][1:0]      bank_read;

  // write register, which owns its bank in the next cycle
  csu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_frame <= take_frame;
    write_flit <= take_flit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  assign descriptor = task_descriptor(write_flit[FLIT_PC_MSB:FLIT_PC_LSB], write_flit[FLIT_PRIORITY_MSB:FLIT_PRIORITY_LSB],
                                      write_frame);
  assign bank_wdata = write_flit;

  // read requests by arm
  // an arm that was granted a read in the last cycle sits out this one, because its frame bus is busy with the upper half
  // candidate 2n + e is entry e of the arm's lane n
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 8; c++) begin
        request[a][c] = slot_valid[4 * a + c / 2][c % 2];
        request_frame[a][c] = slot_frame[4 * a + c / 2][c % 2];
      end
    end
  end

  // bank of the registered write
  // registered from the allocation itself, because the write register sits on a gated clock beside
  // bank 1, and the read arbiter's worst path to bank 0's address started there
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_busy <= '0;
    end else begin
      bank_busy[0] <= take & ~take_frame[0];
      bank_busy[1] <= take & take_frame[0];
    end
  end

  assign bank_free = ~bank_busy;

  // a lane with its lone-task flag set has an idle core waiting for a frame, so the other lanes of its arm wait behind it
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 8; c++) begin
          bank_request[a][b][c] = request[a][c] & (request_frame[a][c][0] == b[0]) & bank_free[b] & ~arm_paused[a]
                                & (~arm_urgent[a] | lone[4 * a + c / 2]);
        end
        bank_any[a][b] = |bank_request[a][b];
      end
    end
  end

  // round robin within an arm, separately for each bank
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 8; c++) begin
        after_last[a][c] = 1'b0;
        for (int j = 0; j < c; j++) begin
          after_last[a][c] = after_last[a][c] | last[a][j];
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 8; c++) begin
          if (|(bank_request[a][b] & after_last[a])) begin
            bank_choice[a][b][c] = bank_request[a][b][c] & after_last[a][c];
            for (int j = 0; j < c; j++) begin
              bank_choice[a][b][c] = bank_choice[a][b][c] & ~(bank_request[a][b][j] & after_last[a][j]);
            end
          end else begin
            bank_choice[a][b][c] = bank_request[a][b][c];
            for (int j = 0; j < c; j++) begin
              bank_choice[a][b][c] = bank_choice[a][b][c] & ~bank_request[a][b][j];
            end
          end
        end
      end
    end
  end

  // bank assignment
  // one read a bank and one an arm, as many reads as possible, ties alternate
  // at a tie an arm with a lone-task request is served first
  assign straight = 2'(bank_any[0][0]) + 2'(bank_any[1][1]);
  assign crossed = 2'(bank_any[0][1]) + 2'(bank_any[1][0]);
  assign prefer[0] = arm_urgent[0] & ~arm_urgent[1];
  assign prefer[1] = arm_urgent[1] & ~arm_urgent[0];
  assign urgent_swap = prefer[0] ? ~bank_any[0][0] : prefer[1] ? ~bank_any[1][1] : toggle;
  assign swap = (crossed > straight) | ((crossed == straight) & urgent_swap);
  assign free_bank = bank_free[1];
  assign west_first = prefer[0] | (~prefer[1] & toggle);

  always_comb begin
    if (&bank_free) begin
      arm_bank[0] = swap;
      arm_bank[1] = ~swap;
      arm_grant[0] = bank_any[0][swap];
      arm_grant[1] = bank_any[1][~swap];
    end else begin
      arm_bank[0] = free_bank;
      arm_bank[1] = free_bank;
      arm_grant[0] = bank_any[0][free_bank] & (~bank_any[1][free_bank] | west_first);
      arm_grant[1] = bank_any[1][free_bank] & ~arm_grant[0];
    end
  end

  // addresses are formed for both banks while the banks are assigned
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      arm_choice[a] = bank_choice[a][arm_bank[a]] & {8{arm_grant[a]}};
      for (int b = 0; b < 2; b++) begin
        choice_addr[a][b] = '0;
        for (int c = 0; c < 8; c++) begin
          choice_addr[a][b] = choice_addr[a][b] | (request_frame[a][c][8:1] & {8{bank_choice[a][b][c]}});
        end
      end
    end
  end

  // macro pins
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 2; a++) begin
        bank_read[b][a] = arm_grant[a] & (arm_bank[a] == b[0]);
      end
      bank_we[b] = ~bank_free[b];
      bank_ce[b] = bank_we[b] | (|bank_read[b]);
      if (bank_we[b]) begin
        bank_addr[b] = write_frame[8:1];
      end else if (bank_read[b][0]) begin
        bank_addr[b] = choice_addr[0][b];
      end else begin
        bank_addr[b] = choice_addr[1][b];
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int b = 0; b < 2; b++) begin
        assert (2'(bank_we[b]) + 2'(bank_read[b][0]) + 2'(bank_read[b][1]) <= 2'd1);
      end
      assert (bank_busy == {write_valid & write_frame[0], write_valid & ~write_frame[0]});
    end
  end

  // a slot granted in this cycle still counts, which does no harm because its arm sits out the next cycle
  // a descriptor sent to a lane that now holds only that task comes back as a frame request in the arm register four
  // cycles later, and the arm grants no other lane in that cycle, so it is free when the request reaches its slot
  // a lane's lone-task flag is set while the lane holds one task whose frame is still to be read (from the cycle of the
  // descriptor that reaches a lane holding no other task), and kept until the lane's next read is granted, also when
  // more descriptors follow to that lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lone_next[k] = ((alone[k] & (desc_sent[k] | (|slot_valid[k]) | frq_valid[k])) | lone[k]) & ~(|slot_grant[k]);
    end
    for (int a = 0; a < 2; a++) begin
      lone_sent[a] = |(desc_sent[4 * a +: 4] & alone[4 * a +: 4]);
      urgent_next[a] = lone_coming[a][2];
      for (int k = 4 * a; k < 4 * a + 4; k++) begin
        urgent_next[a] = urgent_next[a] | (lone_next[k] & ((|slot_valid[k]) | frq_valid[k]));
      end
    end
  end

  // request slots, one per staging entry of a lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < 2; e++) begin
        slot_grant[k][e] = arm_choice[k / 4][2 * (k % 4) + e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      last <= {2{8'h80}};
      toggle <= 1'b0;
      arm_paused <= '0;
      alone <= '0;
      lone <= '0;
      arm_urgent <= '0;
      lone_coming <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        for (int e = 0; e < 2; e++) begin
          slot_valid[k][e] <= (slot_valid[k][e] & ~slot_grant[k][e]) | (frq_valid[k] & (frq_entry[k] == e[0]));
        end
      end
      for (int a = 0; a < 2; a++) begin
        if (arm_grant[a]) begin
          last[a] <= arm_choice[a];
        end
      end
      toggle <= ~toggle;
      arm_paused <= arm_grant;
      alone <= alone_next;
      lone <= lone_next;
      arm_urgent <= urgent_next;
      for (int a = 0; a < 2; a++) begin
        lone_coming[a] <= {lone_coming[a][2:0], lone_sent[a]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (frq_valid[k]) begin
        slot_frame[k][frq_entry[k]] <= frq_frame[k];
      end
    end
  end

  // hint for write steering
  // the arm that sits out this cycle is the one that can read in the next, when the write takes its bank, and so is an
  // arm held back for an arriving lone-task request
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        arm_pending[a][b] = 1'b0;
        urgent_pending[a][b] = 1'b0;
        for (int k = 4 * a; k < 4 * a + 4; k++) begin
          for (int e = 0; e < 2; e++) begin
            arm_pending[a][b] = arm_pending[a][b] | (slot_valid[k][e] & (slot_frame[k][e][0] == b[0]));
            urgent_pending[a][b] = urgent_pending[a][b] | (lone[k] & slot_valid[k][e] & (slot_frame[k][e][0] == b[0]));
          end
          arm_pending[a][b] = arm_pending[a][b] | (frq_valid[k] & (frq_frame[k][0] == b[0]));
          urgent_pending[a][b] = urgent_pending[a][b] | (lone[k] & frq_valid[k] & (frq_frame[k][0] == b[0]));
        end
      end
      steer[a] = (|urgent_pending[a]) ? urgent_pending[a] : arm_pending[a];
      read_next[a] = arm_paused[a] | lone_coming[a][3];
      urgent_ready[a] = read_next[a] & (|urgent_pending[a]);
    end

    if (|urgent_ready) begin
      read_pending = (urgent_pending[0] & {2{urgent_ready[0]}}) | (urgent_pending[1] & {2{urgent_ready[1]}});
    end else begin
      case (arm_paused)
        2'b01: read_pending = steer[0];
        2'b10: read_pending = steer[1];
        default: read_pending = steer[0] | steer[1];
      endcase
    end
  end

  // read tags at the macro edge, read data registered beside the store
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
      tag_upper <= '0;
      frd_valid <= '0;
    end else begin
      tag_valid <= arm_grant;
      tag_upper <= tag_valid;
      for (int a = 0; a < 2; a++) begin
        for (int n = 0; n < 4; n++) begin
          frd_valid[a][n] <= tag_valid[a] & (tag_choice[a][2 * n] | tag_choice[a][2 * n + 1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_bank <= arm_bank;
    tag_choice <= arm_choice;
    for (int a = 0; a < 2; a++) begin
      frd_entry[a] <= |(tag_choice[a] & 8'b1010_1010);
    end
  end

  // the whole frame is read at once and its upper half is held for the second beat
  for (genvar a = 0; a < 2; a++) begin : g_read
    logic [255:0] read_word;
    logic [127:0] upper_half;
    logic [127:0] beat;

    assign read_word = tag_bank[a] ? bank_rdata[1] : bank_rdata[0];

    csu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (tag_valid[a] | tag_upper[a]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[a])
    );

    csu_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (tag_valid[a]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk[a])
    );

    always_ff @(posedge data_clk[a]) begin
      beat <= tag_upper[a] ? upper_half : read_word[127:0];
    end

    always_ff @(posedge upper_clk[a]) begin
      upper_half <= read_word[255:128];
    end

    assign frd_data[a] = beat;
  end

endmodule
