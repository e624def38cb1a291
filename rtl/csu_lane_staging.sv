module csu_lane_staging (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pick_valid,
  input  logic [63:0]  pick_desc,
  output logic         pick_enable,
  output logic         busy,

  output logic         frq_valid,
  output logic [8:0]   frq_frame,
  output logic         frq_entry,

  input  logic         frd_valid,
  input  logic         frd_entry,
  input  logic [127:0] frd_data,

  input  logic         can_take,
  output logic         take,

  output logic         core_dsp_valid,
  input  logic         core_dsp_ready,
  output logic [319:0] core_dsp_data
);

  logic           frame_in_valid;
  logic           frame_in_upper;
  logic           frame_in_entry;
  logic [127:0]   frame_in_data;
  logic           frame_in_clk;

  logic [1:0]     stage_valid;
  logic [1:0]     stage_complete;
  logic [63:0]    stage_desc [2];
  logic [127:0]   stage_lower [2];
  logic [127:0]   stage_upper [2];
  logic           write_pointer;
  logic           read_pointer;
  logic           read_select;
  logic           head_complete;
  logic [1:0]     complete_next;

  logic [1:0]     stage_load;
  logic [1:0]     lower_hit;
  logic [1:0]     upper_hit;
  logic           frame_ready;
  logic [63:0]    next_desc;
  logic [255:0]   next_frame;

  logic [63:0]    out_desc;
  logic [255:0]   out_frame;
  logic           out_load;
  logic           out_clk;
  logic           skid_valid;
  logic           skid_select;
  logic [63:0]    skid_desc;
  logic [255:0]   skid_frame;
  logic           skid_load;
  logic           skid_clk;

  // frame input register, lower half in the cycle of frd_valid and upper half in the next
  csu_clock_gate u_frame_in_gate (
    .clk         (clk),
    .enable      (frd_valid | frame_in_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_in_clk)
  );

  always_ff @(posedge frame_in_clk) begin
    frame_in_data <= frd_data;
  end

  always_ff @(posedge clk) begin
    if (frd_valid) begin
      frame_in_entry <= frd_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_in_valid <= 1'b0;
      frame_in_upper <= 1'b0;
    end else begin
      frame_in_valid <= frd_valid;
      frame_in_upper <= frame_in_valid;
    end
  end

  // staging entries, filled and emptied in pick order
  assign pick_enable = ~stage_valid[write_pointer];
  assign busy = |stage_valid;

  for (genvar e = 0; e < 2; e++) begin : g_stage
    logic         desc_clk;
    logic         lower_clk;
    logic         upper_clk;
    logic [63:0]  stored_desc;
    logic [127:0] stored_lower;
    logic [127:0] stored_upper;

    assign stage_load[e] = pick_valid & (write_pointer == 1'(e));
    assign lower_hit[e] = frame_in_valid & (frame_in_entry == 1'(e));
    assign upper_hit[e] = frame_in_upper & (frame_in_entry == 1'(e));
    assign complete_next[e] = ~stage_load[e] & (stage_complete[e] | upper_hit[e]);

    csu_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (stage_load[e]),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    csu_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (lower_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    csu_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge desc_clk) begin
      stored_desc <= pick_desc;
    end

    always_ff @(posedge lower_clk) begin
      stored_lower <= frame_in_data;
    end

    always_ff @(posedge upper_clk) begin
      stored_upper <= frame_in_data;
    end

    assign stage_desc[e] = stored_desc;
    assign stage_lower[e] = stored_lower;
    assign stage_upper[e] = stored_upper;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid[e] <= 1'b0;
        stage_complete[e] <= 1'b0;
      end else begin
        if (stage_load[e]) begin
          stage_valid[e] <= 1'b1;
        end else if (take & (read_pointer == 1'(e))) begin
          stage_valid[e] <= 1'b0;
        end

        stage_complete[e] <= complete_next[e];
      end
    end
  end

  // read_select, head_complete and skid_select repeat read_pointer, stage_complete[read_pointer] and
  // skid_valid for the wide data multiplexers only, so the take decision does not wait behind their buffer trees
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_select <= 1'b0;
      head_complete <= 1'b0;
    end else begin
      head_complete <= complete_next[read_pointer ^ take];

      if (pick_valid) begin
        write_pointer <= ~write_pointer;
      end

      if (take) begin
        read_pointer <= ~read_pointer;
        read_select <= ~read_select;
      end
    end
  end

  // frame request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frq_valid <= 1'b0;
    end else begin
      frq_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    frq_frame <= pick_desc[59:51];
    frq_entry <= write_pointer;
  end

  // move to the dispatch stage
  // a frame completes with its upper half, which comes from the input register while the lower half is already staged
  assign frame_ready = stage_complete[read_pointer] | upper_hit[read_pointer];
  assign take = stage_valid[read_pointer] & frame_ready & can_take & ~skid_valid;
  assign next_desc = stage_desc[read_select];
  assign next_frame[127:0] = stage_lower[read_select];
  assign next_frame[255:128] = head_complete ? stage_upper[read_select] : frame_in_data;

  // dispatch register and skid buffer
  // core_dsp_ready reaches only these enables, because the register must change on the edge of the transfer
  assign out_load = core_dsp_valid ? core_dsp_ready & (skid_valid | take) : take;
  assign skid_load = take & core_dsp_valid;

  csu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  csu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_desc <= skid_select ? skid_desc : next_desc;
    out_frame <= skid_select ? skid_frame : next_frame;
  end

  always_ff @(posedge skid_clk) begin
    skid_desc <= next_desc;
    skid_frame <= next_frame;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_dsp_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      if (core_dsp_valid) begin
        core_dsp_valid <= ~core_dsp_ready | skid_valid | take;
        skid_valid <= skid_valid ? ~core_dsp_ready : take & ~core_dsp_ready;
        skid_select <= skid_select ? ~core_dsp_ready : take & ~core_dsp_ready;
      end else begin
        core_dsp_valid <= take;
      end
    end
  end

  assign core_dsp_data = {out_desc, out_frame};

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(frd_valid & frame_in_valid));
    end
  end

endmodule
