module csu_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         core_dsp_valid,
  input  logic         core_dsp_ready,
  output logic [319:0] core_dsp_data,
  input  logic         core_end_valid,
  output logic         core_end_ready,
  input  logic [8:0]   core_end_frame,
  input  logic         core_end_spawn,
  input  logic [255:0] core_end_flit,

  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_credit,

  output logic         frq_valid,
  output logic [8:0]   frq_frame,
  output logic         frq_entry,
  input  logic         frd_valid,
  input  logic         frd_entry,
  input  logic [127:0] frd_data,

  output logic         rel_valid,
  output logic [8:0]   rel_frame,

  input  logic         rsv_grant,
  output logic         rsv_return,

  output logic         spn_req,
  input  logic         spn_grant,
  output logic [127:0] spn_flit,

  input  logic         cfg_valid,
  input  logic [7:0]   cfg_data,

  input  logic         scan_en,
  // scan chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  logic        reset_n;

  logic        pick_enable;
  logic        pick_valid;
  logic [63:0] pick_desc;
  logic        queue_busy;
  logic        stage_busy;
  logic        can_take;
  logic        take;
  logic        task_running;
  logic        end_done;
  logic        end_spawn;

  logic        table_write;
  logic [5:0]  table_index;
  logic [5:0]  table_data;
  logic        lane_enable;
  logic [3:0]  allowance_next;

  // last stage of the reset tree
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  csu_lane_queue u_queue (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit),
    .pick_enable (pick_enable),
    .pick_valid  (pick_valid),
    .pick_desc   (pick_desc),
    .busy        (queue_busy)
  );

  csu_lane_staging u_staging (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .pick_valid     (pick_valid),
    .pick_desc      (pick_desc),
    .pick_enable    (pick_enable),
    .busy           (stage_busy),
    .frq_valid      (frq_valid),
    .frq_frame      (frq_frame),
    .frq_entry      (frq_entry),
    .frd_valid      (frd_valid),
    .frd_entry      (frd_entry),
    .frd_data       (frd_data),
    .can_take       (can_take),
    .take           (take),
    .core_dsp_valid (core_dsp_valid),
    .core_dsp_ready (core_dsp_ready),
    .core_dsp_data  (core_dsp_data)
  );

  csu_lane_reserve u_reserve (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .rsv_grant      (rsv_grant),
    .rsv_return     (rsv_return),
    .take           (take),
    .end_done       (end_done),
    .end_spawn      (end_spawn),
    .lane_enable    (lane_enable),
    .allowance_next (allowance_next),
    .queue_busy     (queue_busy),
    .stage_busy     (stage_busy),
    .can_take       (can_take),
    .task_running   (task_running)
  );

  csu_lane_spawn u_spawn (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .core_end_valid (core_end_valid),
    .core_end_ready (core_end_ready),
    .core_end_frame (core_end_frame),
    .core_end_spawn (core_end_spawn),
    .core_end_flit  (core_end_flit),
    .task_running   (task_running),
    .end_done       (end_done),
    .end_spawn      (end_spawn),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_data     (table_data),
    .rel_valid      (rel_valid),
    .rel_frame      (rel_frame),
    .spn_req        (spn_req),
    .spn_grant      (spn_grant),
    .spn_flit       (spn_flit)
  );

  csu_lane_config u_config (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_data     (table_data),
    .lane_enable    (lane_enable),
    .allowance_next (allowance_next)
  );

  assign scan_out = 2'b00;

endmodule
