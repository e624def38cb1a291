module csu_tb_cores (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dsp_valid [8],
  output logic         dsp_ready [8],
  input  logic [319:0] dsp_data [8],
  output logic         end_valid [8],
  input  logic         end_ready [8],
  output logic [8:0]   end_frame [8],
  output logic         end_spawn [8],
  output logic [255:0] end_flit [8]
);

  localparam int SLOTS = 32;

  longint edges = 0;
  int errors = 0;
  longint first_fall = -1;
  bit reset_previous = 1'b1;
  bit started = 1'b0;

  // ready mode 0 holds dsp_ready low, 1 high, 2 random
  int ready_mode [8];
  int ready_rate = 50;
  int duration_min = 1;
  int duration_max = 12;
  int spawn_rate = 100;
  bit hold [8];
  int end_now [8];
  bit end_together = 1'b0;
  longint together_edge = -1;

  // with reset_late the cores' registers take core_rst_n at a clock edge, as the block's do: their outputs hold
  // until the first edge that samples it low and stay reset until the first edge that samples it high; without it
  // the cores drop their tasks and outputs as soon as core_rst_n falls
  bit reset_late = 1'b0;
  bit reset_sampled = 1'b1;

  // spawn targets that step through the 64 hash entries
  bit home_sweep = 1'b0;
  int sweep_entry [8];

  // task slots of each core
  bit slot_busy [8][SLOTS];
  int slot_frame [8][SLOTS];
  int slot_left [8][SLOTS];
  int slot_age [8][SLOTS];
  int held [8];
  bit ending [8];
  int ending_slot [8];
  int unsigned spawn_serial [8];
  longint taken [8];
  longint finished [8];

  initial begin
    for (int k = 0; k < 8; k++) begin
      ready_mode[k] = 1;
      hold[k] = 1'b0;
      end_now[k] = 0;
      held[k] = 0;
      ending[k] = 1'b0;
      ending_slot[k] = 0;
      spawn_serial[k] = 0;
      sweep_entry[k] = 0;
      taken[k] = 0;
      finished[k] = 0;
      dsp_ready[k] = 1'b0;
      end_valid[k] = 1'b0;
      end_frame[k] = '0;
      end_spawn[k] = 1'b0;
      end_flit[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_busy[k][s] = 1'b0;
        slot_frame[k][s] = 0;
        slot_left[k][s] = 0;
        slot_age[k][s] = 0;
      end
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at core cycle %0d: cores: %s", edges, text);
  endfunction

  function automatic bit [255:0] make_spawn(int k);
    bit [255:0] flit;
    for (int i = 0; i < 8; i++) flit[i*32 +: 32] = $urandom;
    flit[223:192] = {1'b1, 3'(k), spawn_serial[k][27:0]};
    spawn_serial[k]++;
    return flit;
  endfunction

  function automatic bit [5:0] hash_index(bit [255:0] flit);
    bit [47:0] a;
    a = flit[111:64];
    return a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ a[35:30] ^ a[41:36] ^ a[47:42];
  endfunction

  function automatic void drop_all();
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < SLOTS; s++) slot_busy[k][s] = 1'b0;
      held[k] = 0;
      ending[k] = 1'b0;
      end_now[k] = 0;
      end_valid[k] = 1'b0;
    end
  endfunction

  // oldest task whose time is up, or any task when forced
  function automatic int pick(int k, bit forced);
    int best = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[k][s] && (forced || slot_left[k][s] == 0)) begin
        if (best < 0 || slot_age[k][s] < slot_age[k][best]) best = s;
      end
    end
    return best;
  endfunction

  function automatic void present(int k, int s);
    ending[k] = 1'b1;
    ending_slot[k] = s;
    end_valid[k] = 1'b1;
    end_frame[k] = 9'(slot_frame[k][s]);
    end_spawn[k] = int'($urandom_range(99, 0)) < spawn_rate;
    end_flit[k] = make_spawn(k);
    if (home_sweep && end_spawn[k]) begin
      end_flit[k][111:106] ^= hash_index(end_flit[k]) ^ 6'(sweep_entry[k]);
      sweep_entry[k]++;
    end
  endfunction

  always @(posedge core_clk) begin
    edges <= edges + 1;
    reset_sampled <= core_rst_n;
  end

  always @(negedge core_clk) begin
    longint e;
    bit all_ready;
    e = edges + 1;

    if (!core_rst_n && reset_previous && first_fall < 0) first_fall = e;
    reset_previous = core_rst_n;
    if (!started && first_fall >= 0 && e >= first_fall + 6) started = 1'b1;

    // the cores share core_rst_n, so they drop their tasks with the block
    if (!started || (reset_late ? !reset_sampled : !core_rst_n)) begin
      drop_all();
      for (int k = 0; k < 8; k++) dsp_ready[k] = 1'b1;
    end else begin

      // eight ends in one cycle
      if (end_together) begin
        all_ready = 1'b1;
        for (int k = 0; k < 8; k++) begin
          if (!end_ready[k] || ending[k] || held[k] == 0) all_ready = 1'b0;
        end
        if (all_ready) begin
          for (int k = 0; k < 8; k++) present(k, pick(k, 1'b1));
          end_together = 1'b0;
          together_edge = e;
        end
      end

      for (int k = 0; k < 8; k++) begin
        int s;

        // task ends
        if (!ending[k]) begin
          s = pick(k, end_now[k] > 0);
          if (s >= 0 && (end_now[k] > 0 || !hold[k])) begin
            if (end_now[k] > 0) end_now[k]--;
            present(k, s);
          end else begin
            end_valid[k] = 1'b0;
          end
        end
        if (ending[k] && end_ready[k]) begin
          slot_busy[k][ending_slot[k]] = 1'b0;
          held[k]--;
          finished[k]++;
          ending[k] = 1'b0;
        end

        // running time
        for (int t = 0; t < SLOTS; t++) begin
          if (slot_busy[k][t] && slot_left[k][t] > 0) slot_left[k][t]--;
        end

        // dispatch
        case (ready_mode[k])
          0: dsp_ready[k] = 1'b0;
          1: dsp_ready[k] = 1'b1;
          default: dsp_ready[k] = int'($urandom_range(99, 0)) < ready_rate;
        endcase
        if (dsp_valid[k] && dsp_ready[k]) begin
          s = -1;
          for (int t = 0; t < SLOTS; t++) begin
            if (!slot_busy[k][t] && s < 0) s = t;
          end
          if (s < 0) begin
            fail($sformatf("core %0d holds more than %0d tasks", k, SLOTS));
          end else begin
            slot_busy[k][s] = 1'b1;
            slot_frame[k][s] = int'(dsp_data[k][315:307]);
            slot_left[k][s] = int'($urandom_range(duration_max, duration_min));
            slot_age[k][s] = int'(taken[k]);
            held[k]++;
            taken[k]++;
          end
        end
      end
    end
  end

endmodule
