module csu_arm_channel (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic [3:0]           desc_valid,
  input  logic [63:0]          desc_data,
  input  logic [3:0]           rsv_grant,
  input  logic [3:0]           spn_grant,
  input  logic [3:0]           frd_valid,
  input  logic                 frd_entry,
  input  logic [127:0]         frd_data,
  input  logic [3:0]           cfg_valid,
  input  logic [3:0][7:0]      cfg_data,

  output logic [3:0]           desc_credit,
  output logic [3:0]           frq_valid,
  output logic [3:0][8:0]      frq_frame,
  output logic [3:0]           frq_entry,
  output logic [3:0]           rel_valid,
  output logic [3:0][8:0]      rel_frame,
  output logic [3:0]           rsv_return,
  output logic [3:0]           spn_req,
  output logic                 capture_valid,
  output logic [1:0]           capture_lane,
  output logic [255:0]         capture_flit,
  output logic                 busy,

  output logic [3:0]           lane_desc_valid,
  output logic [63:0]          lane_desc_data,
  output logic [3:0]           lane_rsv_grant,
  output logic [3:0]           lane_spn_grant,
  output logic [3:0]           lane_frd_valid,
  output logic                 lane_frd_entry,
  output logic [127:0]         lane_frd_data,
  output logic [3:0]           lane_cfg_valid,
  output logic [3:0][7:0]      lane_cfg_data,

  input  logic [3:0]           lane_desc_credit,
  input  logic [3:0]           lane_frq_valid,
  input  logic [3:0][8:0]      lane_frq_frame,
  input  logic [3:0]           lane_frq_entry,
  input  logic [3:0]           lane_rel_valid,
  input  logic [3:0][8:0]      lane_rel_frame,
  input  logic [3:0]           lane_rsv_return,
  input  logic [3:0]           lane_spn_req,
  input  logic [3:0][127:0]    lane_spn_flit
);

  logic              desc_clk;
  logic              frd_upper;
  logic              frd_clk;
  logic [3:0]        spawn_wait;
  logic [3:0]        spawn_lower;
  logic [3:0]        spawn_upper;
  logic [3:0][127:0] stage_bus;
  logic [1:0]        spawn_lane;
  logic [127:0]      capture_lower;
  logic [127:0]      capture_upper;
  logic              lower_clk;
  logic              upper_clk;

  // pulses in both directions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_desc_valid <= '0;
      lane_rsv_grant <= '0;
      lane_spn_grant <= '0;
      lane_frd_valid <= '0;
      lane_cfg_valid <= '0;
      desc_credit <= '0;
      frq_valid <= '0;
      rel_valid <= '0;
      rsv_return <= '0;
      spn_req <= '0;
    end else begin
      lane_desc_valid <= desc_valid;
      lane_rsv_grant <= rsv_grant;
      lane_spn_grant <= spn_grant;
      lane_frd_valid <= frd_valid;
      lane_cfg_valid <= cfg_valid;
      desc_credit <= lane_desc_credit;
      frq_valid <= lane_frq_valid;
      rel_valid <= lane_rel_valid;
      rsv_return <= lane_rsv_return;
      spn_req <= lane_spn_req;
    end
  end

  always_ff @(posedge clk) begin
    lane_frd_entry <= frd_entry;
    lane_cfg_data <= cfg_data;
    frq_frame <= lane_frq_frame;
    frq_entry <= lane_frq_entry;
    rel_frame <= lane_rel_frame;
  end

  // wide buses
  csu_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (|desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    lane_desc_data <= desc_data;
  end

  // a frame takes two beats, lower half first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frd_upper <= 1'b0;
    end else begin
      frd_upper <= |frd_valid;
    end
  end

  csu_clock_gate u_frd_gate (
    .clk         (clk),
    .enable      ((|frd_valid) | frd_upper),
    .test_enable (scan_en),
    .gated_clk   (frd_clk)
  );

  always_ff @(posedge frd_clk) begin
    lane_frd_data <= frd_data;
  end

  // spawn bus
  // the granted lane drives the lower half in the second cycle after the grant reaches it and the upper half next
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spawn_wait <= '0;
      spawn_lower <= '0;
      spawn_upper <= '0;
      capture_valid <= 1'b0;
    end else begin
      spawn_wait <= lane_spn_grant;
      spawn_lower <= spawn_wait;
      spawn_upper <= spawn_lower;
      capture_valid <= |spawn_upper;
    end
  end

  // one stage beside each lane, chained from both ends of the arm to the join beside lane position 2
  csu_spawn_stage #(
    .INPUTS (0)
  ) u_stage0 (
    .clk     (clk),
    .reset_n (reset_n),
    .send    (spawn_wait[0] | spawn_lower[0]),
    .flit    (lane_spn_flit[0]),
    .bus_in  (),
    .bus_out (stage_bus[0])
  );

  csu_spawn_stage #(
    .INPUTS (1)
  ) u_stage1 (
    .clk     (clk),
    .reset_n (reset_n),
    .send    (spawn_wait[1] | spawn_lower[1]),
    .flit    (lane_spn_flit[1]),
    .bus_in  (stage_bus[0]),
    .bus_out (stage_bus[1])
  );

  csu_spawn_stage #(
    .INPUTS (2)
  ) u_stage2 (
    .clk     (clk),
    .reset_n (reset_n),
    .send    (spawn_wait[2] | spawn_lower[2]),
    .flit    (lane_spn_flit[2]),
    .bus_in  ({stage_bus[3], stage_bus[1]}),
    .bus_out (stage_bus[2])
  );

  csu_spawn_stage #(
    .INPUTS (0)
  ) u_stage3 (
    .clk     (clk),
    .reset_n (reset_n),
    .send    (spawn_wait[3] | spawn_lower[3]),
    .flit    (lane_spn_flit[3]),
    .bus_in  (),
    .bus_out (stage_bus[3])
  );

  // capture at the join
  always_comb begin
    spawn_lane = '0;
    for (int n = 0; n < 4; n++) begin
      spawn_lane = spawn_lane | (2'(n) & {2{spawn_upper[n]}});
    end
  end

  csu_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (|spawn_lower),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  csu_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (|spawn_upper),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    capture_lower <= stage_bus[2];
  end

  always_ff @(posedge upper_clk) begin
    capture_upper <= stage_bus[2];
    capture_lane <= spawn_lane;
  end

  assign capture_flit = {capture_upper, capture_lower};

  assign busy = (|lane_spn_grant) | (|spawn_wait) | (|spawn_lower) | (|spawn_upper) | capture_valid;

  // checks
  // no arm gets frame deliveries or spawn grants in consecutive cycles
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!((|frd_valid) & frd_upper));
      assert (!((|spn_grant) & (|lane_spn_grant)));
      assert (((spawn_lower | spawn_upper) & ((spawn_lower | spawn_upper) - 4'd1)) == 4'd0);
    end
  end

endmodule
