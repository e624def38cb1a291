module csu_tb;

  localparam int QUEUE_DEPTH = 28;
  // flit serials also turn over the top bits of their field, which would otherwise stay low in every frame of a run
  localparam int unsigned SERIAL_STEP = 32'h1000_0001;
  localparam int ADMISSION_LIMIT = 128 + QUEUE_DEPTH * 8;
  localparam longint CYCLE_LIMIT = 400000;

  localparam bit [7:0] LINK_CTRL = 8'h00;
  localparam bit [7:0] LANE_ENABLE = 8'h01;
  localparam bit [7:0] RESERVE_SIZE = 8'h02;
  localparam bit [7:0] ERROR_FLAGS = 8'h03;
  localparam bit [7:0] BIST_CTRL = 8'h04;
  localparam bit [7:0] BIST_STATUS = 8'h05;
  localparam bit [7:0] OCCUPANCY = 8'h06;
  localparam bit [7:0] HASH_ENTRY = 8'h40;

  localparam int DONE = 2;
  localparam int ABORTED = 3;
  localparam int DROPPED = 0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic rx_valid;
  logic [255:0] rx_flit;
  logic [3:0] rx_credit;
  logic rx_link;
  logic tx_valid;
  logic [255:0] tx_flit;
  logic tx_credit;
  logic tx_link;

  logic dsp_valid [8];
  logic dsp_ready [8];
  logic [319:0] dsp_data [8];
  logic end_valid [8];
  logic end_ready [8];
  logic [8:0] end_frame [8];
  logic end_spawn [8];
  logic [255:0] end_flit [8];

  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  csu_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rx_valid          (rx_valid),
    .rx_flit           (rx_flit),
    .rx_credit         (rx_credit),
    .rx_link           (rx_link),
    .tx_valid          (tx_valid),
    .tx_flit           (tx_flit),
    .tx_credit         (tx_credit),
    .tx_link           (tx_link),
    .core0_dsp_valid   (dsp_valid[0]),
    .core0_dsp_ready   (dsp_ready[0]),
    .core0_dsp_data    (dsp_data[0]),
    .core0_end_valid   (end_valid[0]),
    .core0_end_ready   (end_ready[0]),
    .core0_end_frame   (end_frame[0]),
    .core0_end_spawn   (end_spawn[0]),
    .core0_end_flit    (end_flit[0]),
    .core1_dsp_valid   (dsp_valid[1]),
    .core1_dsp_ready   (dsp_ready[1]),
    .core1_dsp_data    (dsp_data[1]),
    .core1_end_valid   (end_valid[1]),
    .core1_end_ready   (end_ready[1]),
    .core1_end_frame   (end_frame[1]),
    .core1_end_spawn   (end_spawn[1]),
    .core1_end_flit    (end_flit[1]),
    .core2_dsp_valid   (dsp_valid[2]),
    .core2_dsp_ready   (dsp_ready[2]),
    .core2_dsp_data    (dsp_data[2]),
    .core2_end_valid   (end_valid[2]),
    .core2_end_ready   (end_ready[2]),
    .core2_end_frame   (end_frame[2]),
    .core2_end_spawn   (end_spawn[2]),
    .core2_end_flit    (end_flit[2]),
    .core3_dsp_valid   (dsp_valid[3]),
    .core3_dsp_ready   (dsp_ready[3]),
    .core3_dsp_data    (dsp_data[3]),
    .core3_end_valid   (end_valid[3]),
    .core3_end_ready   (end_ready[3]),
    .core3_end_frame   (end_frame[3]),
    .core3_end_spawn   (end_spawn[3]),
    .core3_end_flit    (end_flit[3]),
    .core4_dsp_valid   (dsp_valid[4]),
    .core4_dsp_ready   (dsp_ready[4]),
    .core4_dsp_data    (dsp_data[4]),
    .core4_end_valid   (end_valid[4]),
    .core4_end_ready   (end_ready[4]),
    .core4_end_frame   (end_frame[4]),
    .core4_end_spawn   (end_spawn[4]),
    .core4_end_flit    (end_flit[4]),
    .core5_dsp_valid   (dsp_valid[5]),
    .core5_dsp_ready   (dsp_ready[5]),
    .core5_dsp_data    (dsp_data[5]),
    .core5_end_valid   (end_valid[5]),
    .core5_end_ready   (end_ready[5]),
    .core5_end_frame   (end_frame[5]),
    .core5_end_spawn   (end_spawn[5]),
    .core5_end_flit    (end_flit[5]),
    .core6_dsp_valid   (dsp_valid[6]),
    .core6_dsp_ready   (dsp_ready[6]),
    .core6_dsp_data    (dsp_data[6]),
    .core6_end_valid   (end_valid[6]),
    .core6_end_ready   (end_ready[6]),
    .core6_end_frame   (end_frame[6]),
    .core6_end_spawn   (end_spawn[6]),
    .core6_end_flit    (end_flit[6]),
    .core7_dsp_valid   (dsp_valid[7]),
    .core7_dsp_ready   (dsp_ready[7]),
    .core7_dsp_data    (dsp_data[7]),
    .core7_end_valid   (end_valid[7]),
    .core7_end_ready   (end_ready[7]),
    .core7_end_frame   (end_frame[7]),
    .core7_end_spawn   (end_spawn[7]),
    .core7_end_flit    (end_flit[7]),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  csu_tb_scoreboard #(.QUEUE_DEPTH(QUEUE_DEPTH), .SERIAL_STEP(SERIAL_STEP)) u_scoreboard (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_valid   (rx_valid),
    .rx_flit    (rx_flit),
    .rx_credit  (rx_credit),
    .rx_link    (rx_link),
    .tx_valid   (tx_valid),
    .tx_flit    (tx_flit),
    .tx_link    (tx_link),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_data   (dsp_data),
    .end_valid  (end_valid),
    .end_ready  (end_ready),
    .end_frame  (end_frame),
    .end_spawn  (end_spawn),
    .end_flit   (end_flit)
  );

  csu_tb_router #(.SERIAL_STEP(SERIAL_STEP)) u_router (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_valid   (rx_valid),
    .rx_flit    (rx_flit),
    .rx_credit  (rx_credit),
    .rx_link    (rx_link),
    .tx_valid   (tx_valid),
    .tx_flit    (tx_flit),
    .tx_credit  (tx_credit),
    .tx_link    (tx_link)
  );

  csu_tb_cores u_cores (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_data   (dsp_data),
    .end_valid  (end_valid),
    .end_ready  (end_ready),
    .end_frame  (end_frame),
    .end_spawn  (end_spawn),
    .end_flit   (end_flit)
  );

  csu_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  real period_ns = 1.111;
  real high_ns = 0.555;
  real low_ns = 0.556;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // the design's own assertions hold only once the power-up reset has reached every register,
  // and netlist runs start from random or all-ones register values
  initial begin
    $assertoff;
    @(posedge core_rst_n);
    $asserton;
  end

  // ring_clk runs at 8 ns with a phase unrelated to core_clk
  initial begin
    #(0.37);
    forever begin
      #(4.0) ring_clk = 1'b1;
      #(4.0) ring_clk = 1'b0;
    end
  end

  // register model
  bit [31:0] model_link = 32'h0;
  bit [31:0] model_lanes = 32'hFF;
  bit [31:0] model_reserve = 32'd64;
  bit [5:0] model_hash [64];

  int errors = 0;
  bit bist_accepted = 1'b0;
  bit finishing = 1'b0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at core cycle %0d: %s", u_scoreboard.cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_scoreboard.errors + u_router.errors + u_cores.errors + u_ring.errors;
  endfunction

  function automatic void model_defaults();
    model_link = 32'h0;
    model_lanes = 32'hFF;
    model_reserve = 32'd64;
    for (int i = 0; i < 64; i++) model_hash[i] = 6'(i);
  endfunction

  function automatic int lane_count(bit [7:0] mask);
    int n = 0;
    for (int k = 0; k < 8; k++) n += mask[k];
    return n;
  endfunction

  function automatic bit assigned(bit [7:0] address);
    return address <= OCCUPANCY || address >= HASH_ENTRY && address < HASH_ENTRY + 64;
  endfunction

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("FIGURE cycles %0d", u_scoreboard.cycle);
    $display("tasks accepted %0d, dispatched %0d, ended %0d, spawns sent %0d, flits dropped %0d, lost to reset %0d",
             u_scoreboard.accepted, u_scoreboard.dispatched, u_scoreboard.ended, u_scoreboard.sent,
             u_scoreboard.dropped, u_scoreboard.lost);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // registers through the ring
  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    int status;
    bit [31:0] value;
    bit [31:0] expected;
    bit check;
    check = 1'b1;
    expected = '0;
    if (address == LINK_CTRL) u_scoreboard.link_begin();
    if (address == LANE_ENABLE) u_scoreboard.lanes_begin(data[7:0]);
    if (address == RESERVE_SIZE && data >= 8 && data <= 64) u_scoreboard.reserve_begin(int'(data));
    if (address >= HASH_ENTRY && address < HASH_ENTRY + 64) u_scoreboard.hash_begin(int'(address - HASH_ENTRY), data[5:0]);
    u_ring.access(2'd1, address, data, status, value);
    if (!assigned(address)) begin
      if (status != ABORTED) fail($sformatf("write to unassigned address %02x ended with status %0d", address, status));
      return;
    end
    if (status != DONE) begin
      fail($sformatf("write of %08x to address %02x ended with status %0d", data, address, status));
      return;
    end
    case (address)
      LINK_CTRL: begin
        model_link = data & 32'h3;
        expected = model_link;
        u_scoreboard.link_end(model_link[1:0]);
      end
      LANE_ENABLE: begin
        model_lanes = data & 32'hFF;
        expected = model_lanes;
        u_scoreboard.lanes_end(model_lanes[7:0]);
      end
      RESERVE_SIZE: begin
        if (data >= 8 && data <= 64) begin
          model_reserve = data;
          u_scoreboard.reserve_end(int'(data), 600);
        end else begin
          u_scoreboard.flags_seen[0] = 1'b1;
        end
        expected = model_reserve;
      end
      ERROR_FLAGS: begin
        u_scoreboard.flags_seen &= ~data[2:0];
        expected = {29'd0, u_scoreboard.flags_seen};
      end
      BIST_CTRL: begin
        check = 1'b0;
        bist_accepted = value[0];
        if (!value[0]) u_scoreboard.flags_seen[1] = 1'b1;
      end
      BIST_STATUS, OCCUPANCY: check = 1'b0;
      default: begin
        model_hash[address - HASH_ENTRY] = data[5:0];
        expected = {26'd0, data[5:0]};
        u_scoreboard.hash_end(int'(address - HASH_ENTRY), data[5:0]);
      end
    endcase
    if (check && value != expected)
      fail($sformatf("write of %08x to address %02x answered %08x, expected %08x", data, address, value, expected));
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value, input bit check = 1'b1);
    int status;
    bit [31:0] expected;
    u_ring.access(2'd0, address, 32'd0, status, value);
    if (!assigned(address)) begin
      if (status != ABORTED) fail($sformatf("read of unassigned address %02x ended with status %0d", address, status));
      return;
    end
    if (status != DONE) begin
      fail($sformatf("read of address %02x ended with status %0d", address, status));
      return;
    end
    if (!check) return;
    case (address)
      LINK_CTRL: expected = model_link;
      LANE_ENABLE: expected = model_lanes;
      RESERVE_SIZE: expected = model_reserve;
      ERROR_FLAGS: expected = {29'd0, u_scoreboard.flags_seen};
      BIST_CTRL: expected = '0;
      BIST_STATUS, OCCUPANCY: return;
      default: expected = {26'd0, model_hash[address - HASH_ENTRY]};
    endcase
    if (value != expected) fail($sformatf("read of address %02x gave %08x, expected %08x", address, value, expected));
  endtask

  task automatic check_registers(bit all_entries);
    bit [31:0] value;
    reg_read(LINK_CTRL, value);
    reg_read(LANE_ENABLE, value);
    reg_read(RESERVE_SIZE, value);
    reg_read(ERROR_FLAGS, value);
    reg_read(BIST_CTRL, value);
    for (int i = 0; i < 64; i++) begin
      if (all_entries || i % 9 == 0) reg_read(HASH_ENTRY + 8'(i), value);
    end
  endtask

  // frames in use under traffic are bounded by the tasks held around the read
  task automatic check_occupancy();
    bit [31:0] value;
    longint ended_before;
    longint inflight_after;
    longint ended_after;
    ended_before = u_scoreboard.ended;
    cycles(16);
    reg_read(OCCUPANCY, value);
    inflight_after = u_scoreboard.inflight;
    ended_after = u_scoreboard.ended;
    if (longint'(value[9:0]) > inflight_after + (ended_after - ended_before))
      fail($sformatf("OCCUPANCY gives %0d frames in use, at most %0d tasks were held", value[9:0], inflight_after + (ended_after - ended_before)));
    if (value[22:16] > 64) fail($sformatf("OCCUPANCY gives %0d reservations", value[22:16]));
    if (value[15:10] != 0 || value[31:23] != 0) fail($sformatf("OCCUPANCY unused bits set: %08x", value));
  endtask

  // every task held at a core, so each accepted task holds exactly one frame
  task automatic check_occupancy_held(int total);
    bit [31:0] value;
    longint start;
    int running;
    u_router.rx_budget = total - int'(u_scoreboard.inflight);
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while ((u_router.rx_budget != 0 || u_scoreboard.pending_flit.num() != 0) && u_scoreboard.cycle < start + 3000)
      @(negedge core_clk);
    u_router.rx_rate = 0;
    cycles(20);
    reg_read(OCCUPANCY, value);
    running = u_scoreboard.running_total();
    if (u_scoreboard.pending_flit.num() != 0 || u_scoreboard.inflight != total) begin
      fail($sformatf("%0d of %0d tasks held at the cores, %0d not dispatched", running, total, u_scoreboard.pending_flit.num()));
    end else begin
      if (int'(value[9:0]) != total)
        fail($sformatf("OCCUPANCY gives %0d frames in use with %0d tasks running at the cores", value[9:0], total));
      if (int'(value[22:16]) < running || value[22:16] > 64 || running == 64 && value[22:16] != 64)
        fail($sformatf("OCCUPANCY gives %0d reservations with %0d tasks running at the cores", value[22:16], running));
    end
  endtask

  // resets
  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
    model_defaults();
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!core_rst_n || u_scoreboard.reset_rise < u_scoreboard.reset_fall || u_scoreboard.cycle < u_scoreboard.reset_rise + 6)
      @(negedge core_clk);
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || u_ring.reset_rise < u_ring.reset_fall || u_ring.edges < u_ring.reset_rise + 6) @(negedge ring_clk);
  endtask

  task automatic links_up();
    reg_write(LINK_CTRL, 32'h3);
    cycles(40);
  endtask

  task automatic start_up();
    model_defaults();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    while (u_ring.edges < 6 || u_scoreboard.cycle < 12) @(negedge core_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_core_ready();
    wait_ring_ready();
    links_up();
  endtask

  // traffic settings
  task automatic traffic_full();
    u_router.rx_rate = 100;
    u_router.rx_budget = -1;
    u_router.tx_drain_rate = 100;
    u_router.tx_stall = 1'b0;
    u_cores.duration_min = 1;
    u_cores.duration_max = 12;
    u_cores.spawn_rate = 100;
    for (int k = 0; k < 8; k++) begin
      u_cores.ready_mode[k] = 1;
      u_cores.hold[k] = 1'b0;
    end
  endtask

  task automatic traffic_mixed();
    u_router.rx_rate = 80;
    u_router.rx_budget = -1;
    u_router.tx_drain_rate = 80;
    u_router.tx_stall = 1'b0;
    u_cores.duration_min = 2;
    u_cores.duration_max = 30;
    u_cores.spawn_rate = 80;
    u_cores.ready_rate = 70;
    for (int k = 0; k < 8; k++) begin
      u_cores.ready_mode[k] = 2;
      u_cores.hold[k] = 1'b0;
    end
  endtask

  function automatic bit block_empty();
    return u_scoreboard.pending_flit.num() == 0 && u_scoreboard.running_total() == 0 && u_scoreboard.expect_flit.num() == 0;
  endfunction

  task automatic report_state();
    int offered [8];
    for (int k = 0; k < 8; k++) offered[k] = 0;
    foreach (u_scoreboard.offer_lane[serial]) offered[u_scoreboard.offer_lane[serial]]++;
    for (int k = 0; k < 8; k++)
      $display("  lane %0d: dsp_valid %0d, running %0d, dispatched %0d, waiting tasks seen on its port %0d",
               k, dsp_valid[k], u_scoreboard.running[k], u_scoreboard.lane_dispatched[k], offered[k]);
    $display("  LANE_ENABLE %02x, RESERVE_SIZE %0d, LINK_CTRL %0d, router holds %0d receive credits",
             model_lanes[7:0], model_reserve, model_link, u_router.rx_credits);
  endtask

  task automatic drain(string where);
    longint start;
    start = u_scoreboard.cycle;
    u_router.rx_rate = 0;
    u_router.tx_stall = 1'b0;
    u_router.tx_drain_rate = 100;
    u_cores.duration_min = 1;
    u_cores.duration_max = 4;
    for (int k = 0; k < 8; k++) begin
      u_cores.ready_mode[k] = 1;
      u_cores.hold[k] = 1'b0;
    end
    while (!block_empty() && u_scoreboard.cycle < start + 20000) @(negedge core_clk);
    if (!block_empty()) begin
      fail($sformatf("%s: block did not drain, %0d tasks waiting, %0d running, %0d spawns unsent", where,
                     u_scoreboard.pending_flit.num(), u_scoreboard.running_total(), u_scoreboard.expect_flit.num()));
      report_state();
    end
    cycles(40);
  endtask

  // conservation of frames, credits and reservations at a quiet point
  task automatic quiet_check(string where);
    bit [31:0] value;
    longint start;
    int limit;
    drain(where);
    if (model_link[0]) begin
      start = u_scoreboard.cycle;
      while (u_scoreboard.cycle < u_scoreboard.last_credit_cycle + 30 && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
      if (u_router.rx_credits != 64 || u_scoreboard.credits != 64)
        fail($sformatf("%s: router holds %0d receive credits at a quiet point, expected 64", where, u_router.rx_credits));
    end
    if (model_link[1]) begin
      cycles(30);
      if (u_router.tx_pending != 0 || u_router.tx_occupancy != 0 || u_router.tx_block_credits != u_router.tx_depth)
        fail($sformatf("%s: send credits not all returned: %0d pending, %0d buffered", where, u_router.tx_pending, u_router.tx_occupancy));
    end
    reg_read(OCCUPANCY, value);
    if (value[9:0] != 0) fail($sformatf("%s: OCCUPANCY gives %0d frames in use in an empty block", where, value[9:0]));
    limit = (int'(model_reserve) / 8) * lane_count(model_lanes[7:0]);
    if (limit > int'(model_reserve)) limit = int'(model_reserve);
    if (int'(value[22:16]) > limit)
      fail($sformatf("%s: OCCUPANCY gives %0d reservations in an empty block, at most %0d allowed", where, value[22:16], limit));
  endtask

  // in an empty block each bank hands out its lowest free frames, apart from the two it already holds in registers
  // the cores hold the first tasks until every flit has its frame, so no frame is freed during the check
  task automatic check_lowest_frames(string where, int total);
    int taken [2];
    int rank_limit;
    longint start;
    for (int f = 0; f < 512; f++) u_scoreboard.frame_seen[f] = 1'b0;
    u_scoreboard.frame_log = 1'b1;
    for (int k = 0; k < 8; k++) begin
      u_cores.hold[k] = 1'b1;
      u_cores.ready_mode[k] = 1;
    end
    u_router.rx_budget = total;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while (u_router.rx_budget != 0 && u_scoreboard.cycle < start + 3000) @(negedge core_clk);
    u_router.rx_rate = 0;
    cycles(80);
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
    start = u_scoreboard.cycle;
    while (u_scoreboard.pending_flit.num() != 0 && u_scoreboard.cycle < start + 5000) @(negedge core_clk);
    u_scoreboard.frame_log = 1'b0;
    if (u_router.rx_budget != 0 || u_scoreboard.pending_flit.num() != 0) begin
      fail($sformatf("%s: %0d of %0d tasks still waiting for dispatch", where, u_scoreboard.pending_flit.num() + u_router.rx_budget, total));
    end else begin
      for (int b = 0; b < 2; b++) taken[b] = 0;
      for (int f = 0; f < 512; f++) taken[f % 2] += u_scoreboard.frame_seen[f];
      for (int f = 0; f < 512; f++) begin
        rank_limit = taken[f % 2] - 2;
        if (f / 2 < rank_limit && !u_scoreboard.frame_seen[f])
          fail($sformatf("%s: frame %0d was passed over while bank %0d handed out %0d frames", where, f, f % 2, taken[f % 2]));
      end
    end
    drain(where);
  endtask

  // every queue filled behind its stalled core and worked through while tasks keep arriving,
  // then emptied in priority and age order once nothing else can arrive
  task automatic backlog_order(string where);
    int total;
    int logged;
    int room;
    longint start;
    drain(where);

    // filled behind stalled cores
    for (int k = 0; k < 8; k++) u_cores.ready_mode[k] = 0;
    u_router.rx_budget = -1;
    u_router.rx_rate = 100;
    wait_full(where);

    // cores at half rate while tasks keep arriving, so full queues keep freeing and refilling entries
    u_cores.ready_rate = 50;
    for (int k = 0; k < 8; k++) u_cores.ready_mode[k] = 2;
    cycles(2000);

    // no arrivals, and cores stopped with a few lane places to spare, so every waiting task
    // settles in a lane behind its stalled core
    u_router.rx_rate = 0;
    room = 8 * (QUEUE_DEPTH + 4) - 16;
    start = u_scoreboard.cycle;
    while (u_scoreboard.pending_flit.num() > room && u_scoreboard.cycle < start + 3000) @(negedge core_clk);
    for (int k = 0; k < 8; k++) begin
      u_cores.ready_mode[k] = 0;
      u_scoreboard.order_priority[k].delete();
      u_scoreboard.order_index[k].delete();
    end
    cycles(200);

    // the first four tasks of a lane were committed before the rest arrived, as in order_stall
    total = u_scoreboard.pending_flit.num();
    u_scoreboard.order_log = 1'b1;
    for (int k = 0; k < 8; k++) u_cores.ready_mode[k] = 1;
    start = u_scoreboard.cycle;
    logged = 0;
    while (logged < total && u_scoreboard.cycle < start + 3000) begin
      @(negedge core_clk);
      logged = 0;
      for (int k = 0; k < 8; k++) logged += u_scoreboard.order_priority[k].size();
    end
    u_scoreboard.order_log = 1'b0;
    if (logged != total) fail($sformatf("%s: %0d of %0d waiting tasks dispatched", where, logged, total));

    for (int k = 0; k < 8; k++) begin
      for (int i = 4; i < u_scoreboard.order_priority[k].size(); i++) begin
        for (int j = i + 1; j < u_scoreboard.order_priority[k].size(); j++) begin
          if (ordered_before(u_scoreboard.order_priority[k][j], u_scoreboard.order_index[k][j],
                             u_scoreboard.order_priority[k][i], u_scoreboard.order_index[k][i]))
            fail($sformatf("%s: lane %0d dispatched task %0d (priority %0d, arrival %0d) before task %0d (priority %0d, arrival %0d)",
                           where, k, i, u_scoreboard.order_priority[k][i], u_scoreboard.order_index[k][i],
                           j, u_scoreboard.order_priority[k][j], u_scoreboard.order_index[k][j]));
        end
      end
    end
  endtask

  // in an empty block a disabled lane gives back every reservation, and a lower RESERVE_SIZE
  // brings each enabled lane down to its allowance before any task needs one
  task automatic idle_returns(string where);
    reg_write(LANE_ENABLE, 32'hFE);
    quiet_check($sformatf("%s, lane 0 disabled", where));
    reg_write(RESERVE_SIZE, 32'd8);
    quiet_check($sformatf("%s, RESERVE_SIZE 8", where));
    reg_write(LANE_ENABLE, 32'hFF);
    reg_write(RESERVE_SIZE, 32'd64);
  endtask

  // spawns from every core to each of the 64 hash entries
  task automatic home_sweep(string where);
    longint start;
    int fewest;
    traffic_full();
    for (int k = 0; k < 8; k++) u_cores.sweep_entry[k] = 0;
    u_cores.home_sweep = 1'b1;
    start = u_scoreboard.cycle;
    fewest = 0;
    while (fewest < 64 && u_scoreboard.cycle < start + 5000) begin
      @(negedge core_clk);
      fewest = 64;
      for (int k = 0; k < 8; k++) begin
        if (u_cores.sweep_entry[k] < fewest) fewest = u_cores.sweep_entry[k];
      end
    end
    u_cores.home_sweep = 1'b0;
    if (fewest < 64) fail($sformatf("%s: a core ended only %0d of the 64 spawns of the hash sweep", where, fewest));
    drain(where);
  endtask

  // tests
  task automatic test_workload();
    longint accepted_start;
    longint dispatched_start;
    longint window;
    longint accept_permille;
    longint dispatch_permille;
    window = 4000;
    start_up();
    traffic_full();
    u_cores.duration_max = 8;
    cycles(2000);
    accepted_start = u_scoreboard.accepted;
    dispatched_start = u_scoreboard.dispatched;
    fork
      cycles(int'(window));
      begin
        cycles(1000);
        check_occupancy();
      end
    join
    accept_permille = (u_scoreboard.accepted - accepted_start) * 1000 / window;
    dispatch_permille = (u_scoreboard.dispatched - dispatched_start) * 1000 / window;
    $display("FIGURE accept_permille %0d", accept_permille);
    $display("FIGURE dispatch_permille %0d", dispatch_permille);
    $display("FIGURE workload_end_ns %0d", $time);
    if (accept_permille < 900) fail($sformatf("%0d flits accepted per 1000 cycles, below 900", accept_permille));
    if (dispatch_permille < 900) fail($sformatf("%0d tasks dispatched per 1000 cycles, below 900", dispatch_permille));

    // after the measured window
    traffic_mixed();
    for (int i = 0; i < 64; i++) reg_write(HASH_ENTRY + 8'(i), 32'((i * 37 + 11) % 64));
    backlog_order("workload backlog");
    quiet_check("workload");
    idle_returns("workload");
    home_sweep("workload, hash pointer on entry 0");

    // the table is rewritten from entry 63 down, so after each write the hash pointer rests on an entry that already
    // holds its value, and a lane copy that takes the bytes that follow at the pointer sends a wrong home id
    for (int i = 63; i >= 0; i--) reg_write(HASH_ENTRY + 8'(i), 32'((i * 21 + 5) % 64));
    reg_write(LANE_ENABLE, 32'hFF);
    home_sweep("workload, hash table written downwards");
    check_lowest_frames("workload", 160);
  endtask

  task automatic watch_start(int count);
    u_scoreboard.watch_serial = u_router.rx_serial;
    u_scoreboard.watch_count = count;
    u_scoreboard.watch_offered = 0;
    u_scoreboard.watch_worst = -1;
    u_scoreboard.watch_lanes = 8'h00;
    for (int i = 0; i < 8; i++) u_scoreboard.watch_cycles[i] = -1;
  endtask

  task automatic watch_check(string where, bit [7:0] busy, inout longint worst);
    if (u_scoreboard.watch_offered != u_scoreboard.watch_count) begin
      fail($sformatf("%s: %0d of %0d tasks offered in time", where, u_scoreboard.watch_offered, u_scoreboard.watch_count));
    end else begin
      if (u_scoreboard.watch_worst > worst) worst = u_scoreboard.watch_worst;
      if (u_scoreboard.watch_worst > 14) fail($sformatf("%s: offered after %0d cycles", where, u_scoreboard.watch_worst));
      if ((u_scoreboard.watch_lanes & busy) != 0)
        fail($sformatf("%s: offered on lanes %02x, lanes %02x busy", where, u_scoreboard.watch_lanes, busy));
    end
  endtask

  // only the busy lanes are enabled while they are filled, so every flit goes to them
  task automatic stock_lanes(bit [7:0] busy, int count);
    reg_write(LANE_ENABLE, 32'(busy));
    u_router.rx_budget = count * lane_count(busy);
    u_router.rx_rate = 100;
    while (u_router.rx_budget != 0) @(negedge core_clk);
    cycles(60);
    reg_write(LANE_ENABLE, 32'hFF);
    cycles(100);
  endtask

  // each busy core holds its allowance of tasks and ends one on demand, so its lane reads the next frame ahead a fixed
  // number of cycles later, and the bursts are swept across that read
  task automatic readahead_sweep(bit [7:0] busy, bit spread, inout longint worst);
    int probes;
    probes = 0;
    for (int k = 0; k < 8; k++) u_cores.hold[k] = busy[k];
    stock_lanes(busy, 24);
    for (int burst = 1; burst <= 4; burst++) begin
      for (int phase = 0; phase < 12; phase++) begin
        if (probes % 12 == 11) stock_lanes(busy, 12);
        probes++;
        for (int k = 0; k < 8; k++) begin
          if (busy[k]) u_cores.end_now[k] = 1;
        end
        cycles(phase);
        watch_start(burst);
        u_router.rx_rate = 100;
        for (int i = 0; i < burst; i++) begin
          u_router.rx_budget = 1;
          cycles(spread ? int'($urandom_range(6, 1)) : 1);
        end
        cycles(40);
        watch_check($sformatf("burst of %0d, phase %0d, busy lanes %02x", burst, phase, busy), busy, worst);
        cycles(30);
      end
    end
    drain("idle_latency");
  endtask

  // bursts of three whose last spawn comes six cycles after the first, which the middle one can push into the
  // bank of the first one's read
  task automatic burst_six_sweep(bit [7:0] busy, inout longint worst);
    int probes;
    probes = 0;
    for (int k = 0; k < 8; k++) u_cores.hold[k] = busy[k];
    stock_lanes(busy, 24);
    for (int middle = 1; middle <= 5; middle++) begin
      for (int phase = 0; phase < 12; phase++) begin
        if (probes % 12 == 11) stock_lanes(busy, 12);
        probes++;
        for (int k = 0; k < 8; k++) begin
          if (busy[k]) u_cores.end_now[k] = 1;
        end
        cycles(phase);
        watch_start(3);
        u_router.rx_rate = 100;
        u_router.rx_budget = 1;
        cycles(middle);
        u_router.rx_budget = 1;
        cycles(6 - middle);
        u_router.rx_budget = 1;
        cycles(40);
        watch_check($sformatf("burst of 3 at 0, %0d and 6 cycles, phase %0d, busy lanes %02x", middle, phase, busy), busy, worst);
        cycles(30);
      end
    end
    drain("idle_latency");
  endtask

  // every lane but one holds a backlog and reads ahead, and the spawns that follow the first one go to the same idle
  // lane, which then holds more than one task before the first one's frame is read
  // only the first spawn is held to the limit, because the others reach a lane that is no longer idle
  task automatic lone_lane_sweep(int idle, inout longint worst);
    bit [7:0] busy;
    int probes;
    int gap;
    busy = ~(8'd1 << idle);
    probes = 0;
    for (int k = 0; k < 8; k++) u_cores.hold[k] = busy[k];
    stock_lanes(busy, 24);
    for (int follow = 0; follow < 3; follow++) begin
      gap = follow == 1 ? 2 : 1;
      for (int phase = 0; phase < 12; phase++) begin
        if (probes % 12 == 11) stock_lanes(busy, 12);
        probes++;
        for (int k = 0; k < 8; k++) begin
          if (busy[k]) u_cores.end_now[k] = 1;
        end
        cycles(phase);
        watch_start(1);
        u_router.rx_rate = 100;
        u_router.rx_budget = 1;
        cycles(gap);
        u_router.rx_budget = 1;
        if (follow == 2) begin
          cycles(1);
          u_router.rx_budget = 1;
        end
        cycles(40);
        watch_check($sformatf("first of a burst at %s cycles to idle lane %0d, phase %0d",
                              follow == 2 ? "0, 1 and 2" : $sformatf("0 and %0d", gap), idle, phase), busy, worst);
        cycles(30);
      end
    end
    drain("idle_latency");
  endtask

  // spawns in consecutive cycles into the idle lanes of one arm while the other arm's lanes read ahead
  // an arm's frame bus carries one frame every two cycles, so this case misses the 14-cycle limit by design, and the
  // cycles are kept by place in the burst and printed rather than checked
  task automatic one_arm_sweep(bit [7:0] busy, int burst, inout longint worst [4]);
    int unsigned first_serial;
    longint start;
    string where;
    for (int k = 0; k < 8; k++) u_cores.hold[k] = busy[k];
    stock_lanes(busy, 24);
    for (int phase = 0; phase < 12; phase++) begin
      for (int k = 0; k < 8; k++) begin
        if (busy[k]) u_cores.end_now[k] = 1;
      end
      cycles(phase);
      where = $sformatf("one-arm burst of %0d, phase %0d, busy lanes %02x", burst, phase, busy);
      first_serial = u_router.rx_serial;
      watch_start(burst);
      u_router.rx_budget = burst;
      u_router.rx_rate = 100;
      while (u_router.rx_budget != 0) @(negedge core_clk);
      cycles(1);
      if (!u_scoreboard.pending_cycle.exists(first_serial) || u_router.last_sent_edge - u_scoreboard.pending_cycle[first_serial] != burst - 1)
        fail($sformatf("%s: flits not sent in consecutive cycles", where));
      start = u_scoreboard.cycle;
      while (u_scoreboard.watch_offered < burst && u_scoreboard.cycle < start + 200) @(negedge core_clk);

      // one idle lane per spawn
      if (u_scoreboard.watch_offered != burst) begin
        fail($sformatf("%s: %0d of %0d tasks offered", where, u_scoreboard.watch_offered, burst));
      end else if ((u_scoreboard.watch_lanes & busy) != 0 || lane_count(u_scoreboard.watch_lanes) != burst) begin
        fail($sformatf("%s: offered on lanes %02x", where, u_scoreboard.watch_lanes));
      end else begin
        for (int i = 0; i < burst; i++) begin
          if (u_scoreboard.watch_cycles[i] > worst[i]) worst[i] = u_scoreboard.watch_cycles[i];
        end
      end
      cycles(40);
    end
    drain("idle_latency");
  endtask

  task automatic one_arm_bursts();
    longint four [4];
    longint two [4];
    longint figure;
    for (int i = 0; i < 4; i++) begin
      four[i] = 0;
      two[i] = 0;
    end
    u_cores.spawn_rate = 0;
    u_router.rx_rate = 0;
    for (int sweep = 0; sweep < 4; sweep++) begin
      u_cores.duration_min = 2;
      u_cores.duration_max = 6;
      case (sweep)
        0: one_arm_sweep(8'hF0, 4, four);
        1: one_arm_sweep(8'h0F, 4, four);
        2: one_arm_sweep(8'hF0, 2, two);
        default: one_arm_sweep(8'h0F, 2, two);
      endcase
    end
    figure = 0;
    for (int i = 0; i < 4; i++) begin
      if (four[i] > figure) figure = four[i];
    end
    $display("FIGURE one_arm_burst_cycles %0d", figure);
    $display("FIGURE one_arm_pair_cycles %0d", two[0] > two[1] ? two[0] : two[1]);
    $display("one arm idle, worst cycles by place in the burst: four spawns %0d, %0d, %0d and %0d, two spawns %0d and %0d",
             four[0], four[1], four[2], four[3], two[0], two[1]);
  endtask

  // single tasks into an idle block, each ended before the next arrives, so every lane is tied
  task automatic lane_rotation(int count);
    int lane [$];
    longint start;
    longint taken_before [8];
    int next;
    u_router.rx_rate = 0;
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < 8; k++) taken_before[k] = u_scoreboard.lane_dispatched[k];
      u_router.rx_budget = 1;
      u_router.rx_rate = 100;
      start = u_scoreboard.cycle;
      while (u_scoreboard.running_total() == 0 && u_scoreboard.cycle < start + 100) @(negedge core_clk);
      u_router.rx_rate = 0;
      for (int k = 0; k < 8; k++) begin
        if (u_scoreboard.lane_dispatched[k] != taken_before[k]) lane.push_back(k);
      end
      if (lane.size() != i + 1) begin
        fail($sformatf("lane rotation: task %0d was not dispatched on one lane", i));
        return;
      end
      while (u_scoreboard.running_total() != 0 && u_scoreboard.cycle < start + 200) @(negedge core_clk);
      cycles(20);
    end

    // arms in turn, and round robin within an arm
    for (int i = 1; i < count; i++) begin
      if (lane[i] / 4 == lane[i - 1] / 4)
        fail($sformatf("lane rotation: tasks %0d and %0d both went to the arm of lanes %0d to %0d", i - 1, i, lane[i] / 4 * 4, lane[i] / 4 * 4 + 3));
      if (i >= 2) begin
        next = lane[i - 2] / 4 * 4 + (lane[i - 2] + 1) % 4;
        if (lane[i] != next)
          fail($sformatf("lane rotation: task %0d went to lane %0d after lane %0d, expected lane %0d", i, lane[i], lane[i - 2], next));
      end
    end
  endtask

  // flits in consecutive cycles into an idle block whose cores take no task, so each descriptor is chosen in the cycle
  // in which the one before it is sent, and no frame is released
  task automatic lane_choice_burst(int count);
    int unsigned first_serial;
    longint base;
    longint start;
    int lane [$];
    int held [8];
    int last [2];
    int logged;
    int minimum;
    int arm;
    int expected;
    string order;
    drain("idle_latency");
    for (int k = 0; k < 8; k++) begin
      u_cores.hold[k] = 1'b0;
      u_cores.ready_mode[k] = 0;
      u_scoreboard.order_priority[k].delete();
      u_scoreboard.order_index[k].delete();
    end
    base = u_scoreboard.accepted;
    first_serial = u_router.rx_serial;
    u_router.rx_budget = count;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while (u_router.rx_budget != 0 && u_scoreboard.cycle < start + 200) @(negedge core_clk);
    u_router.rx_rate = 0;
    cycles(40);
    if (u_router.rx_budget != 0 || u_router.last_sent_edge - u_scoreboard.pending_cycle[first_serial] != count - 1) begin
      fail($sformatf("lane choice: %0d flits not sent in consecutive cycles", count));
      return;
    end

    // lane of each descriptor, from the order in which the cores take the tasks
    u_scoreboard.order_log = 1'b1;
    for (int k = 0; k < 8; k++) u_cores.ready_mode[k] = 1;
    start = u_scoreboard.cycle;
    logged = 0;
    while (logged < count && u_scoreboard.cycle < start + 1000) begin
      @(negedge core_clk);
      logged = 0;
      for (int k = 0; k < 8; k++) logged += u_scoreboard.order_index[k].size();
    end
    u_scoreboard.order_log = 1'b0;
    for (int i = 0; i < count; i++) lane.push_back(-1);
    for (int k = 0; k < 8; k++) begin
      foreach (u_scoreboard.order_index[k][j]) begin
        if (u_scoreboard.order_index[k][j] >= base && u_scoreboard.order_index[k][j] < base + count)
          lane[u_scoreboard.order_index[k][j] - base] = k;
      end
    end
    order = "";
    foreach (lane[i]) order = {order, $sformatf(" %0d", lane[i])};

    // fewest tasks held, then the arm that did not take the last descriptor, then round robin within that arm
    // the round robin place of an arm is known only once the burst has sent a descriptor to it
    for (int k = 0; k < 8; k++) held[k] = 0;
    last[0] = -1;
    last[1] = -1;
    for (int i = 0; i < count; i++) begin
      if (lane[i] < 0) begin
        fail($sformatf("lane choice: descriptor %0d was not dispatched, lanes%s", i, order));
        break;
      end
      minimum = held[0];
      for (int k = 1; k < 8; k++) begin
        if (held[k] < minimum) minimum = held[k];
      end
      arm = i == 0 ? lane[0] / 4 : 1 - lane[i - 1] / 4;
      if (held[4 * arm] != minimum && held[4 * arm + 1] != minimum && held[4 * arm + 2] != minimum && held[4 * arm + 3] != minimum)
        arm = 1 - arm;
      expected = -1;
      if (last[arm] < 0) begin
        if (lane[i] / 4 == arm && held[lane[i]] == minimum) expected = lane[i];
      end else begin
        for (int step = 4; step >= 1; step--) begin
          if (held[4 * arm + (last[arm] + step) % 4] == minimum) expected = 4 * arm + (last[arm] + step) % 4;
        end
      end
      if (lane[i] != expected) begin
        if (expected < 0)
          fail($sformatf("lane choice: descriptor %0d went to lane %0d holding %0d tasks, expected a lane of lanes %0d to %0d holding %0d, lanes%s",
                         i, lane[i], held[lane[i]], 4 * arm, 4 * arm + 3, minimum, order));
        else
          fail($sformatf("lane choice: descriptor %0d went to lane %0d holding %0d tasks, expected lane %0d holding %0d, lanes%s",
                         i, lane[i], held[lane[i]], expected, held[expected], order));
        break;
      end
      held[lane[i]]++;
      last[lane[i] / 4] = lane[i] % 4;
    end
    drain("idle_latency");
  endtask

  task automatic test_idle_latency();
    bit [7:0] busy;
    longint worst;
    worst = 0;
    start_up();
    traffic_full();
    u_router.rx_rate = 0;
    u_cores.duration_min = 2;
    u_cores.duration_max = 6;
    u_cores.spawn_rate = 50;
    for (int probe = 0; probe < 24; probe++) begin
      busy = 8'(probe == 0 ? 0 : probe == 1 ? 8'h7F : $urandom_range(254, 1));
      for (int k = 0; k < 8; k++) u_cores.hold[k] = busy[k];
      if (busy != 0) begin
        u_router.rx_budget = 4 * lane_count(busy) + 8;
        u_router.rx_rate = 60;
        while (u_router.rx_budget != 0) @(negedge core_clk);
        cycles(100);
      end
      for (int k = 0; k < 8; k++) begin
        if (!busy[k] && u_scoreboard.running[k] != 0) fail($sformatf("idle core %0d still runs tasks", k));
      end
      cycles(int'($urandom_range(7, 0)));
      watch_start(1);
      u_router.rx_budget = 1;
      u_router.rx_rate = 100;
      cycles(30);
      watch_check($sformatf("probe %0d with busy lanes %02x", probe, busy), busy, worst);
      drain("idle_latency");
      u_cores.duration_min = 2;
      u_cores.duration_max = 6;
    end

    // bursts in consecutive cycles, then with gaps of up to six cycles
    u_cores.spawn_rate = 0;
    u_router.rx_rate = 0;
    for (int sweep = 0; sweep < 6; sweep++) begin
      u_cores.duration_min = 2;
      u_cores.duration_max = 6;
      case (sweep)
        0: readahead_sweep(8'h02, 1'b0, worst);
        1: readahead_sweep(8'h40, 1'b0, worst);
        2: readahead_sweep(8'h42, 1'b0, worst);
        3: readahead_sweep(8'h09, 1'b1, worst);
        4: readahead_sweep(8'h42, 1'b1, worst);
        default: readahead_sweep(8'h84, 1'b1, worst);
      endcase
    end
    u_cores.duration_min = 2;
    u_cores.duration_max = 6;
    burst_six_sweep(8'h84, worst);
    u_cores.duration_min = 2;
    u_cores.duration_max = 6;
    lone_lane_sweep(3, worst);
    lone_lane_sweep(6, worst);
    lane_rotation(16);
    lane_choice_burst(16);

    $display("FIGURE idle_latency_cycles %0d", worst);
    one_arm_bursts();
    quiet_check("idle_latency");
  endtask

  task automatic wait_full(string where);
    longint start;
    start = u_scoreboard.cycle;
    while ((u_scoreboard.cycle < u_scoreboard.last_credit_cycle + 100 || u_router.rx_credits != 0) && u_scoreboard.cycle < start + 8000)
      @(negedge core_clk);
    if (u_router.rx_credits != 0) fail($sformatf("%s: block never filled", where));
  endtask

  task automatic test_credit_return();
    bit [31:0] value;
    longint end_cycle;
    longint credit_cycle;
    longint worst;
    longint previous;
    int total;
    bit together;
    worst = 0;
    start_up();
    traffic_full();
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
    check_occupancy_held(13);
    check_occupancy_held(45);
    check_occupancy_held(58);
    check_occupancy_held(64);
    traffic_full();
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
    wait_full("credit_return");
    reg_read(OCCUPANCY, value);
    $display("full block: %0d tasks held, %0d frames in use, %0d running at the cores, %0d reservations",
             u_scoreboard.inflight, value[9:0], u_scoreboard.running_total(), value[22:16]);
    if (u_scoreboard.inflight < ADMISSION_LIMIT && u_scoreboard.inflight - longint'(value[9:0]) < 64)
      fail($sformatf("block holds back credits below its admission limit: %0d tasks, %0d frames in use", u_scoreboard.inflight, value[9:0]));

    // one task end at a time
    for (int round = 0; round < 16; round++) begin
      int k;
      k = round % 8;
      previous = u_scoreboard.last_end_cycle[k];
      u_cores.end_now[k] = 1;
      while (u_scoreboard.last_end_cycle[k] == previous) @(negedge core_clk);
      end_cycle = u_scoreboard.last_end_cycle[k];
      cycles(12);
      credit_cycle = u_scoreboard.first_credit_after(end_cycle, 10);
      if (credit_cycle < 0 || credit_cycle - end_cycle > 6)
        fail($sformatf("task end at core %0d in cycle %0d returned no credit by cycle %0d", k, end_cycle, end_cycle + 6));
      else if (credit_cycle - end_cycle > worst) worst = credit_cycle - end_cycle;
      wait_full("credit_return");
    end

    // eight ends in one cycle
    for (int round = 0; round < 3; round++) begin
      u_cores.end_together = 1'b1;
      while (u_cores.end_together) @(negedge core_clk);
      end_cycle = u_cores.together_edge;
      cycles(12);
      total = u_scoreboard.credits_between(end_cycle + 1, end_cycle + 6);
      together = 1'b0;
      for (longint c = end_cycle + 1; c <= end_cycle + 6; c++) begin
        if (u_scoreboard.credit_history[c % 1024] == 8) together = 1'b1;
      end
      if (total < 8) fail($sformatf("eight task ends in cycle %0d returned %0d credits within 6 cycles", end_cycle, total));
      else if (!together) fail($sformatf("eight task ends in cycle %0d did not return eight credits together", end_cycle));
      wait_full("credit_return");
    end
    $display("FIGURE credit_return_cycles %0d", worst);
    quiet_check("credit_return");
  endtask

  function automatic bit ordered_before(int priority_a, longint index_a, int priority_b, longint index_b);
    return priority_a > priority_b || priority_a == priority_b && index_a < index_b;
  endfunction

  // lane first ends a task alone, then first and second end one each in the same cycle, and the arm of first,
  // granted last, must send after the other arm
  task automatic egress_turn(int first, int second);
    longint start;
    longint previous;
    int order [$];
    previous = u_scoreboard.last_end_cycle[first];
    u_cores.end_now[first] = 1;
    start = u_scoreboard.cycle;
    while ((u_scoreboard.last_end_cycle[first] == previous || u_scoreboard.expect_flit.num() != 0) && u_scoreboard.cycle < start + 300)
      @(negedge core_clk);
    if (u_scoreboard.expect_flit.num() != 0) begin
      fail($sformatf("egress turn: spawn of lane %0d not sent", first));
      return;
    end
    cycles(10);

    u_cores.end_now[first] = 1;
    u_cores.end_now[second] = 1;
    start = u_scoreboard.cycle;
    while (order.size() < 2 && u_scoreboard.cycle < start + 300) begin
      @(negedge core_clk);
      if (tx_valid) order.push_back(int'(tx_flit[222:220]));
    end
    if (u_scoreboard.last_end_cycle[first] != u_scoreboard.last_end_cycle[second]) begin
      fail($sformatf("egress turn: task ends of lanes %0d and %0d not taken in one cycle", first, second));
    end else if (order.size() != 2) begin
      fail($sformatf("egress turn: %0d of 2 spawns sent", order.size()));
    end else if (order[0] != second) begin
      fail($sformatf("egress turn: lanes %0d and %0d requested together after a grant to lane %0d, and lane %0d was sent first",
                     first, second, first, order[0]));
    end
  endtask

  task automatic egress_turns();
    int first;
    int second;
    u_router.rx_rate = 0;
    u_cores.spawn_rate = 100;
    for (int pair = 0; pair < 4; pair++) begin
      first = pair % 2 == 0 ? 4 + pair : pair;
      second = pair % 2 == 0 ? pair + 1 : 7 - pair;
      reg_write(LANE_ENABLE, 32'((1 << first) | (1 << second)));
      for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
      u_router.rx_budget = 6;
      u_router.rx_rate = 100;
      while (u_router.rx_budget != 0) @(negedge core_clk);
      u_router.rx_rate = 0;
      cycles(60);
      if (u_scoreboard.running[first] < 2 || u_scoreboard.running[second] < 1)
        fail($sformatf("egress turn: lanes %0d and %0d run %0d and %0d tasks", first, second, u_scoreboard.running[first], u_scoreboard.running[second]));
      else egress_turn(first, second);
      for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
      drain("egress turns");
    end
    reg_write(LANE_ENABLE, 32'hFF);
  endtask

  // spawns wait behind a stalled network and every task then ends, so the idle lanes keep what is left of the 64
  // reservations, and a spawn sent to a lane without one waits for the network
  // this case misses the 14-cycle limit by design, so the cycles are printed rather than checked
  task automatic stalled_spawn(int waiting, output longint latency);
    bit [31:0] value;
    longint start;
    int lane;
    latency = -1;
    drain("order_stall");
    u_cores.duration_min = 1;
    u_cores.duration_max = 4;
    u_cores.spawn_rate = 100;
    u_router.tx_stall = 1'b1;

    // send credits used up
    u_router.rx_budget = u_router.tx_block_credits;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while ((u_router.rx_budget != 0 || !block_empty()) && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    cycles(40);

    // the cores hold every task until all are dispatched, so each task binds one of the eight reservations that its
    // lane already holds, and none waits for the network
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
    u_router.rx_budget = waiting;
    start = u_scoreboard.cycle;
    while (u_scoreboard.running_total() != waiting && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
    while (u_scoreboard.running_total() != 0 && u_scoreboard.cycle < start + 4000) @(negedge core_clk);
    cycles(100);
    u_router.rx_rate = 0;
    if (u_scoreboard.pending_flit.num() != 0 || u_scoreboard.running_total() != 0 || u_scoreboard.expect_flit.num() != waiting) begin
      fail($sformatf("stalled network: %0d tasks waiting, %0d running and %0d spawns waiting, expected %0d spawns only",
                     u_scoreboard.pending_flit.num(), u_scoreboard.running_total(), u_scoreboard.expect_flit.num(), waiting));
      return;
    end
    reg_read(OCCUPANCY, value);
    $display("stalled network, %0d spawns waiting and %0d reservations granted", waiting, value[22:16]);

    // single tasks that end without a spawn, so each returns its reservation, until one goes to a lane that holds
    // none, and the network resumes 300 cycles after that task is sent
    u_cores.spawn_rate = 0;
    for (int probe = 0; probe < 8 && u_router.tx_stall; probe++) begin
      watch_start(1);
      u_router.rx_budget = 1;
      u_router.rx_rate = 100;
      start = u_scoreboard.cycle;
      while (u_scoreboard.watch_offered == 0 && u_scoreboard.cycle < start + 300) @(negedge core_clk);
      if (u_scoreboard.watch_offered == 0) u_router.tx_stall = 1'b0;
      while (u_scoreboard.watch_offered == 0 && u_scoreboard.cycle < start + 1300) @(negedge core_clk);
      if (u_scoreboard.watch_offered == 0) begin
        fail($sformatf("stalled network: spawn with %0d spawns waiting not offered 1000 cycles after the network resumed", waiting));
        return;
      end
      for (int k = 0; k < 8; k++) begin
        if (u_scoreboard.watch_lanes[k]) lane = k;
      end
      if (u_scoreboard.watch_worst > latency) latency = u_scoreboard.watch_worst;
      if (u_router.tx_stall) $display("  spawn %0d offered on lane %0d after %0d cycles, the lane held a reservation", probe, lane, u_scoreboard.watch_worst);
      else $display("  spawn %0d offered on lane %0d after %0d cycles, once the network resumed", probe, lane, u_scoreboard.watch_worst);
      while (u_scoreboard.running_total() != 0 && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
      cycles(40);
    end
  endtask

  // a lane disabled while idle returns every reservation, and spawns then wait behind a stalled network, so that once
  // the lane is enabled again reservations granted + occupied spawn-out slots is 64 and it gets none back; single
  // tasks that follow must go to the idle lanes that hold the reservations and be offered within 14 cycles
  task automatic starved_lane(int lane, int spawns);
    bit [31:0] value;
    longint start;
    int waiting;
    int granted;
    int offered_lane;
    longint worst;
    drain("order_stall");
    reg_write(LANE_ENABLE, 32'hFF);
    cycles(200);
    reg_write(LANE_ENABLE, 32'hFF & ~(32'd1 << lane));
    cycles(40);

    // every task ends with a spawn within two cycles; the spawns beyond the block's send credits wait
    u_cores.duration_min = 1;
    u_cores.duration_max = 2;
    u_cores.spawn_rate = 100;
    u_router.tx_stall = 1'b1;
    waiting = spawns - u_router.tx_block_credits;
    u_router.rx_budget = spawns;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while ((u_router.rx_budget != 0 || u_scoreboard.pending_flit.num() != 0 || u_scoreboard.running_total() != 0)
           && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    u_router.rx_rate = 0;
    cycles(40);
    if (u_scoreboard.pending_flit.num() != 0 || u_scoreboard.running_total() != 0 || u_scoreboard.expect_flit.num() != waiting) begin
      fail($sformatf("lane %0d starved: %0d tasks waiting, %0d running and %0d spawns waiting, expected %0d spawns only",
                     lane, u_scoreboard.pending_flit.num(), u_scoreboard.running_total(), u_scoreboard.expect_flit.num(), waiting));
      return;
    end

    // from here every task ends without a spawn
    u_cores.spawn_rate = 0;
    reg_write(LANE_ENABLE, 32'hFF);
    cycles(20);
    reg_read(OCCUPANCY, value);
    granted = int'(value[22:16]);
    $display("lane %0d enabled again with %0d spawns waiting, %0d reservations granted and %0d frames in use",
             lane, waiting, granted, value[9:0]);
    if (granted + waiting != 64 || value[9:0] != 0)
      fail($sformatf("lane %0d starved: %0d reservations granted and %0d frames in use with %0d spawns waiting, expected %0d and 0",
                     lane, granted, value[9:0], waiting, 64 - waiting));

    // single tasks, each ended before the next; a task not offered in 300 cycles lets the network go on
    worst = -1;
    for (int probe = 0; probe < 8; probe++) begin
      watch_start(1);
      u_router.rx_budget = 1;
      u_router.rx_rate = 100;
      start = u_scoreboard.cycle;
      while (u_scoreboard.watch_offered == 0 && u_scoreboard.cycle < start + 300) @(negedge core_clk);
      if (u_scoreboard.watch_offered == 0) begin
        fail($sformatf("lane %0d starved: task %0d with %0d spawns waiting not offered in 300 cycles", lane, probe, waiting));
        u_router.tx_stall = 1'b0;
        return;
      end
      offered_lane = -1;
      for (int k = 0; k < 8; k++) begin
        if (u_scoreboard.watch_lanes[k]) offered_lane = k;
      end
      if (u_scoreboard.watch_worst > worst) worst = u_scoreboard.watch_worst;
      $display("  task %0d offered on lane %0d after %0d cycles", probe, offered_lane, u_scoreboard.watch_worst);
      if (u_scoreboard.watch_worst > 14)
        fail($sformatf("lane %0d starved: task %0d offered on lane %0d after %0d cycles", lane, probe, offered_lane, u_scoreboard.watch_worst));
      while (u_scoreboard.running_total() != 0 && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
      cycles(40);
    end
    $display("lane %0d enabled again with %0d spawns waiting: single tasks offered within %0d cycles", lane, waiting, worst);
    u_router.tx_stall = 1'b0;
  endtask

  // the case that stays a miss: the only idle lane holds no reservation and none can be granted, since the busy
  // lanes hold 56 and 8 spawns wait behind the stalled network; the task waits until the busy lanes' tasks end
  // (here 200 cycles after it arrives) and return reservations, so the cycles are printed rather than checked
  task automatic starved_busy(output longint latency);
    bit [31:0] value;
    longint start;
    latency = -1;
    drain("order_stall");
    reg_write(LANE_ENABLE, 32'hFD);
    cycles(40);
    u_cores.duration_min = 1;
    u_cores.duration_max = 2;
    u_cores.spawn_rate = 100;
    u_router.tx_stall = 1'b1;
    u_router.rx_budget = u_router.tx_block_credits + 8;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while ((u_router.rx_budget != 0 || u_scoreboard.pending_flit.num() != 0 || u_scoreboard.running_total() != 0)
           && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    cycles(40);

    // one task held at each enabled core, each bound to one of its lane's eight reservations
    u_cores.spawn_rate = 0;
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
    u_router.rx_budget = 7;
    start = u_scoreboard.cycle;
    while (u_scoreboard.running_total() != 7 && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    u_router.rx_rate = 0;
    reg_write(LANE_ENABLE, 32'hFF);
    cycles(20);
    reg_read(OCCUPANCY, value);
    $display("lane 1 enabled again beside 7 busy lanes, %0d spawns waiting, %0d reservations granted",
             u_scoreboard.expect_flit.num(), value[22:16]);
    if (u_scoreboard.running_total() != 7 || u_scoreboard.expect_flit.num() != 8 || value[22:16] != 56) begin
      fail($sformatf("starved busy: %0d tasks running, %0d spawns waiting and %0d reservations granted, expected 7, 8 and 56",
                     u_scoreboard.running_total(), u_scoreboard.expect_flit.num(), value[22:16]));
      for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
      return;
    end

    watch_start(1);
    u_router.rx_budget = 1;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    cycles(200);
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
    while (u_scoreboard.watch_offered == 0 && u_scoreboard.cycle < start + 1200) @(negedge core_clk);
    if (u_scoreboard.watch_offered == 0) begin
      fail("starved busy: task not offered 1000 cycles after the busy lanes' tasks were let end");
      return;
    end
    latency = u_scoreboard.watch_worst;
    $display("  task offered on lanes %02x after %0d cycles, the busy lanes' tasks let end after 200", u_scoreboard.watch_lanes, latency);
    u_router.tx_stall = 1'b0;
  endtask

  // an idle lane enabled again without reservations while the block has room: the busy lanes hold their
  // allowance, so it is granted one at once; a task that arrives around the write must still be offered in 14 cycles
  task automatic enable_sweep(inout longint worst);
    longint start;
    drain("order_stall");
    u_cores.duration_min = 1;
    u_cores.duration_max = 2;
    u_cores.spawn_rate = 0;
    for (int offset = 0; offset < 120; offset += 3) begin
      reg_write(LANE_ENABLE, 32'hFD);
      cycles(60);
      for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
      u_router.rx_budget = 7;
      u_router.rx_rate = 100;
      start = u_scoreboard.cycle;
      while (u_scoreboard.running_total() != 7 && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
      u_router.rx_rate = 0;
      cycles(20);
      fork
        reg_write(LANE_ENABLE, 32'hFF);
        begin
          cycles(offset);
          watch_start(1);
          u_router.rx_budget = 1;
          u_router.rx_rate = 100;
        end
      join
      // a task chosen before the write takes effect goes to a busy lane and waits behind its held task
      start = u_scoreboard.cycle;
      while (u_scoreboard.watch_offered == 0 && u_scoreboard.cycle < start + 100) @(negedge core_clk);
      for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
      while (u_scoreboard.watch_offered == 0 && u_scoreboard.cycle < start + 1000) @(negedge core_clk);
      u_router.rx_rate = 0;
      if (u_scoreboard.watch_offered == 0) begin
        fail($sformatf("lane 1 enabled again: task %0d cycles after the write began not offered", offset));
      end else if (u_scoreboard.watch_lanes == 8'h02) begin
        if (u_scoreboard.watch_worst > worst) worst = u_scoreboard.watch_worst;
        if (u_scoreboard.watch_worst > 14)
          fail($sformatf("lane 1 enabled again: task %0d cycles after the write began offered after %0d cycles", offset, u_scoreboard.watch_worst));
      end else begin
        $display("  task %0d cycles after the write began went to lanes %02x, before the write took effect", offset, u_scoreboard.watch_lanes);
      end
      drain("order_stall");
    end
  endtask

  // two idle lanes of one arm, lane 1 holding reservations and lane 3 none, every other lane holding a task: each
  // single task must go to lane 1 whatever the round robin's place, and be offered within 14 cycles
  task automatic starved_pair();
    bit [31:0] value;
    longint start;
    drain("order_stall");
    reg_write(LANE_ENABLE, 32'hF7);
    cycles(40);
    u_cores.duration_min = 1;
    u_cores.duration_max = 2;
    u_cores.spawn_rate = 100;
    u_router.tx_stall = 1'b1;
    u_router.rx_budget = u_router.tx_block_credits + 8;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while ((u_router.rx_budget != 0 || u_scoreboard.pending_flit.num() != 0 || u_scoreboard.running_total() != 0)
           && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    cycles(40);

    // a task held at each enabled core, then lane 1's ends with a spawn, so lane 1 is idle with 7 reservations
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
    u_router.rx_budget = 7;
    start = u_scoreboard.cycle;
    while (u_scoreboard.running_total() != 7 && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    u_router.rx_rate = 0;
    u_cores.hold[1] = 1'b0;
    start = u_scoreboard.cycle;
    while (u_scoreboard.running[1] != 0 && u_scoreboard.cycle < start + 2000) @(negedge core_clk);
    cycles(20);
    reg_write(LANE_ENABLE, 32'hFF);
    cycles(20);
    reg_read(OCCUPANCY, value);
    if (u_scoreboard.running_total() != 6 || u_scoreboard.expect_flit.num() != 9 || value[22:16] != 55) begin
      fail($sformatf("starved pair: %0d tasks running, %0d spawns waiting and %0d reservations granted, expected 6, 9 and 55",
                     u_scoreboard.running_total(), u_scoreboard.expect_flit.num(), value[22:16]));
    end else begin
      // each task ends with a spawn that waits, so no reservation comes back
      for (int probe = 0; probe < 4; probe++) begin
        watch_start(1);
        u_router.rx_budget = 1;
        u_router.rx_rate = 100;
        start = u_scoreboard.cycle;
        while (u_scoreboard.watch_offered == 0 && u_scoreboard.cycle < start + 300) @(negedge core_clk);
        u_router.rx_rate = 0;
        if (u_scoreboard.watch_offered == 0) begin
          fail($sformatf("starved pair: task %0d not offered in 300 cycles", probe));
          break;
        end
        if (u_scoreboard.watch_worst > 14 || u_scoreboard.watch_lanes != 8'h02)
          fail($sformatf("starved pair: task %0d offered on lanes %02x after %0d cycles, expected lane 1 within 14",
                         probe, u_scoreboard.watch_lanes, u_scoreboard.watch_worst));
        while (u_scoreboard.running[1] != 0 && u_scoreboard.cycle < start + 1000) @(negedge core_clk);
        cycles(20);
      end
    end
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
    u_router.tx_stall = 1'b0;
  endtask

  // a lane whose only task has just ended with a spawn: that spawn is bound to the lane's last reservation until it
  // is written into the spawn-out buffer, so the lane holds no free one, and reservations granted + occupied
  // spawn-out slots is 64 so it gets none; the other enabled lanes are idle and hold seven free reservations each
  // single tasks, or pairs in consecutive cycles, that arrive 0 to 8 cycles after the end is sampled must go to those
  // lanes within 14 cycles
  task automatic bound_spawn(bit [7:0] enable, int lane, int offset, int tasks, inout longint worst);
    bit [31:0] value;
    longint start;
    longint previous;
    bit [7:0] others;
    bit one_arm;
    int count;
    int granted;
    others = enable & ~(8'd1 << lane);
    count = $countones(others);
    drain("order_stall");
    u_cores.duration_min = 1;
    u_cores.duration_max = 1;
    u_cores.spawn_rate = 100;

    // with the lane disabled, one task left untaken on each other enabled lane's dispatch port
    reg_write(LANE_ENABLE, 32'(others));
    cycles(40);
    for (int k = 0; k < 8; k++) if (others[k]) u_cores.ready_mode[k] = 0;
    u_router.rx_budget = count;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while ((u_router.rx_budget != 0 || u_scoreboard.running_total() != 0) && u_scoreboard.cycle < start + 300) @(negedge core_clk);
    cycles(40);
    for (int k = 0; k < 8; k++) begin
      if (others[k] && !dsp_valid[k]) begin
        fail($sformatf("bound spawn: lane %0d has no task on its dispatch port", k));
        return;
      end
    end

    // single tasks that end with a spawn go to the lane, while the network takes none, until it holds one
    // reservation and the other lanes eight each
    reg_write(LANE_ENABLE, 32'(enable));
    cycles(40);
    u_router.tx_stall = 1'b1;
    granted = -1;
    for (int probe = 0; probe < 120 && granted != 8 * count + 1; probe++) begin
      previous = u_scoreboard.last_end_cycle[lane];
      u_router.rx_budget = 1;
      start = u_scoreboard.cycle;
      while (u_scoreboard.last_end_cycle[lane] == previous && u_scoreboard.cycle < start + 300) @(negedge core_clk);
      cycles(20);
      reg_read(OCCUPANCY, value);
      granted = int'(value[22:16]);
    end
    u_router.rx_rate = 0;
    if (granted != 8 * count + 1) begin
      fail($sformatf("bound spawn: %0d reservations granted, expected %0d", granted, 8 * count + 1));
      return;
    end

    // the other lanes' tasks are taken and end with spawns
    for (int k = 0; k < 8; k++) u_cores.ready_mode[k] = 1;
    start = u_scoreboard.cycle;
    while (u_scoreboard.running_total() != 0 && u_scoreboard.cycle < start + 300) @(negedge core_clk);
    cycles(30);
    reg_read(OCCUPANCY, value);
    granted = int'(value[22:16]);
    if (granted != 7 * count + 1 || granted + u_scoreboard.expect_flit.num() != 64 || u_scoreboard.running_total() != 0) begin
      fail($sformatf("bound spawn: %0d reservations granted, %0d spawns waiting and %0d tasks running, expected %0d, %0d and 0",
                     granted, u_scoreboard.expect_flit.num(), u_scoreboard.running_total(), 7 * count + 1, 63 - 7 * count));
      return;
    end

    // two tasks, one of which goes to the lane and ends with a spawn, then one or two more after the offset
    previous = u_scoreboard.last_end_cycle[lane];
    watch_start(2);
    u_router.rx_budget = 2;
    u_router.rx_rate = 100;
    start = u_scoreboard.cycle;
    while (u_scoreboard.watch_offered != 2 && u_scoreboard.cycle < start + 300) @(negedge core_clk);
    while (u_scoreboard.last_end_cycle[lane] == previous && u_scoreboard.cycle < start + 300) @(negedge core_clk);
    if (u_scoreboard.watch_offered != 2 || u_scoreboard.watch_worst > 14 || (u_scoreboard.watch_lanes & (8'd1 << lane)) == 0) begin
      fail($sformatf("bound spawn: first pair offered %0d of 2 on lanes %02x after %0d cycles, expected lane %0d among them within 14",
                     u_scoreboard.watch_offered, u_scoreboard.watch_lanes, u_scoreboard.watch_worst, lane));
      u_router.tx_stall = 1'b0;
      return;
    end
    if (u_scoreboard.watch_worst > worst) worst = u_scoreboard.watch_worst;
    cycles(offset);
    watch_start(tasks);
    u_router.rx_budget = tasks;
    start = u_scoreboard.cycle;
    while (u_scoreboard.watch_offered != tasks && u_scoreboard.cycle < start + 300) @(negedge core_clk);
    u_router.rx_rate = 0;
    // two tasks in consecutive cycles that both go to one arm are a burst into one arm, whose second task the
    // interface allows to wait for the arm's frame bus; bursts of two were measured within 15 cycles
    one_arm = tasks == 2 && ((u_scoreboard.watch_lanes & 8'h0F) == 0 || (u_scoreboard.watch_lanes & 8'hF0) == 0);
    if (tasks == 1)
      $display("  lanes %02x, lane %0d's spawn bound, a task %0d cycles after its end offered on lanes %02x after %0d cycles",
               enable, lane, offset, u_scoreboard.watch_lanes, u_scoreboard.watch_cycles[0]);
    else
      $display("  lanes %02x, lane %0d's spawn bound, two tasks %0d cycles after its end offered on lanes %02x after %0d and %0d cycles",
               enable, lane, offset, u_scoreboard.watch_lanes, u_scoreboard.watch_cycles[0], u_scoreboard.watch_cycles[1]);
    if (u_scoreboard.watch_offered != tasks || u_scoreboard.watch_cycles[0] > 14 || tasks == 2 && u_scoreboard.watch_cycles[1] > (one_arm ? 15 : 14))
      fail($sformatf("bound spawn: lanes %02x enabled, lane %0d's last task ended with a spawn, %0d tasks %0d cycles later offered %0d on lanes %02x after %0d and %0d cycles",
                     enable, lane, tasks, offset, u_scoreboard.watch_offered, u_scoreboard.watch_lanes, u_scoreboard.watch_cycles[0], u_scoreboard.watch_cycles[1]));
    if (u_scoreboard.watch_cycles[0] > worst) worst = u_scoreboard.watch_cycles[0];
    if (tasks == 2 && !one_arm && u_scoreboard.watch_cycles[1] > worst) worst = u_scoreboard.watch_cycles[1];
    u_router.tx_stall = 1'b0;
  endtask

  task automatic test_order_stall();
    int count;
    longint dispatched_start;
    longint start;
    longint latency;
    start_up();
    traffic_full();
    u_router.rx_rate = 0;
    u_cores.duration_min = 2;
    u_cores.duration_max = 8;
    u_cores.spawn_rate = 60;

    // priority and age order behind a stalled core
    count = QUEUE_DEPTH + 3;
    for (int pass = 0; pass < 3; pass++) begin
      int lane;
      lane = pass == 0 ? 2 : pass == 1 ? 5 : 7;
      reg_write(LANE_ENABLE, 32'(1 << lane));
      u_cores.ready_mode[lane] = 0;
      u_scoreboard.log_serial.delete();
      u_scoreboard.log_priority.delete();
      u_scoreboard.log_index.delete();
      u_scoreboard.log_lane = lane;
      u_scoreboard.log_enable = 1'b1;
      u_router.priority_span = pass == 0 ? 8 : 3;
      u_router.rx_budget = count;
      u_router.rx_rate = pass == 2 ? 40 : 100;
      while (u_router.rx_budget != 0) @(negedge core_clk);
      cycles(200);
      u_cores.ready_mode[lane] = pass == 1 ? 2 : 1;
      start = u_scoreboard.cycle;
      while (u_scoreboard.log_serial.size() < count && u_scoreboard.cycle < start + 3000) @(negedge core_clk);
      u_scoreboard.log_enable = 1'b0;
      if (u_scoreboard.log_serial.size() != count) begin
        fail($sformatf("lane %0d dispatched %0d of %0d tasks", lane, u_scoreboard.log_serial.size(), count));
      end else begin
        for (int i = 4; i < count; i++) begin
          for (int j = i + 1; j < count; j++) begin
            if (ordered_before(u_scoreboard.log_priority[j], u_scoreboard.log_index[j], u_scoreboard.log_priority[i], u_scoreboard.log_index[i]))
              fail($sformatf("lane %0d dispatched task %0d (priority %0d, arrival %0d) before task %0d (priority %0d, arrival %0d)",
                             lane, i, u_scoreboard.log_priority[i], u_scoreboard.log_index[i], j, u_scoreboard.log_priority[j], u_scoreboard.log_index[j]));
          end
        end
      end
      drain("order_stall");
    end
    u_router.priority_span = 8;
    egress_turns();

    // dispatch goes on through a network stall until the spawn-out places are used
    traffic_full();
    u_cores.duration_min = 2;
    u_cores.duration_max = 10;
    cycles(600);
    u_router.tx_stall = 1'b1;
    dispatched_start = u_scoreboard.dispatched;
    start = u_scoreboard.cycle;
    while ((u_scoreboard.cycle < u_scoreboard.last_dispatch_cycle + 300 || u_scoreboard.running_total() != 0) && u_scoreboard.cycle < start + 8000)
      @(negedge core_clk);
    $display("network stall: %0d tasks dispatched after the stall, %0d spawns waiting", u_scoreboard.dispatched - dispatched_start, u_scoreboard.expect_flit.num());
    if (u_scoreboard.running_total() != 0) fail("tasks still running long after the network stalled");
    if (u_scoreboard.expect_flit.num() != 64)
      fail($sformatf("dispatch stopped with %0d spawns waiting, expected 64 spawn-out places used", u_scoreboard.expect_flit.num()));
    for (int k = 0; k < 8; k++) begin
      if (dsp_valid[k]) fail($sformatf("core %0d offered a task with every spawn-out place used", k));
    end
    u_router.tx_stall = 1'b0;
    dispatched_start = u_scoreboard.dispatched;
    cycles(1000);
    if (u_scoreboard.dispatched - dispatched_start < 200)
      fail($sformatf("only %0d tasks dispatched in 1000 cycles after the network stall ended", u_scoreboard.dispatched - dispatched_start));

    // a stalled core while the others run
    u_cores.ready_mode[3] = 0;
    cycles(800);
    u_cores.ready_mode[3] = 1;
    quiet_check("order_stall");
    check_lowest_frames("order_stall", 160);

    // spawns behind a stalled network
    stalled_spawn(62, latency);
    $display("FIGURE stalled_network_cycles %0d", latency);
    stalled_spawn(57, latency);
    stalled_spawn(63, latency);
    stalled_spawn(64, latency);
    quiet_check("order_stall, stalled network");

    // an idle lane without reservations beside idle lanes that hold them
    starved_lane(1, 29);
    starved_lane(4, 30);
    starved_lane(4, 31);
    starved_lane(3, 30);
    starved_pair();
    latency = -1;
    enable_sweep(latency);
    $display("lane enabled again with room: tasks offered within %0d cycles", latency);
    latency = -1;
    for (int tasks = 2; tasks >= 1; tasks--) begin
      for (int offset = 0; offset <= 8; offset++) bound_spawn(8'hF4, 2, offset, tasks, latency);
      for (int offset = 0; offset <= 8; offset++) bound_spawn(8'h1F, 4, offset, tasks, latency);
    end
    $display("lane whose last task ended with a spawn: single tasks and the first of pairs offered within %0d cycles", latency);
    starved_busy(latency);
    $display("FIGURE starved_lane_cycles %0d", latency);
    drain("order_stall");
    quiet_check("order_stall, starved lane");
  endtask

  task automatic progress(string where, int span, int minimum);
    longint start;
    start = u_scoreboard.dispatched;
    cycles(span);
    if (u_scoreboard.dispatched - start < minimum)
      fail($sformatf("%s: %0d tasks dispatched in %0d cycles", where, u_scoreboard.dispatched - start, span));
  endtask

  task automatic test_reserve_size();
    bit [31:0] value;
    int lane;
    longint start;
    longint quiet_since;
    longint lane_start [8];
    start_up();
    traffic_mixed();
    cycles(500);

    // refused values
    reg_write(RESERVE_SIZE, 32'd4);
    reg_read(ERROR_FLAGS, value);
    reg_read(RESERVE_SIZE, value);
    reg_write(ERROR_FLAGS, 32'h1);
    reg_write(RESERVE_SIZE, 32'd65);
    reg_write(RESERVE_SIZE, 32'd0);
    reg_write(RESERVE_SIZE, 32'd7);
    reg_write(RESERVE_SIZE, 32'd127);
    reg_write(RESERVE_SIZE, 32'h0000_0108);
    reg_write(RESERVE_SIZE, 32'h8000_0020);
    reg_read(ERROR_FLAGS, value);
    reg_write(ERROR_FLAGS, 32'h7);
    progress("reserve_size refused", 500, 50);

    // accepted values under traffic
    reg_write(RESERVE_SIZE, 32'd8);
    progress("reserve_size 8", 1500, 50);
    check_occupancy();
    reg_write(RESERVE_SIZE, 32'd64);
    progress("reserve_size 64", 800, 100);
    reg_write(RESERVE_SIZE, 32'd24);
    progress("reserve_size 24", 1000, 100);
    reg_read(OCCUPANCY, value);
    if (value[22:16] > 24) fail($sformatf("%0d reservations granted with RESERVE_SIZE 24", value[22:16]));
    reg_write(RESERVE_SIZE, 32'd64);
    reg_read(ERROR_FLAGS, value);

    // disable an empty lane, then the smallest size
    lane = $urandom_range(7, 0);
    reg_write(LANE_ENABLE, 32'hFF & ~(32'd1 << lane));
    start = u_scoreboard.cycle;
    quiet_since = u_scoreboard.cycle;
    while (u_scoreboard.cycle < start + 6000 && u_scoreboard.cycle < quiet_since + 300) begin
      @(negedge core_clk);
      if (u_scoreboard.running[lane] != 0 || dsp_valid[lane]) quiet_since = u_scoreboard.cycle;
    end
    if (u_scoreboard.running[lane] != 0 || dsp_valid[lane]) fail($sformatf("disabled lane %0d did not empty", lane));
    for (int k = 0; k < 8; k++) lane_start[k] = u_scoreboard.lane_dispatched[k];
    reg_write(RESERVE_SIZE, 32'd8);
    progress("reserve_size 8 with a lane disabled", 2000, 50);
    for (int k = 0; k < 8; k++) begin
      if (k != lane && u_scoreboard.lane_dispatched[k] == lane_start[k]) fail($sformatf("lane %0d stopped after RESERVE_SIZE 8", k));
      if (k == lane && u_scoreboard.lane_dispatched[k] != lane_start[k]) fail($sformatf("disabled lane %0d dispatched", k));
    end
    quiet_check("reserve_size with a lane disabled");
    reg_write(LANE_ENABLE, 32'hFF);
    reg_write(RESERVE_SIZE, 32'd64);
    traffic_mixed();
    progress("reserve_size restored", 1000, 100);
    quiet_check("reserve_size");
    check_lowest_frames("reserve_size", 160);
    check_registers(1'b0);
  endtask

  task automatic hash_writes(int count);
    int index;
    bit [31:0] value;
    for (int i = 0; i < count; i++) begin
      index = $urandom_range(63, 0);
      reg_write(HASH_ENTRY + 8'(index), 32'($urandom_range(63, 0)));
      if (i % 2 == 1) reg_read(HASH_ENTRY + 8'($urandom_range(63, 0)), value);
    end
  endtask

  // credits returned under a wide limit meet a central ready queue that can no longer drain
  task automatic spawn_in_backlog();
    int tag;
    traffic_full();
    reg_write(LANE_ENABLE, 32'h00);
    wait_full("lane_control backlog");
    u_router.rx_rate = 0;

    // the disable goes into the slot right behind the response of the enable, to leave the queue little time to drain
    u_scoreboard.lanes_begin(8'hFF);
    u_scoreboard.lanes_begin(8'h00);
    fork
      reg_write(LANE_ENABLE, 32'hFF);
      begin
        do begin
          @(posedge ring_clk);
          #(1.0);
        end while (!(ring_out_valid && ring_out_data[47:46] == 2'(DONE) && ring_out_data[45:32] == {6'd0, LANE_ENABLE}));
        tag = u_ring.new_tag();
        u_ring.force_word = {2'd1, 6'd0, LANE_ENABLE, 32'h00};
        u_ring.force_tag = tag;
        u_ring.force_at = u_ring.edges + 1;
      end
    join
    while (!u_ring.result_done[tag]) @(negedge ring_clk);
    if (u_ring.result_status[tag] != DONE || u_ring.result_data[tag] != 32'h00)
      fail($sformatf("LANE_ENABLE write right behind a response ended with status %0d and %08x", u_ring.result_status[tag], u_ring.result_data[tag]));
    model_lanes = 32'h00;
    u_scoreboard.lanes_end(8'h00);
    u_router.rx_rate = 100;
    cycles(300);
    reg_write(LANE_ENABLE, 32'hFF);
    quiet_check("lane_control backlog");
  endtask

  task automatic test_lane_control();
    bit [31:0] value;
    bit [7:0] mask;
    longint lane_start [8];
    int status;
    int second_status;
    bit [31:0] second_value;
    start_up();
    spawn_in_backlog();
    traffic_full();
    u_cores.ready_mode[0] = 2;
    u_cores.ready_mode[5] = 2;
    u_cores.ready_rate = 60;
    u_cores.duration_max = 16;
    u_cores.spawn_rate = 90;
    cycles(300);
    for (int step = 0; step < 10; step++) begin
      case (step)
        0: mask = 8'h01;
        1: mask = 8'h00;
        2: mask = 8'h80;
        3: mask = 8'hF0;
        4: mask = 8'h0F;
        9: mask = 8'hFF;
        default: mask = 8'($urandom_range(255, 1));
      endcase
      reg_write(LANE_ENABLE, {24'd0, mask});
      for (int k = 0; k < 8; k++) lane_start[k] = u_scoreboard.lane_dispatched[k];
      fork
        cycles(700);
        hash_writes(4);
      join
      for (int k = 0; k < 8; k++) begin
        if (mask[k] && u_scoreboard.lane_dispatched[k] == lane_start[k]) fail($sformatf("enabled lane %0d dispatched nothing, lanes %02x", k, mask));
      end
      if (step % 3 == 0) check_occupancy();

      // tasks held by disabled lanes still leave
      if (step == 3) begin
        drain("lane_control with lanes 0 to 3 disabled");
        traffic_full();
        u_cores.duration_max = 16;
        u_cores.spawn_rate = 90;
      end
    end

    // unassigned addresses and the busy node
    reg_read(8'h07, value);
    reg_read(8'h3F, value);
    reg_read(8'h80, value);
    reg_read(8'hFF, value);
    reg_write(8'h10, 32'h1);
    reg_write(8'hC3, 32'h3);
    reg_write(BIST_STATUS, 32'h7FFF);
    reg_read(BIST_STATUS, value);
    if (value != 0) fail($sformatf("BIST_STATUS reads %08x after a write to it", value));
    reg_write(OCCUPANCY, 32'h3FF);
    u_ring.access_pair(LANE_ENABLE, RESERVE_SIZE, status, second_status, second_value);
    if (status != DONE) fail($sformatf("first of two requests ended with status %0d", status));
    if (second_status != ABORTED || second_value != 0)
      fail($sformatf("request for a busy node ended with status %0d and data %08x", second_status, second_value));

    // whole hash table
    for (int i = 0; i < 64; i++) reg_write(HASH_ENTRY + 8'(i), 32'((i * 37 + 11) % 64) | 32'hFFFF_FFC0);
    cycles(500);
    check_registers(1'b1);
    quiet_check("lane_control");
    check_lowest_frames("lane_control", 160);
  endtask

  // a write to one hash entry that meets a core reset
  task automatic core_reset_across_write(int offset, int index);
    int status;
    bit [31:0] value;
    bit [5:0] written;
    longint rise;
    written = 6'(index) ^ 6'h2A;
    u_scoreboard.hash_begin(index, written);
    fork
      begin
        if (offset < 0) cycles(-offset);
        u_ring.access(2'd1, HASH_ENTRY + 8'(index), {26'd0, written}, status, value);
      end
      begin
        if (offset > 0) cycles(offset);
        core_reset(8);
        rise = u_scoreboard.cycle + 1;
        u_router.inject_at = rise + 4;
      end
    join
    wait_core_ready();
    cycles(8);
    if (status == DONE && value != {26'd0, written})
      fail($sformatf("write across a core reset answered %08x, expected %02x", value, written));
    if (status != DONE && status != ABORTED) fail($sformatf("write across a core reset ended with status %0d", status));
    u_ring.access(2'd0, HASH_ENTRY + 8'(index), 32'd0, status, value);
    if (status != DONE) fail($sformatf("read after a core reset ended with status %0d", status));
    if (value != index && (status == ABORTED || value != written))
      fail($sformatf("hash entry %0d reads %02x after a write (%0d) across a core reset", index, value, status));
    model_hash[index] = value[5:0];
    u_scoreboard.hash_end(index, value[5:0]);
  endtask

  // cores whose registers take core_rst_n at a clock edge present task ends until the first edge that samples it
  // low, and the lanes take them there, since the block's logic takes its reset values four edges later. Each core
  // ends one held task at that edge, so eight frames are released in the last cycles before the reset. After it
  // every frame is free and the admission limit is whole: OCCUPANCY gives no frame in use, and the block then fills
  // with no credit above the admission limit
  task automatic reset_at_task_ends();
    bit [31:0] value;
    longint start;
    longint fall;
    int taken;
    bit ready;
    traffic_full();
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
    start = u_scoreboard.cycle;
    ready = 1'b0;
    while (!ready && u_scoreboard.cycle < start + 4000) begin
      @(negedge core_clk);
      ready = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (u_cores.held[k] == 0 || u_cores.ending[k]) ready = 1'b0;
      end
    end
    if (!ready) fail("core reset at task ends: the cores do not each hold a task");
    u_cores.reset_late = 1'b1;
    @(posedge core_clk);
    for (int k = 0; k < 8; k++) u_cores.end_now[k] = 1;
    core_reset(8);
    fall = u_scoreboard.reset_fall;
    taken = 0;
    for (int k = 0; k < 8; k++) begin
      if (u_scoreboard.last_end_cycle[k] == fall) taken++;
    end
    if (taken != 8) fail($sformatf("core reset at task ends: %0d of 8 task ends were taken at its first edge", taken));
    wait_core_ready();
    u_cores.reset_late = 1'b0;
    reg_read(OCCUPANCY, value);
    if (value[9:0] != 0)
      fail($sformatf("OCCUPANCY gives %0d frames in use after a core reset that took %0d task ends at its first edge", value[9:0], taken));
    links_up();
    traffic_full();
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b1;
    wait_full("core reset at task ends");
    reg_read(OCCUPANCY, value);
    $display("core reset with %0d task ends at its first edge; the block then filled to %0d tasks, %0d frames in use",
             taken, u_scoreboard.inflight, value[9:0]);
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    int status;
    start_up();
    traffic_mixed();
    u_ring.forward_rate = 20;
    cycles(300);

    // core reset alone, at its minimum length, in each part of a ring access
    for (int step = 0; step < 16; step++) begin
      core_reset_across_write(-16 + 4 * step, (step * 5 + 1) % 64);
      reg_read(ERROR_FLAGS, value);
      if (!value[2]) fail("flit in the first cycle after a core reset did not set rx_dropped");
      check_registers(step == 15);
      reg_write(ERROR_FLAGS, 32'h7);
      links_up();
      cycles(200);
      if (step % 4 == 3) begin
        quiet_check("reset_core");
        traffic_mixed();
      end
    end

    // a request that is already high when the core domain leaves reset
    fork
      core_reset(80);
      begin
        cycles(20);
        u_ring.access(2'd1, HASH_ENTRY + 8'd3, 32'h15, status, value);
      end
    join
    wait_core_ready();
    if (status != ABORTED) fail($sformatf("request waiting through a core reset ended with status %0d", status));
    reg_read(HASH_ENTRY + 8'd3, value);
    reg_write(ERROR_FLAGS, 32'h7);
    links_up();
    traffic_mixed();
    cycles(300);

    // flits in the drain window are kept when the receive enable is cleared
    for (int pass = 0; pass < 2; pass++) begin
      u_router.rx_rate = pass == 0 ? 30 : 100;
      u_router.late_inject = pass == 0;
      u_router.late_edges.delete();
      cycles(400);
      reg_write(LINK_CTRL, 32'h2);
      cycles(100);
      if (pass == 0 && u_router.late_edges.size() != 2) fail("router could not inject at the edge of the drain window");
      reg_read(ERROR_FLAGS, value);
      if (pass == 0 && !value[2]) fail("flit after the drain window did not set rx_dropped");
      reg_write(ERROR_FLAGS, 32'h7);
      drain("reset_core drain window");
      u_router.late_inject = 1'b0;
      reg_write(LINK_CTRL, 32'h3);
      quiet_check("reset_core drain window");
      traffic_mixed();
    end
    reset_at_task_ends();
    check_registers(1'b1);
    quiet_check("reset_core");
  endtask

  task automatic ring_reset_across(int offset, bit write);
    int status;
    int forced_status;
    int tag;
    int forced;
    int index;
    bit [5:0] written;
    bit [5:0] old;
    bit [31:0] value;
    longint target;
    index = $urandom_range(63, 0);
    old = model_hash[index];
    written = old ^ 6'($urandom_range(63, 1));
    tag = u_ring.next_tag;
    u_ring.sent_edge[tag] = -1;
    forced = -1;
    if (write) u_scoreboard.hash_begin(index, written);
    fork
      begin
        if (write) u_ring.access(2'd1, HASH_ENTRY + 8'(index), {26'd0, written}, status, value);
        else u_ring.access(2'd0, LINK_CTRL, 32'd0, status, value);
      end
      begin
        while (u_ring.sent_edge[tag] < 0) @(negedge ring_clk);
        target = u_ring.sent_edge[tag] + offset;
        while (u_ring.edges + 1 < target) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_cycles(4);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        forced = u_ring.force_after_reset(2'd0, LANE_ENABLE, 32'd0);
      end
    join
    while (!u_ring.result_done[forced]) @(negedge ring_clk);
    forced_status = u_ring.result_status[forced];
    if (forced_status != DONE || u_ring.result_data[forced] != model_lanes)
      fail($sformatf("read in the first cycle after a ring reset ended with status %0d and %08x", forced_status, u_ring.result_data[forced]));
    if (status != DONE && status != ABORTED && status != DROPPED)
      fail($sformatf("access across a ring reset ended with status %0d", status));
    if (write) begin
      if (status == DONE && value != {26'd0, written}) fail($sformatf("write across a ring reset answered %08x", value));
      reg_read(HASH_ENTRY + 8'(index), value, 1'b0);
      if (value != {26'd0, old} && (status == ABORTED || value != {26'd0, written}))
        fail($sformatf("hash entry %0d reads %02x after a write of %02x (%0d) across a ring reset, was %02x", index, value, written, status, old));
      model_hash[index] = value[5:0];
      u_scoreboard.hash_end(index, value[5:0]);
    end else if (status == DONE && value != model_link) begin
      fail($sformatf("read across a ring reset answered %08x", value));
    end
  endtask

  task automatic test_reset_ring();
    bit [31:0] value;
    int span;
    start_up();
    traffic_mixed();
    u_ring.forward_rate = 30;
    cycles(200);
    reg_write(HASH_ENTRY, 32'h0);
    span = int'(u_ring.last_latency);
    $display("ring access takes %0d ring cycles", span);
    for (int offset = 0; offset <= span + 2; offset++) begin
      ring_reset_across(offset, 1'b1);
      ring_reset_across(offset, 1'b0);
    end
    check_registers(1'b1);
    check_occupancy();
    quiet_check("reset_ring");
    check_lowest_frames("reset_ring", 160);
    check_registers(1'b0);
  endtask

  task automatic test_reset_both();
    bit [31:0] value;
    int status;
    int index;
    start_up();
    for (int round = 0; round < 12; round++) begin
      if (round % 2 == 0) traffic_mixed();
      else traffic_full();
      u_ring.forward_rate = 10 * (round % 4);
      cycles(int'($urandom_range(500, 200)));
      if (round % 3 == 0) begin
        reg_write(LANE_ENABLE, 32'($urandom_range(255, 1)));
        reg_write(RESERVE_SIZE, 32'(8 * $urandom_range(8, 1)));
      end

      // both resets at their minimum lengths, swept across a hash entry write
      index = $urandom_range(63, 0);
      u_scoreboard.hash_begin(index, 6'h3F);
      fork
        u_ring.access(2'd1, HASH_ENTRY + 8'(index), 32'h3F, status, value);
        begin
          cycles(4 * round);
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          @(negedge core_clk);
          core_rst_n = 1'b0;
          fork
            begin
              cycles(8);
              core_rst_n = 1'b1;
            end
            begin
              ring_cycles(4);
              ring_rst_n = 1'b1;
            end
          join
          model_defaults();
        end
      join
      wait_core_ready();
      wait_ring_ready();
      if (status != DONE && status != ABORTED && status != DROPPED) fail($sformatf("access across both resets ended with status %0d", status));
      reg_read(HASH_ENTRY + 8'(index), value, 1'b0);
      if (value != index && value != 32'h3F) fail($sformatf("hash entry %0d reads %02x after both resets", index, value));
      model_hash[index] = value[5:0];
      u_scoreboard.hash_end(index, value[5:0]);
      reg_read(BIST_STATUS, value);
      if (value != 0) fail($sformatf("BIST_STATUS reads %08x after reset", value));
      reg_read(OCCUPANCY, value);
      if (value[9:0] != 0) fail($sformatf("OCCUPANCY gives %0d frames in use after reset", value[9:0]));
      if (round % 4 == 3) check_registers(round == 11);
      links_up();
      if (round % 4 == 3) begin
        traffic_mixed();
        cycles(300);
        quiet_check("reset_both");
      end
    end
  endtask

  // the receive and send sides are off, so the last task or its spawn is in the block at every point of the access
  task automatic bist_spawn_sweep(int first, int last);
    bit [31:0] value;
    longint start;
    int lane;
    u_router.rx_rate = 0;
    u_cores.spawn_rate = 100;
    for (int k = 0; k < 8; k++) begin
      u_cores.ready_mode[k] = 1;
      u_cores.hold[k] = 1'b1;
    end
    for (int delay = first; delay <= last; delay++) begin
      reg_write(LINK_CTRL, 32'h1);
      u_router.rx_budget = 1;
      u_router.rx_rate = 100;
      start = u_scoreboard.cycle;
      while (u_scoreboard.running_total() == 0 && u_scoreboard.cycle < start + 500) @(negedge core_clk);
      u_router.rx_rate = 0;
      lane = -1;
      for (int k = 0; k < 8; k++) begin
        if (u_scoreboard.running[k] != 0) lane = k;
      end
      if (lane < 0) begin
        fail("task for the BIST start sweep was not dispatched");
        return;
      end
      reg_write(LINK_CTRL, 32'h0);
      cycles(8);

      @(negedge ring_clk);
      fork
        reg_write(BIST_CTRL, 32'h1);
        begin
          cycles(delay);
          u_cores.end_now[lane] = 1;
        end
      join
      if (bist_accepted) begin
        fail($sformatf("BIST start accepted with a task or its spawn in the block, task end %0d cycles into the access", delay));
        return;
      end
      start = u_scoreboard.cycle;
      while (u_scoreboard.running_total() != 0 && u_scoreboard.cycle < start + 500) @(negedge core_clk);
      reg_read(ERROR_FLAGS, value);
      reg_write(ERROR_FLAGS, 32'h2);

      reg_write(LINK_CTRL, 32'h2);
      start = u_scoreboard.cycle;
      while (u_scoreboard.expect_flit.num() != 0 && u_scoreboard.cycle < start + 500) @(negedge core_clk);
      if (u_scoreboard.expect_flit.num() != 0) fail("spawn not sent after the send side was enabled");
    end
    for (int k = 0; k < 8; k++) u_cores.hold[k] = 1'b0;
  endtask

  task automatic test_bist();
    bit [31:0] value;
    longint start;
    longint finish;
    longint request;
    longint busy_seen;
    longint dispatched_start;
    start_up();
    traffic_mixed();
    cycles(500);

    // refused under traffic
    dispatched_start = u_scoreboard.dispatched;
    reg_write(BIST_CTRL, 32'h1);
    if (bist_accepted) fail("BIST start accepted under traffic");
    reg_read(ERROR_FLAGS, value);
    reg_read(BIST_STATUS, value);
    if (value != 0) fail($sformatf("BIST_STATUS reads %08x after a refused start", value));
    check_registers(1'b0);
    if (u_scoreboard.dispatched == dispatched_start) fail("traffic stopped after a refused BIST start");
    reg_write(ERROR_FLAGS, 32'h2);

    // refused in an empty block with the receive side enabled
    drain("bist");
    reg_write(BIST_CTRL, 32'h1);
    if (bist_accepted) fail("BIST start accepted with rx_link high");
    reg_read(ERROR_FLAGS, value);
    reg_read(BIST_STATUS, value);
    if (value != 0) fail($sformatf("BIST_STATUS reads %08x after a refused start", value));
    reg_write(ERROR_FLAGS, 32'h2);

    // refused while the last spawn is on its way out, swept twice because the ring phase moves the write
    bist_spawn_sweep(0, 16);
    bist_spawn_sweep(0, 16);
    drain("bist sweep");

    // accepted after the receive enable is cleared
    reg_write(LINK_CTRL, 32'h2);
    cycles(20);
    start = u_scoreboard.cycle;
    reg_write(BIST_CTRL, 32'h1);
    if (!bist_accepted) fail("BIST start refused in an empty block with rx_link low");
    u_scoreboard.bist_activity = -1;
    u_scoreboard.bist_active = 1'b1;
    reg_read(ERROR_FLAGS, value);
    reg_read(BIST_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("BIST_STATUS reads %08x after an accepted start", value));

    // a second start and the receive enable during the run
    reg_write(BIST_CTRL, 32'h1);
    if (bist_accepted) fail("BIST start accepted while a run is active");
    reg_read(ERROR_FLAGS, value);
    reg_write(ERROR_FLAGS, 32'h2);
    reg_write(LINK_CTRL, 32'h3);
    reg_read(BIST_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("BIST_STATUS reads %08x after a refused second start", value));
    busy_seen = u_scoreboard.cycle;
    while (value[0] && u_scoreboard.cycle < start + 100000) begin
      request = u_scoreboard.cycle;
      reg_read(BIST_STATUS, value);
      if (value[0]) busy_seen = request;
    end
    finish = u_scoreboard.cycle;
    u_scoreboard.bist_active = 1'b0;
    if (u_scoreboard.bist_activity >= 0 && u_scoreboard.bist_activity < busy_seen)
      fail($sformatf("port active in cycle %0d during the memory test: %s", u_scoreboard.bist_activity, u_scoreboard.bist_activity_text));
    $display("FIGURE bist_cycles %0d", finish - start);
    if (value[1:0] != 2'b10) fail($sformatf("BIST_STATUS reads %08x at the end of the run", value));
    if (value[14:2] != 0) fail($sformatf("BIST failed on macros %04x (bits 14:2 of BIST_STATUS)", value[14:2]));
    if (value[31:15] != 0) fail($sformatf("BIST_STATUS unused bits set: %08x", value));
    check_registers(1'b0);

    // traffic after the memory test
    traffic_mixed();
    progress("after BIST", 1000, 100);
    quiet_check("bist");
  endtask

  task automatic test_random();
    bit [31:0] value;
    int action;
    start_up();
    for (int phase = 0; phase < 24; phase++) begin
      u_router.rx_rate = $urandom_range(4, 0) * 25;
      u_router.tx_drain_rate = $urandom_range(100, 30);
      u_router.tx_stall = $urandom_range(5, 0) == 0;
      u_router.priority_span = $urandom_range(8, 1);
      u_cores.duration_min = $urandom_range(3, 1);
      u_cores.duration_max = u_cores.duration_min + $urandom_range(40, 0);
      u_cores.spawn_rate = $urandom_range(100, 50);
      u_cores.ready_rate = $urandom_range(90, 20);
      u_ring.forward_rate = $urandom_range(40, 0);
      for (int k = 0; k < 8; k++) begin
        u_cores.ready_mode[k] = $urandom_range(6, 0) == 0 ? 0 : $urandom_range(2, 1);
        u_cores.hold[k] = 1'b0;
      end
      action = $urandom_range(11, 0);
      case (action)
        0: hash_writes(6);
        1: reg_write(LANE_ENABLE, 32'($urandom_range(255, 0)));
        2: reg_write(RESERVE_SIZE, 32'($urandom_range(70, 0)));
        3: check_occupancy();
        4: begin
          u_router.late_inject = 1'b1;
          reg_write(LINK_CTRL, 32'h2);
          cycles(int'($urandom_range(200, 10)));
          u_router.late_inject = 1'b0;
          reg_write(LINK_CTRL, 32'h3);
        end
        5: begin
          reg_write(LINK_CTRL, 32'h1);
          cycles(int'($urandom_range(400, 10)));
          reg_write(LINK_CTRL, 32'h3);
        end
        6: begin
          u_cores.end_together = 1'b1;
          cycles(100);
          u_cores.end_together = 1'b0;
        end
        7: begin
          ring_reset(4 + $urandom_range(3, 0));
          wait_ring_ready();
        end
        8: begin
          core_reset(8 + $urandom_range(8, 0));
          wait_core_ready();
          links_up();
        end
        9: check_registers(1'b0);
        10: begin
          reg_write(LANE_ENABLE, 32'hFF);
          reg_write(RESERVE_SIZE, 32'd64);
        end
        default: reg_read(ERROR_FLAGS, value);
      endcase
      cycles(int'($urandom_range(900, 300)));
      if (phase % 6 == 5) begin
        reg_write(ERROR_FLAGS, 32'h7);
        reg_write(LANE_ENABLE, 32'hFF);
        quiet_check("random");
      end
    end
    reg_write(ERROR_FLAGS, 32'h7);
    reg_write(LANE_ENABLE, 32'hFF);
    reg_write(RESERVE_SIZE, 32'd64);
    check_registers(1'b1);
    quiet_check("random");
    check_lowest_frames("random", 160);
  endtask

  // test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 7919 + test_name.len()));
    model_defaults();
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "idle_latency": test_idle_latency();
      "credit_return": test_credit_return();
      "order_stall": test_order_stall();
      "reserve_size": test_reserve_size();
      "lane_control": test_lane_control();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "bist": test_bist();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // stop on the first errors, and on a hang
  initial begin
    forever begin
      @(negedge core_clk);
      if (total_errors() != 0) begin
        cycles(20);
        finish_run();
      end
      if (u_scoreboard.cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));
        finish_run();
      end
    end
  end

endmodule
