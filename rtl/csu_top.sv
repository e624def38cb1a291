module csu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         rx_valid,
  input  logic [255:0] rx_flit,
  output logic [3:0]   rx_credit,
  output logic         rx_link,

  output logic         tx_valid,
  output logic [255:0] tx_flit,
  input  logic         tx_credit,
  output logic         tx_link,

  output logic         core0_dsp_valid,
  input  logic         core0_dsp_ready,
  output logic [319:0] core0_dsp_data,
  input  logic         core0_end_valid,
  output logic         core0_end_ready,
  input  logic [8:0]   core0_end_frame,
  input  logic         core0_end_spawn,
  input  logic [255:0] core0_end_flit,

  output logic         core1_dsp_valid,
  input  logic         core1_dsp_ready,
  output logic [319:0] core1_dsp_data,
  input  logic         core1_end_valid,
  output logic         core1_end_ready,
  input  logic [8:0]   core1_end_frame,
  input  logic         core1_end_spawn,
  input  logic [255:0] core1_end_flit,

  output logic         core2_dsp_valid,
  input  logic         core2_dsp_ready,
  output logic [319:0] core2_dsp_data,
  input  logic         core2_end_valid,
  output logic         core2_end_ready,
  input  logic [8:0]   core2_end_frame,
  input  logic         core2_end_spawn,
  input  logic [255:0] core2_end_flit,

  output logic         core3_dsp_valid,
  input  logic         core3_dsp_ready,
  output logic [319:0] core3_dsp_data,
  input  logic         core3_end_valid,
  output logic         core3_end_ready,
  input  logic [8:0]   core3_end_frame,
  input  logic         core3_end_spawn,
  input  logic [255:0] core3_end_flit,

  output logic         core4_dsp_valid,
  input  logic         core4_dsp_ready,
  output logic [319:0] core4_dsp_data,
  input  logic         core4_end_valid,
  output logic         core4_end_ready,
  input  logic [8:0]   core4_end_frame,
  input  logic         core4_end_spawn,
  input  logic [255:0] core4_end_flit,

  output logic         core5_dsp_valid,
  input  logic         core5_dsp_ready,
  output logic [319:0] core5_dsp_data,
  input  logic         core5_end_valid,
  output logic         core5_end_ready,
  input  logic [8:0]   core5_end_frame,
  input  logic         core5_end_spawn,
  input  logic [255:0] core5_end_flit,

  output logic         core6_dsp_valid,
  input  logic         core6_dsp_ready,
  output logic [319:0] core6_dsp_data,
  input  logic         core6_end_valid,
  output logic         core6_end_ready,
  input  logic [8:0]   core6_end_frame,
  input  logic         core6_end_spawn,
  input  logic [255:0] core6_end_flit,

  output logic         core7_dsp_valid,
  input  logic         core7_dsp_ready,
  output logic [319:0] core7_dsp_data,
  input  logic         core7_end_valid,
  output logic         core7_end_ready,
  input  logic [8:0]   core7_end_frame,
  input  logic         core7_end_spawn,
  input  logic [255:0] core7_end_flit,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  logic                 reset_n;
  logic [7:0]           lane_reset_n;
  logic                 ring_reset_n;

  logic                 rx_enable;
  logic                 tx_enable;
  logic [7:0]           lane_enable;
  logic [6:0]           reserve_size;
  logic [7:0]           cfg_valid;
  logic [63:0]          cfg_data;
  logic                 bist_active;
  logic                 bist_allowed;
  logic                 rx_dropped;
  logic [9:0]           frames_in_use;
  logic [6:0]           rsv_granted;

  logic                 bist_frame_ce;
  logic                 bist_frame_we;
  logic [7:0]           bist_frame_addr;
  logic [127:0]         bist_frame_wdata;
  logic                 bist_queue_ren;
  logic [6:0]           bist_queue_raddr;
  logic                 bist_queue_wen;
  logic [6:0]           bist_queue_waddr;
  logic [63:0]          bist_queue_wdata;
  logic                 bist_buffer_ren;
  logic [5:0]           bist_buffer_raddr;
  logic                 bist_buffer_wen;
  logic [5:0]           bist_buffer_waddr;
  logic [63:0]          bist_buffer_wdata;

  logic                 accept;
  logic [255:0]         port_flit;
  logic                 link_next;
  logic                 window_over;

  logic                 in_head_valid;
  logic [255:0]         in_head_data;
  logic [6:0]           spawn_in_count;
  logic                 in_ren;
  logic [5:0]           in_raddr;
  logic [255:0]         in_rdata;
  logic                 in_wen;
  logic [5:0]           in_waddr;
  logic [255:0]         in_wdata;

  logic                 take;
  logic [8:0]           take_frame;
  logic [3:0]           release_count;
  logic [9:0]           frames_used;
  logic [1:0]           read_pending;
  logic                 write_valid;
  logic [63:0]          descriptor;
  logic [1:0]           bank_ce;
  logic [1:0]           bank_we;
  logic [1:0][7:0]      bank_addr;
  logic [255:0]         bank_wdata;
  logic [1:0][255:0]    bank_rdata;

  logic                 ready_head_valid;
  logic [63:0]          ready_head_data;
  logic [7:0]           ready_count;
  logic                 ready_pop;
  logic                 ready_ren;
  logic [6:0]           ready_raddr;
  logic [63:0]          ready_rdata;
  logic                 ready_wen;
  logic [6:0]           ready_waddr;
  logic [63:0]          ready_wdata;

  logic                 egress_idle;
  logic                 spawn_valid;
  logic [2:0]           spawn_lane;
  logic [255:0]         spawn_flit;
  logic [6:0]           spawn_out_count;
  logic                 spawn_sent;
  logic                 out_ren;
  logic [5:0]           out_raddr;
  logic [255:0]         out_rdata;
  logic                 out_wen;
  logic [5:0]           out_waddr;
  logic [255:0]         out_wdata;

  // central side of the arms
  logic [7:0]           desc_valid;
  logic [7:0]           lane_holding;
  logic [7:0]           lane_reserved;
  logic [7:0]           lane_alone;
  logic [63:0]          desc_data;
  logic [7:0]           rsv_grant;
  logic [7:0]           spn_grant;
  logic [1:0][3:0]      frd_valid;
  logic [1:0]           frd_entry;
  logic [1:0][127:0]    frd_data;
  logic [7:0]           desc_credit;
  logic [7:0]           frq_valid;
  logic [7:0][8:0]      frq_frame;
  logic [7:0]           frq_entry;
  logic [7:0]           rel_valid;
  logic [7:0][8:0]      rel_frame;
  logic [7:0]           rsv_return;
  logic [7:0]           spn_req;
  logic [1:0]           capture_valid;
  logic [1:0][1:0]      capture_lane;
  logic [1:0][255:0]    capture_flit;
  logic [1:0]           arm_busy;

  // lane side of the arms
  logic [7:0]           lane_desc_valid;
  logic [1:0][63:0]     lane_desc_data;
  logic [7:0]           lane_rsv_grant;
  logic [7:0]           lane_spn_grant;
  logic [7:0]           lane_frd_valid;
  logic [1:0]           lane_frd_entry;
  logic [1:0][127:0]    lane_frd_data;
  logic [7:0]           lane_cfg_valid;
  logic [7:0][7:0]      lane_cfg_data;
  logic [7:0]           lane_desc_credit;
  logic [7:0]           lane_frq_valid;
  logic [7:0][8:0]      lane_frq_frame;
  logic [7:0]           lane_frq_entry;
  logic [7:0]           lane_rel_valid;
  logic [7:0][8:0]      lane_rel_frame;
  logic [7:0]           lane_rsv_return;
  logic [7:0]           lane_spn_req;
  logic [7:0][127:0]    lane_spn_flit;

  // the top's own chains are stitched by the flow
  logic                 unused_scan;

  assign unused_scan = &{1'b0, scan_in[19:16]};
  assign scan_out[19:16] = 4'b0000;

  // resets
  csu_reset u_reset (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_reset_n_top  (reset_n),
    .core_reset_n_lane (lane_reset_n),
    .ring_reset_n      (ring_reset_n)
  );

  // registers, ring node and memory test
  csu_control u_control (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clk),
    .core_reset_n      (reset_n),
    .scan_mode         (scan_mode),
    .rx_enable         (rx_enable),
    .tx_enable         (tx_enable),
    .lane_enable       (lane_enable),
    .reserve_size      (reserve_size),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .bist_active       (bist_active),
    .frames_in_use     (frames_in_use),
    .rsv_granted       (rsv_granted),
    .bist_allowed      (bist_allowed),
    .rx_dropped        (rx_dropped),
    .bist_frame_ce     (bist_frame_ce),
    .bist_frame_we     (bist_frame_we),
    .bist_frame_addr   (bist_frame_addr),
    .bist_frame_wdata  (bist_frame_wdata),
    .bist_frame_rdata0 (bank_rdata[0][127:0]),
    .bist_frame_rdata1 (bank_rdata[0][255:128]),
    .bist_frame_rdata2 (bank_rdata[1][127:0]),
    .bist_frame_rdata3 (bank_rdata[1][255:128]),
    .bist_queue_ren    (bist_queue_ren),
    .bist_queue_raddr  (bist_queue_raddr),
    .bist_queue_wen    (bist_queue_wen),
    .bist_queue_waddr  (bist_queue_waddr),
    .bist_queue_wdata  (bist_queue_wdata),
    .bist_queue_rdata  (ready_rdata),
    .bist_buffer_ren   (bist_buffer_ren),
    .bist_buffer_raddr (bist_buffer_raddr),
    .bist_buffer_wen   (bist_buffer_wen),
    .bist_buffer_waddr (bist_buffer_waddr),
    .bist_buffer_wdata (bist_buffer_wdata),
    .bist_buffer_rdata0 (in_rdata[63:0]),
    .bist_buffer_rdata1 (in_rdata[127:64]),
    .bist_buffer_rdata2 (in_rdata[191:128]),
    .bist_buffer_rdata3 (in_rdata[255:192]),
    .bist_buffer_rdata4 (out_rdata[63:0]),
    .bist_buffer_rdata5 (out_rdata[127:64]),
    .bist_buffer_rdata6 (out_rdata[191:128]),
    .bist_buffer_rdata7 (out_rdata[255:192])
  );

  // receive port
  csu_rx_port u_rx_port (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .rx_valid    (rx_valid),
    .rx_flit     (rx_flit),
    .rx_link     (rx_link),
    .rx_enable   (rx_enable),
    .accept      (accept),
    .flit        (port_flit),
    .link_next   (link_next),
    .window_over (window_over),
    .rx_dropped  (rx_dropped)
  );

  csu_rx_credit u_rx_credit (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .rx_link        (rx_link),
    .link_next      (link_next),
    .window_over    (window_over),
    .bist_active    (bist_active),
    .lane_enable    (lane_enable),
    .accept         (accept),
    .write_valid    (write_valid),
    .release_count  (release_count),
    .spawn_in_count (spawn_in_count),
    .frames_used    (frames_used),
    .rx_credit      (rx_credit)
  );

  // spawn-in buffer
  csu_queue_control #(
    .ADDR_BITS (6),
    .DATA_BITS (256)
  ) u_spawn_in (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push_valid (accept),
    .push_data  (port_flit),
    .pop        (take),
    .head_valid (in_head_valid),
    .head_data  (in_head_data),
    .count      (spawn_in_count),
    .sram_ren   (in_ren),
    .sram_raddr (in_raddr),
    .sram_rdata (in_rdata),
    .sram_wen   (in_wen),
    .sram_waddr (in_waddr),
    .sram_wdata (in_wdata)
  );

  // spawn-in slices
  csu_sram_rf64 u_spawn_in_ram0 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (in_ren),
    .raddr       (in_raddr),
    .wen         (in_wen),
    .waddr       (in_waddr),
    .wdata       (in_wdata[63:0]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (in_rdata[63:0])
  );

  csu_sram_rf64 u_spawn_in_ram1 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (in_ren),
    .raddr       (in_raddr),
    .wen         (in_wen),
    .waddr       (in_waddr),
    .wdata       (in_wdata[127:64]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (in_rdata[127:64])
  );

  csu_sram_rf64 u_spawn_in_ram2 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (in_ren),
    .raddr       (in_raddr),
    .wen         (in_wen),
    .waddr       (in_waddr),
    .wdata       (in_wdata[191:128]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (in_rdata[191:128])
  );

  csu_sram_rf64 u_spawn_in_ram3 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (in_ren),
    .raddr       (in_raddr),
    .wen         (in_wen),
    .waddr       (in_waddr),
    .wdata       (in_wdata[255:192]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (in_rdata[255:192])
  );

  // frame allocation
  csu_alloc u_alloc (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .head_valid      (in_head_valid),
    .queue_room      (ready_count < 8'd127),
    .read_pending    (read_pending),
    .take            (take),
    .take_frame      (take_frame),
    .release_valid   (rel_valid),
    .release_frame   (rel_frame),
    .release_count   (release_count),
    .frames_in_use   (frames_in_use),
    .frames_used     (frames_used),
    .receive_idle    (~rx_link & window_over & ~accept),
    .spawn_in_empty  (spawn_in_count == '0),
    .egress_idle     (egress_idle & ~(|arm_busy)),
    .spawn_out_empty (spawn_out_count == '0),
    .bist_allowed    (bist_allowed)
  );

  csu_alloc_reserve u_reserve (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .reserve_size    (reserve_size),
    .lane_enable     (lane_enable),
    .lane_holding    (lane_holding),
    .rsv_return      (rsv_return),
    .spawn_request   (spn_req),
    .spawn_written   (spawn_valid),
    .spawn_lane      (spawn_lane),
    .spawn_sent      (spawn_sent),
    .spawn_out_count (spawn_out_count),
    .rsv_grant       (rsv_grant),
    .rsv_granted     (rsv_granted),
    .rsv_left        (lane_reserved)
  );

  // frame store
  csu_frame_store u_frame_store (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .take         (take),
    .take_frame   (take_frame),
    .take_flit    (in_head_data),
    .write_valid  (write_valid),
    .descriptor   (descriptor),
    .frq_valid    (frq_valid),
    .frq_frame    (frq_frame),
    .frq_entry    (frq_entry),
    .alone_next   (lane_alone),
    .desc_sent    (desc_valid),
    .read_pending (read_pending),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .frd_valid    (frd_valid),
    .frd_entry    (frd_entry),
    .frd_data     (frd_data)
  );

  // frame store banks, even and odd frames
  csu_sram_frame u_frame_bank0_low (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata[127:0]),
    .bist_ce     (bist_frame_ce),
    .bist_we     (bist_frame_we),
    .bist_addr   (bist_frame_addr),
    .bist_wdata  (bist_frame_wdata),
    .rdata       (bank_rdata[0][127:0])
  );

  csu_sram_frame u_frame_bank0_high (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata[255:128]),
    .bist_ce     (bist_frame_ce),
    .bist_we     (bist_frame_we),
    .bist_addr   (bist_frame_addr),
    .bist_wdata  (bist_frame_wdata),
    .rdata       (bank_rdata[0][255:128])
  );

  csu_sram_frame u_frame_bank1_low (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata[127:0]),
    .bist_ce     (bist_frame_ce),
    .bist_we     (bist_frame_we),
    .bist_addr   (bist_frame_addr),
    .bist_wdata  (bist_frame_wdata),
    .rdata       (bank_rdata[1][127:0])
  );

  csu_sram_frame u_frame_bank1_high (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata[255:128]),
    .bist_ce     (bist_frame_ce),
    .bist_we     (bist_frame_we),
    .bist_addr   (bist_frame_addr),
    .bist_wdata  (bist_frame_wdata),
    .rdata       (bank_rdata[1][255:128])
  );

  // central ready queue
  csu_queue_control #(
    .ADDR_BITS (7),
    .DATA_BITS (64)
  ) u_ready_queue (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push_valid (write_valid),
    .push_data  (descriptor),
    .pop        (ready_pop),
    .head_valid (ready_head_valid),
    .head_data  (ready_head_data),
    .count      (ready_count),
    .sram_ren   (ready_ren),
    .sram_raddr (ready_raddr),
    .sram_rdata (ready_rdata),
    .sram_wen   (ready_wen),
    .sram_waddr (ready_waddr),
    .sram_wdata (ready_wdata)
  );

  csu_sram_rf128 u_ready_ram (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .bist_active (bist_active),
    .ren        (ready_ren),
    .raddr      (ready_raddr),
    .wen        (ready_wen),
    .waddr      (ready_waddr),
    .wdata      (ready_wdata),
    .bist_ren   (bist_queue_ren),
    .bist_raddr (bist_queue_raddr),
    .bist_wen   (bist_queue_wen),
    .bist_waddr (bist_queue_waddr),
    .bist_wdata (bist_queue_wdata),
    .rdata      (ready_rdata)
  );

  // distribution to the lanes
  csu_distrib u_distrib (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .head_valid    (ready_head_valid),
    .head_data     (ready_head_data),
    .pop           (ready_pop),
    .lane_enable   (lane_enable),
    .desc_credit   (desc_credit),
    .release_valid (rel_valid),
    .reserved      (lane_reserved),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .holding       (lane_holding),
    .alone_next    (lane_alone)
  );

  // egress and send port
  csu_egress u_egress (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .spn_req       (spn_req),
    .spn_grant     (spn_grant),
    .idle          (egress_idle),
    .capture_valid (capture_valid),
    .capture_lane  (capture_lane),
    .capture_flit  (capture_flit),
    .write_valid   (spawn_valid),
    .write_lane    (spawn_lane),
    .write_flit    (spawn_flit)
  );

  csu_tx_port u_tx_port (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .tx_enable   (tx_enable),
    .tx_credit   (tx_credit),
    .tx_valid    (tx_valid),
    .tx_flit     (tx_flit),
    .tx_link     (tx_link),
    .write_valid (spawn_valid),
    .write_flit  (spawn_flit),
    .occupied    (spawn_out_count),
    .sent        (spawn_sent),
    .sram_ren    (out_ren),
    .sram_raddr  (out_raddr),
    .sram_rdata  (out_rdata),
    .sram_wen    (out_wen),
    .sram_waddr  (out_waddr),
    .sram_wdata  (out_wdata)
  );

  // spawn-out slices
  csu_sram_rf64 u_spawn_out_ram0 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (out_ren),
    .raddr       (out_raddr),
    .wen         (out_wen),
    .waddr       (out_waddr),
    .wdata       (out_wdata[63:0]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (out_rdata[63:0])
  );

  csu_sram_rf64 u_spawn_out_ram1 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (out_ren),
    .raddr       (out_raddr),
    .wen         (out_wen),
    .waddr       (out_waddr),
    .wdata       (out_wdata[127:64]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (out_rdata[127:64])
  );

  csu_sram_rf64 u_spawn_out_ram2 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (out_ren),
    .raddr       (out_raddr),
    .wen         (out_wen),
    .waddr       (out_waddr),
    .wdata       (out_wdata[191:128]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (out_rdata[191:128])
  );

  csu_sram_rf64 u_spawn_out_ram3 (
    .clk         (core_clk),
    .scan_mode   (scan_mode),
    .bist_active (bist_active),
    .ren         (out_ren),
    .raddr       (out_raddr),
    .wen         (out_wen),
    .waddr       (out_waddr),
    .wdata       (out_wdata[255:192]),
    .bist_ren    (bist_buffer_ren),
    .bist_raddr  (bist_buffer_raddr),
    .bist_wen    (bist_buffer_wen),
    .bist_waddr  (bist_buffer_waddr),
    .bist_wdata  (bist_buffer_wdata),
    .rdata       (out_rdata[255:192])
  );

  // west arm, lanes 0 to 3
  csu_arm_channel u_arm_west (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid[3:0]),
    .desc_data        (desc_data),
    .rsv_grant        (rsv_grant[3:0]),
    .spn_grant        (spn_grant[3:0]),
    .frd_valid        (frd_valid[0]),
    .frd_entry        (frd_entry[0]),
    .frd_data         (frd_data[0]),
    .cfg_valid        (cfg_valid[3:0]),
    .cfg_data         (cfg_data[31:0]),
    .desc_credit      (desc_credit[3:0]),
    .frq_valid        (frq_valid[3:0]),
    .frq_frame        (frq_frame[3:0]),
    .frq_entry        (frq_entry[3:0]),
    .rel_valid        (rel_valid[3:0]),
    .rel_frame        (rel_frame[3:0]),
    .rsv_return       (rsv_return[3:0]),
    .spn_req          (spn_req[3:0]),
    .capture_valid    (capture_valid[0]),
    .capture_lane     (capture_lane[0]),
    .capture_flit     (capture_flit[0]),
    .busy             (arm_busy[0]),
    .lane_desc_valid  (lane_desc_valid[3:0]),
    .lane_desc_data   (lane_desc_data[0]),
    .lane_rsv_grant   (lane_rsv_grant[3:0]),
    .lane_spn_grant   (lane_spn_grant[3:0]),
    .lane_frd_valid   (lane_frd_valid[3:0]),
    .lane_frd_entry   (lane_frd_entry[0]),
    .lane_frd_data    (lane_frd_data[0]),
    .lane_cfg_valid   (lane_cfg_valid[3:0]),
    .lane_cfg_data    (lane_cfg_data[3:0]),
    .lane_desc_credit (lane_desc_credit[3:0]),
    .lane_frq_valid   (lane_frq_valid[3:0]),
    .lane_frq_frame   (lane_frq_frame[3:0]),
    .lane_frq_entry   (lane_frq_entry[3:0]),
    .lane_rel_valid   (lane_rel_valid[3:0]),
    .lane_rel_frame   (lane_rel_frame[3:0]),
    .lane_rsv_return  (lane_rsv_return[3:0]),
    .lane_spn_req     (lane_spn_req[3:0]),
    .lane_spn_flit    (lane_spn_flit[3:0])
  );

  // east arm, lanes 4 to 7
  csu_arm_channel u_arm_east (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid[7:4]),
    .desc_data        (desc_data),
    .rsv_grant        (rsv_grant[7:4]),
    .spn_grant        (spn_grant[7:4]),
    .frd_valid        (frd_valid[1]),
    .frd_entry        (frd_entry[1]),
    .frd_data         (frd_data[1]),
    .cfg_valid        (cfg_valid[7:4]),
    .cfg_data         (cfg_data[63:32]),
    .desc_credit      (desc_credit[7:4]),
    .frq_valid        (frq_valid[7:4]),
    .frq_frame        (frq_frame[7:4]),
    .frq_entry        (frq_entry[7:4]),
    .rel_valid        (rel_valid[7:4]),
    .rel_frame        (rel_frame[7:4]),
    .rsv_return       (rsv_return[7:4]),
    .spn_req          (spn_req[7:4]),
    .capture_valid    (capture_valid[1]),
    .capture_lane     (capture_lane[1]),
    .capture_flit     (capture_flit[1]),
    .busy             (arm_busy[1]),
    .lane_desc_valid  (lane_desc_valid[7:4]),
    .lane_desc_data   (lane_desc_data[1]),
    .lane_rsv_grant   (lane_rsv_grant[7:4]),
    .lane_spn_grant   (lane_spn_grant[7:4]),
    .lane_frd_valid   (lane_frd_valid[7:4]),
    .lane_frd_entry   (lane_frd_entry[1]),
    .lane_frd_data    (lane_frd_data[1]),
    .lane_cfg_valid   (lane_cfg_valid[7:4]),
    .lane_cfg_data    (lane_cfg_data[7:4]),
    .lane_desc_credit (lane_desc_credit[7:4]),
    .lane_frq_valid   (lane_frq_valid[7:4]),
    .lane_frq_frame   (lane_frq_frame[7:4]),
    .lane_frq_entry   (lane_frq_entry[7:4]),
    .lane_rel_valid   (lane_rel_valid[7:4]),
    .lane_rel_frame   (lane_rel_frame[7:4]),
    .lane_rsv_return  (lane_rsv_return[7:4]),
    .lane_spn_req     (lane_spn_req[7:4]),
    .lane_spn_flit    (lane_spn_flit[7:4])
  );

  // checks
  // a memory test may start only with no spawn between the lanes and the spawn-out buffer
  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      assert (!bist_allowed | ((spawn_out_count == '0) & ~(|lane_spn_req) & ~(|spn_req) & egress_idle & ~(|arm_busy)));
    end
  end

  // lanes
  csu_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[0]),
    .core_dsp_valid (core0_dsp_valid),
    .core_dsp_ready (core0_dsp_ready),
    .core_dsp_data  (core0_dsp_data),
    .core_end_valid (core0_end_valid),
    .core_end_ready (core0_end_ready),
    .core_end_frame (core0_end_frame),
    .core_end_spawn (core0_end_spawn),
    .core_end_flit  (core0_end_flit),
    .desc_valid     (lane_desc_valid[0]),
    .desc_data      (lane_desc_data[0]),
    .desc_credit    (lane_desc_credit[0]),
    .frq_valid      (lane_frq_valid[0]),
    .frq_frame      (lane_frq_frame[0]),
    .frq_entry      (lane_frq_entry[0]),
    .frd_valid      (lane_frd_valid[0]),
    .frd_entry      (lane_frd_entry[0]),
    .frd_data       (lane_frd_data[0]),
    .rel_valid      (lane_rel_valid[0]),
    .rel_frame      (lane_rel_frame[0]),
    .rsv_grant      (lane_rsv_grant[0]),
    .rsv_return     (lane_rsv_return[0]),
    .spn_req        (lane_spn_req[0]),
    .spn_grant      (lane_spn_grant[0]),
    .spn_flit       (lane_spn_flit[0]),
    .cfg_valid      (lane_cfg_valid[0]),
    .cfg_data       (lane_cfg_data[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  csu_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[1]),
    .core_dsp_valid (core1_dsp_valid),
    .core_dsp_ready (core1_dsp_ready),
    .core_dsp_data  (core1_dsp_data),
    .core_end_valid (core1_end_valid),
    .core_end_ready (core1_end_ready),
    .core_end_frame (core1_end_frame),
    .core_end_spawn (core1_end_spawn),
    .core_end_flit  (core1_end_flit),
    .desc_valid     (lane_desc_valid[1]),
    .desc_data      (lane_desc_data[0]),
    .desc_credit    (lane_desc_credit[1]),
    .frq_valid      (lane_frq_valid[1]),
    .frq_frame      (lane_frq_frame[1]),
    .frq_entry      (lane_frq_entry[1]),
    .frd_valid      (lane_frd_valid[1]),
    .frd_entry      (lane_frd_entry[0]),
    .frd_data       (lane_frd_data[0]),
    .rel_valid      (lane_rel_valid[1]),
    .rel_frame      (lane_rel_frame[1]),
    .rsv_grant      (lane_rsv_grant[1]),
    .rsv_return     (lane_rsv_return[1]),
    .spn_req        (lane_spn_req[1]),
    .spn_grant      (lane_spn_grant[1]),
    .spn_flit       (lane_spn_flit[1]),
    .cfg_valid      (lane_cfg_valid[1]),
    .cfg_data       (lane_cfg_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  csu_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[2]),
    .core_dsp_valid (core2_dsp_valid),
    .core_dsp_ready (core2_dsp_ready),
    .core_dsp_data  (core2_dsp_data),
    .core_end_valid (core2_end_valid),
    .core_end_ready (core2_end_ready),
    .core_end_frame (core2_end_frame),
    .core_end_spawn (core2_end_spawn),
    .core_end_flit  (core2_end_flit),
    .desc_valid     (lane_desc_valid[2]),
    .desc_data      (lane_desc_data[0]),
    .desc_credit    (lane_desc_credit[2]),
    .frq_valid      (lane_frq_valid[2]),
    .frq_frame      (lane_frq_frame[2]),
    .frq_entry      (lane_frq_entry[2]),
    .frd_valid      (lane_frd_valid[2]),
    .frd_entry      (lane_frd_entry[0]),
    .frd_data       (lane_frd_data[0]),
    .rel_valid      (lane_rel_valid[2]),
    .rel_frame      (lane_rel_frame[2]),
    .rsv_grant      (lane_rsv_grant[2]),
    .rsv_return     (lane_rsv_return[2]),
    .spn_req        (lane_spn_req[2]),
    .spn_grant      (lane_spn_grant[2]),
    .spn_flit       (lane_spn_flit[2]),
    .cfg_valid      (lane_cfg_valid[2]),
    .cfg_data       (lane_cfg_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  csu_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[3]),
    .core_dsp_valid (core3_dsp_valid),
    .core_dsp_ready (core3_dsp_ready),
    .core_dsp_data  (core3_dsp_data),
    .core_end_valid (core3_end_valid),
    .core_end_ready (core3_end_ready),
    .core_end_frame (core3_end_frame),
    .core_end_spawn (core3_end_spawn),
    .core_end_flit  (core3_end_flit),
    .desc_valid     (lane_desc_valid[3]),
    .desc_data      (lane_desc_data[0]),
    .desc_credit    (lane_desc_credit[3]),
    .frq_valid      (lane_frq_valid[3]),
    .frq_frame      (lane_frq_frame[3]),
    .frq_entry      (lane_frq_entry[3]),
    .frd_valid      (lane_frd_valid[3]),
    .frd_entry      (lane_frd_entry[0]),
    .frd_data       (lane_frd_data[0]),
    .rel_valid      (lane_rel_valid[3]),
    .rel_frame      (lane_rel_frame[3]),
    .rsv_grant      (lane_rsv_grant[3]),
    .rsv_return     (lane_rsv_return[3]),
    .spn_req        (lane_spn_req[3]),
    .spn_grant      (lane_spn_grant[3]),
    .spn_flit       (lane_spn_flit[3]),
    .cfg_valid      (lane_cfg_valid[3]),
    .cfg_data       (lane_cfg_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  csu_lane u_lane4 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[4]),
    .core_dsp_valid (core4_dsp_valid),
    .core_dsp_ready (core4_dsp_ready),
    .core_dsp_data  (core4_dsp_data),
    .core_end_valid (core4_end_valid),
    .core_end_ready (core4_end_ready),
    .core_end_frame (core4_end_frame),
    .core_end_spawn (core4_end_spawn),
    .core_end_flit  (core4_end_flit),
    .desc_valid     (lane_desc_valid[4]),
    .desc_data      (lane_desc_data[1]),
    .desc_credit    (lane_desc_credit[4]),
    .frq_valid      (lane_frq_valid[4]),
    .frq_frame      (lane_frq_frame[4]),
    .frq_entry      (lane_frq_entry[4]),
    .frd_valid      (lane_frd_valid[4]),
    .frd_entry      (lane_frd_entry[1]),
    .frd_data       (lane_frd_data[1]),
    .rel_valid      (lane_rel_valid[4]),
    .rel_frame      (lane_rel_frame[4]),
    .rsv_grant      (lane_rsv_grant[4]),
    .rsv_return     (lane_rsv_return[4]),
    .spn_req        (lane_spn_req[4]),
    .spn_grant      (lane_spn_grant[4]),
    .spn_flit       (lane_spn_flit[4]),
    .cfg_valid      (lane_cfg_valid[4]),
    .cfg_data       (lane_cfg_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  csu_lane u_lane5 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[5]),
    .core_dsp_valid (core5_dsp_valid),
    .core_dsp_ready (core5_dsp_ready),
    .core_dsp_data  (core5_dsp_data),
    .core_end_valid (core5_end_valid),
    .core_end_ready (core5_end_ready),
    .core_end_frame (core5_end_frame),
    .core_end_spawn (core5_end_spawn),
    .core_end_flit  (core5_end_flit),
    .desc_valid     (lane_desc_valid[5]),
    .desc_data      (lane_desc_data[1]),
    .desc_credit    (lane_desc_credit[5]),
    .frq_valid      (lane_frq_valid[5]),
    .frq_frame      (lane_frq_frame[5]),
    .frq_entry      (lane_frq_entry[5]),
    .frd_valid      (lane_frd_valid[5]),
    .frd_entry      (lane_frd_entry[1]),
    .frd_data       (lane_frd_data[1]),
    .rel_valid      (lane_rel_valid[5]),
    .rel_frame      (lane_rel_frame[5]),
    .rsv_grant      (lane_rsv_grant[5]),
    .rsv_return     (lane_rsv_return[5]),
    .spn_req        (lane_spn_req[5]),
    .spn_grant      (lane_spn_grant[5]),
    .spn_flit       (lane_spn_flit[5]),
    .cfg_valid      (lane_cfg_valid[5]),
    .cfg_data       (lane_cfg_data[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  csu_lane u_lane6 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[6]),
    .core_dsp_valid (core6_dsp_valid),
    .core_dsp_ready (core6_dsp_ready),
    .core_dsp_data  (core6_dsp_data),
    .core_end_valid (core6_end_valid),
    .core_end_ready (core6_end_ready),
    .core_end_frame (core6_end_frame),
    .core_end_spawn (core6_end_spawn),
    .core_end_flit  (core6_end_flit),
    .desc_valid     (lane_desc_valid[6]),
    .desc_data      (lane_desc_data[1]),
    .desc_credit    (lane_desc_credit[6]),
    .frq_valid      (lane_frq_valid[6]),
    .frq_frame      (lane_frq_frame[6]),
    .frq_entry      (lane_frq_entry[6]),
    .frd_valid      (lane_frd_valid[6]),
    .frd_entry      (lane_frd_entry[1]),
    .frd_data       (lane_frd_data[1]),
    .rel_valid      (lane_rel_valid[6]),
    .rel_frame      (lane_rel_frame[6]),
    .rsv_grant      (lane_rsv_grant[6]),
    .rsv_return     (lane_rsv_return[6]),
    .spn_req        (lane_spn_req[6]),
    .spn_grant      (lane_spn_grant[6]),
    .spn_flit       (lane_spn_flit[6]),
    .cfg_valid      (lane_cfg_valid[6]),
    .cfg_data       (lane_cfg_data[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  csu_lane u_lane7 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_reset_n[7]),
    .core_dsp_valid (core7_dsp_valid),
    .core_dsp_ready (core7_dsp_ready),
    .core_dsp_data  (core7_dsp_data),
    .core_end_valid (core7_end_valid),
    .core_end_ready (core7_end_ready),
    .core_end_frame (core7_end_frame),
    .core_end_spawn (core7_end_spawn),
    .core_end_flit  (core7_end_flit),
    .desc_valid     (lane_desc_valid[7]),
    .desc_data      (lane_desc_data[1]),
    .desc_credit    (lane_desc_credit[7]),
    .frq_valid      (lane_frq_valid[7]),
    .frq_frame      (lane_frq_frame[7]),
    .frq_entry      (lane_frq_entry[7]),
    .frd_valid      (lane_frd_valid[7]),
    .frd_entry      (lane_frd_entry[1]),
    .frd_data       (lane_frd_data[1]),
    .rel_valid      (lane_rel_valid[7]),
    .rel_frame      (lane_rel_frame[7]),
    .rsv_grant      (lane_rsv_grant[7]),
    .rsv_return     (lane_rsv_return[7]),
    .spn_req        (lane_spn_req[7]),
    .spn_grant      (lane_spn_grant[7]),
    .spn_flit       (lane_spn_flit[7]),
    .cfg_valid      (lane_cfg_valid[7]),
    .cfg_data       (lane_cfg_data[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

endmodule
