module csu_tb_scoreboard #(
  parameter int QUEUE_DEPTH = 24,
  parameter int unsigned SERIAL_STEP = 1
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         rx_valid,
  input logic [255:0] rx_flit,
  input logic [3:0]   rx_credit,
  input logic         rx_link,
  input logic         tx_valid,
  input logic [255:0] tx_flit,
  input logic         tx_link,
  input logic         dsp_valid [8],
  input logic         dsp_ready [8],
  input logic [319:0] dsp_data [8],
  input logic         end_valid [8],
  input logic         end_ready [8],
  input logic [8:0]   end_frame [8],
  input logic         end_spawn [8],
  input logic [255:0] end_flit [8]
);

  longint cycle = 0;
  int errors = 0;

  // reset timing, in core_clk edges
  longint reset_fall = -1000;
  longint reset_rise = -1000;
  longint first_fall = -1;
  bit reset_previous = 1'b1;
  bit started = 1'b0;

  // task scoreboard
  bit [255:0] pending_flit [int unsigned];
  longint pending_index [int unsigned];
  longint pending_cycle [int unsigned];
  longint offer_cycle [int unsigned];
  int offer_lane [int unsigned];
  bit frame_busy [512];
  int frame_core [512];
  int unsigned frame_serial [512];
  int running [8];
  int idle_cycles [8];
  bit [255:0] expect_flit [int unsigned];
  bit [63:0] expect_home [int unsigned];

  // counts
  longint accepted = 0;
  longint dispatched = 0;
  longint ended = 0;
  longint sent = 0;
  longint dropped = 0;
  longint lost = 0;
  longint inflight = 0;
  longint inflight_peak = 0;
  longint lane_dispatched [8];
  longint last_end_cycle [8];
  longint last_dispatch_cycle = 0;
  longint last_credit_cycle = 0;
  int credit_history [1024];

  // receive side as the block sees it
  int credits = 0;
  int low_run = 1000;
  bit rx_link_previous = 1'b0;
  bit tx_link_previous = 1'b0;

  // configuration copies, kept by the register tasks
  bit [63:0] hash_allowed [64];
  bit [7:0] lanes_now = 8'hFF;
  bit [7:0] lanes_union = 8'hFF;
  bit lanes_pending = 1'b0;
  bit [7:0] lanes_disabled_counting = 8'h00;
  longint disabled_dispatches [8];
  int reserve_now = 64;
  longint reserve_settle = 0;
  bit reserve_pending = 1'b0;
  // after a write, a lane's tasks bound before it (in the dispatch register and the skid buffer behind it) leave
  // only as its core takes them, so each lane settles from the cycle its dispatch register is empty or has been
  // taken twice since the write
  int reserve_span = 0;
  bit lane_cleared [8];
  int lane_takes [8];
  longint lane_settle [8];
  bit link_known = 1'b0;
  bit link_rx_expect = 1'b0;
  bit link_tx_expect = 1'b0;
  bit [2:0] flags_seen = 3'b000;
  bit bist_active = 1'b0;
  longint bist_activity = -1;
  string bist_activity_text = "";
  int end_wait_limit = 600;
  int end_wait [8];

  // the tasks that a latency probe follows, serials watch_serial onwards
  int unsigned watch_serial = 0;
  int unsigned watch_count = 0;
  int watch_offered = 0;
  longint watch_worst = -1;
  bit [7:0] watch_lanes = 8'h00;
  longint watch_cycles [8];

  // frames of the tasks taken while the log is on
  bit frame_log = 1'b0;
  bit frame_seen [512];

  // order log of one lane
  bit log_enable = 1'b0;
  int log_lane = 0;
  int unsigned log_serial [$];
  int log_priority [$];
  longint log_index [$];

  // order log of every lane
  bit order_log = 1'b0;
  int order_priority [8][$];
  longint order_index [8][$];

  bit dsp_valid_previous [8];
  bit dsp_ready_previous [8];
  bit [319:0] dsp_data_previous [8];

  initial begin
    for (int i = 0; i < 64; i++) hash_allowed[i] = 64'd1 << i;
    for (int i = 0; i < 512; i++) begin
      frame_busy[i] = 1'b0;
      frame_core[i] = 0;
      frame_serial[i] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      running[k] = 0;
      idle_cycles[k] = 0;
      lane_dispatched[k] = 0;
      disabled_dispatches[k] = 0;
      last_end_cycle[k] = -1;
      end_wait[k] = 0;
      dsp_valid_previous[k] = 1'b0;
      dsp_ready_previous[k] = 1'b0;
      dsp_data_previous[k] = '0;
    end
    for (int i = 0; i < 1024; i++) credit_history[i] = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at core cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note_bist(longint e, string text);
    if (bist_activity < 0) begin
      bist_activity = e;
      bist_activity_text = text;
    end
  endfunction

  function automatic bit logic_held(longint e);
    return reset_fall >= 0 && e >= reset_fall + 4 && (reset_rise < reset_fall || e <= reset_rise + 3);
  endfunction

  function automatic bit outputs_held(longint e);
    return reset_fall >= 0 && e >= reset_fall + 5 && (reset_rise < reset_fall || e <= reset_rise + 4);
  endfunction

  function automatic bit in_reset();
    return logic_held(cycle) || outputs_held(cycle) || !reset_previous;
  endfunction

  function automatic int hash_index(bit [255:0] flit);
    bit [47:0] a;
    a = flit[111:64];
    return int'(a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ a[35:30] ^ a[41:36] ^ a[47:42]);
  endfunction

  function automatic int lane_count(bit [7:0] mask);
    int n = 0;
    for (int k = 0; k < 8; k++) n += mask[k];
    return n;
  endfunction

  // check bits, even parity of four 15-bit groups
  function automatic bit [3:0] check_bits(bit [59:0] descriptor);
    bit [3:0] bits;
    for (int i = 0; i < 4; i++) bits[i] = ^descriptor[15 * i +: 15];
    return bits;
  endfunction

  function automatic int admission_limit();
    return 128 + QUEUE_DEPTH * lane_count(lanes_union);
  endfunction

  // register notifications
  function automatic void hash_begin(int index, bit [5:0] value);
    hash_allowed[index] |= 64'd1 << value;
  endfunction

  function automatic void hash_end(int index, bit [5:0] value);
    hash_allowed[index] = 64'd1 << value;
  endfunction

  function automatic void lanes_begin(bit [7:0] value);
    lanes_pending = 1'b1;
    lanes_union |= value;
    lanes_disabled_counting &= ~value;
  endfunction

  function automatic void lanes_end(bit [7:0] value);
    for (int k = 0; k < 8; k++) begin
      if (!value[k] && !lanes_disabled_counting[k]) disabled_dispatches[k] = 0;
    end
    lanes_disabled_counting = ~value;
    lanes_now = value;
    lanes_pending = 1'b0;
  endfunction

  function automatic void reserve_begin(int value);
    reserve_pending = 1'b1;
  endfunction

  function automatic void reserve_end(int value, int settle);
    reserve_now = value;
    reserve_pending = 1'b0;
    reserve_settle = cycle + settle;
    reserve_span = settle;
    for (int k = 0; k < 8; k++) begin
      lane_cleared[k] = 1'b0;
      lane_takes[k] = 0;
      lane_settle[k] = reserve_settle;
    end
  endfunction

  function automatic void link_begin();
    link_known = 1'b0;
  endfunction

  function automatic void link_end(bit [1:0] value);
    link_rx_expect = value[0];
    link_tx_expect = value[1];
    link_known = 1'b1;
  endfunction

  function automatic longint first_credit_after(longint e, int span);
    for (longint c = e + 1; c <= e + span; c++) begin
      if (credit_history[c % 1024] != 0) return c;
    end
    return -1;
  endfunction

  function automatic int credits_between(longint from_cycle, longint to_cycle);
    int total = 0;
    for (longint c = from_cycle; c <= to_cycle; c++) total += credit_history[c % 1024];
    return total;
  endfunction

  function automatic int running_total();
    int n = 0;
    for (int k = 0; k < 8; k++) n += running[k];
    return n;
  endfunction

  function automatic void clear_after_reset();
    lost += pending_flit.num() + running_total() + expect_flit.num();
    pending_flit.delete();
    pending_index.delete();
    pending_cycle.delete();
    offer_cycle.delete();
    offer_lane.delete();
    expect_flit.delete();
    expect_home.delete();
    for (int i = 0; i < 512; i++) frame_busy[i] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      running[k] = 0;
      end_wait[k] = 0;
      disabled_dispatches[k] = 0;
      dsp_valid_previous[k] = 1'b0;
    end
    for (int i = 0; i < 64; i++) hash_allowed[i] = 64'd1 << i;
    inflight = 0;
    credits = 0;
    low_run = 1000;
    lanes_now = 8'hFF;
    lanes_union = 8'hFF;
    lanes_pending = 1'b0;
    lanes_disabled_counting = 8'h00;
    reserve_now = 64;
    reserve_pending = 1'b0;
    for (int k = 0; k < 8; k++) begin
      lane_cleared[k] = 1'b1;
      lane_takes[k] = 0;
      lane_settle[k] = reserve_settle;
    end
    link_rx_expect = 1'b0;
    link_tx_expect = 1'b0;
    link_known = 1'b1;
    flags_seen = 3'b000;
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    sample(cycle);
  end

  task automatic sample(longint e);
    int offered;
    int reserved;
    bit settled;

    // reset edges
    if (!core_rst_n && reset_previous) begin
      reset_fall = e;
      if (first_fall < 0) first_fall = e;
    end
    if (core_rst_n && !reset_previous) reset_rise = e;
    reset_previous = core_rst_n;
    if (first_fall < 0 || e < first_fall + 4) return;
    if (!started) begin
      started = 1'b1;
      clear_after_reset();
      return;
    end

    // outputs while the logic is held in reset
    if (outputs_held(e)) begin
      for (int k = 0; k < 8; k++) begin
        if (dsp_valid[k]) fail($sformatf("core%0d_dsp_valid high during core reset", k));
        if (end_ready[k]) fail($sformatf("core%0d_end_ready high during core reset", k));
      end
      if (rx_credit != 0) fail("rx_credit nonzero during core reset");
      if (rx_link) fail("rx_link high during core reset");
      if (tx_valid) fail("tx_valid high during core reset");
      if (tx_link) fail("tx_link high during core reset");
    end

    // outputs during a memory test, judged once the end of the run is known
    if (bist_active && bist_activity < 0) begin
      for (int k = 0; k < 8; k++) begin
        if (dsp_valid[k]) note_bist(e, $sformatf("core%0d_dsp_valid high", k));
        if (end_ready[k]) note_bist(e, $sformatf("core%0d_end_ready high", k));
      end
      if (rx_credit != 0) note_bist(e, "rx_credit nonzero");
      if (tx_valid) note_bist(e, "tx_valid high");
    end

    // link levels against LINK_CTRL
    if (link_known && !logic_held(e) && !outputs_held(e) && reset_previous && e > reset_rise + 4) begin
      if (rx_link != link_rx_expect) fail($sformatf("rx_link is %0d, LINK_CTRL.rx_enable is %0d", rx_link, link_rx_expect));
      if (tx_link != link_tx_expect) fail($sformatf("tx_link is %0d, LINK_CTRL.tx_enable is %0d", tx_link, link_tx_expect));
    end

    // reservations of offered and running tasks and unsent spawns
    offered = 0;
    settled = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (!lane_cleared[k] && (!dsp_valid[k] || lane_takes[k] >= 2)) begin
        lane_cleared[k] = 1'b1;
        if (e + reserve_span > lane_settle[k]) lane_settle[k] = e + reserve_span;
      end
      if (!lane_cleared[k] && dsp_valid[k] && dsp_ready[k]) lane_takes[k]++;
      if (!lane_cleared[k] || e <= lane_settle[k]) settled = 1'b0;
      offered += dsp_valid[k];
      if (dsp_valid[k] + running[k] > 8) fail($sformatf("lane %0d has %0d tasks between dispatch register and end", k, dsp_valid[k] + running[k]));
      if (!reserve_pending && lane_cleared[k] && e > lane_settle[k] && dsp_valid[k] + running[k] > reserve_now / 8)
        fail($sformatf("lane %0d has %0d tasks past its dispatch register, allowance %0d", k, dsp_valid[k] + running[k], reserve_now / 8));
    end
    reserved = offered + running_total();
    if (reserved + expect_flit.num() > 64) fail($sformatf("%0d tasks past dispatch and %0d unsent spawns exceed 64 spawn-out places", reserved, expect_flit.num()));
    if (!reserve_pending && settled && reserved > reserve_now)
      fail($sformatf("%0d reservations in use, RESERVE_SIZE is %0d", reserved, reserve_now));

    // receive port
    credit_history[e % 1024] = rx_credit;
    if (rx_credit > 8) fail($sformatf("rx_credit is %0d", rx_credit));
    if (!rx_link && rx_credit != 0) fail("rx_credit nonzero while rx_link is low");
    if (logic_held(e)) begin
      low_run = 1000;
      credits = 0;
    end else begin
      if (rx_link && !rx_link_previous && low_run < 5) fail($sformatf("rx_link rose after %0d cycles low", low_run));
      if (rx_link) low_run = 0;
      else if (low_run < 1000) low_run++;
      if (!rx_link) credits = 0;
      if (rx_valid) begin
        if (rx_link || low_run <= 4) begin
          accept(e, rx_flit);
          if (rx_link) credits--;
        end else begin
          dropped++;
          flags_seen[2] = 1'b1;
        end
      end
      if (rx_link) begin
        credits += rx_credit;
        if (rx_credit != 0) begin
          last_credit_cycle = e;
          if (credits + inflight > admission_limit())
            fail($sformatf("credit returned above the admission limit: %0d credits, %0d tasks, limit %0d", credits, inflight, admission_limit()));
        end
        if (credits > 64) fail($sformatf("%0d receive credits outstanding", credits));
        if (credits + inflight > 128 + QUEUE_DEPTH * 8) fail($sformatf("%0d credits and %0d tasks exceed the admission limit", credits, inflight));
      end
    end
    if (!lanes_pending && credits + inflight <= 128 + QUEUE_DEPTH * lane_count(lanes_now)) lanes_union = lanes_now;

    // end_ready only while the lane runs a task, allowing for the lane's own pipeline
    for (int k = 0; k < 8; k++) begin
      if (running[k] == 0 && !dsp_valid[k]) idle_cycles[k]++;
      else idle_cycles[k] = 0;
      if (end_ready[k] && idle_cycles[k] > 4) fail($sformatf("core%0d_end_ready high while the lane runs no task", k));
    end

    // dispatch ports
    for (int k = 0; k < 8; k++) begin
      if (dsp_valid_previous[k] && !dsp_ready_previous[k] && !logic_held(e - 1) && !outputs_held(e)) begin
        if (!dsp_valid[k]) fail($sformatf("core%0d_dsp_valid fell without a transfer", k));
        else if (dsp_data[k] != dsp_data_previous[k]) fail($sformatf("core%0d_dsp_data changed while stalled", k));
      end
      if (dsp_valid[k]) begin
        int unsigned serial;
        serial = dsp_data[k][223:192];
        if (pending_flit.exists(serial) && !offer_cycle.exists(serial)) begin
          offer_cycle[serial] = e;
          offer_lane[serial] = k;
          if ((serial - watch_serial) % SERIAL_STEP == 0 && (serial - watch_serial) / SERIAL_STEP < watch_count) begin
            watch_offered++;
            if (e - pending_cycle[serial] > watch_worst) watch_worst = e - pending_cycle[serial];
            if ((serial - watch_serial) / SERIAL_STEP < 8) watch_cycles[(serial - watch_serial) / SERIAL_STEP] = e - pending_cycle[serial];
            watch_lanes[k] = 1'b1;
          end
        end
      end
      if (dsp_valid[k] && dsp_ready[k]) take(e, k);
      dsp_valid_previous[k] = dsp_valid[k];
      dsp_ready_previous[k] = dsp_ready[k];
      dsp_data_previous[k] = dsp_data[k];
    end

    // task ends
    for (int k = 0; k < 8; k++) begin
      if (end_valid[k] && end_ready[k]) finish(e, k);
      if (end_valid[k] && !end_ready[k] && !outputs_held(e) && !bist_active) begin
        end_wait[k]++;
        if (end_wait[k] == end_wait_limit) fail($sformatf("core%0d_end_ready low for %0d cycles with a task end waiting", k, end_wait_limit));
      end else begin
        end_wait[k] = 0;
      end
    end

    // send port
    if (tx_valid) begin
      int unsigned serial;
      serial = tx_flit[223:192];
      if (!tx_link) fail("tx_valid while tx_link is low");
      if (!expect_flit.exists(serial)) begin
        fail($sformatf("spawn %08x sent that no task end asked for, or sent twice", serial));
      end else begin
        if ({tx_flit[255:54], tx_flit[47:0]} != {expect_flit[serial][255:54], expect_flit[serial][47:0]})
          fail($sformatf("spawn %08x sent with bits other than the home id changed", serial));
        if (!expect_home[serial][tx_flit[53:48]])
          fail($sformatf("spawn %08x sent with home id %0d, hash index %0d", serial, tx_flit[53:48], hash_index(tx_flit)));
        expect_flit.delete(serial);
        expect_home.delete(serial);
        sent++;
      end
    end
    rx_link_previous = rx_link;
    tx_link_previous = tx_link;

    if (e == reset_fall + 4) clear_after_reset();
  endtask

  task automatic accept(longint e, bit [255:0] flit);
    int unsigned serial;
    serial = flit[223:192];
    if (pending_flit.exists(serial)) fail($sformatf("flit %08x offered twice by the router model", serial));
    pending_flit[serial] = flit;
    pending_index[serial] = accepted;
    pending_cycle[serial] = e;
    accepted++;
    inflight++;
    if (inflight > inflight_peak) inflight_peak = inflight;
  endtask

  task automatic take(longint e, int k);
    bit [319:0] word;
    bit [255:0] flit;
    bit [63:0] descriptor;
    int unsigned serial;
    int frame;
    word = dsp_data[k];
    flit = word[255:0];
    descriptor = word[319:256];
    serial = flit[223:192];
    frame = int'(descriptor[59:51]);
    if (!pending_flit.exists(serial)) begin
      fail($sformatf("core%0d took task %08x that is not waiting for dispatch", k, serial));
      return;
    end
    if (pending_flit[serial] != flit) fail($sformatf("core%0d frame of task %08x differs from the received flit", k, serial));
    if (descriptor[47:0] != flit[47:0]) fail($sformatf("core%0d descriptor PC of task %08x differs from the flit", k, serial));
    if (descriptor[50:48] != flit[56:54]) fail($sformatf("core%0d descriptor priority of task %08x differs from the flit", k, serial));
    if (descriptor[63:60] != check_bits(descriptor[59:0]))
      fail($sformatf("core%0d descriptor check bits of task %08x are %h, expected %h", k, serial, descriptor[63:60], check_bits(descriptor[59:0])));
    if (frame_busy[frame]) fail($sformatf("core%0d took task %08x with frame %0d, which task %08x still holds", k, serial, frame, frame_serial[frame]));
    frame_busy[frame] = 1'b1;
    if (frame_log) frame_seen[frame] = 1'b1;
    frame_core[frame] = k;
    frame_serial[frame] = serial;
    running[k]++;
    if (log_enable && k == log_lane) begin
      log_serial.push_back(serial);
      log_priority.push_back(int'(flit[56:54]));
      log_index.push_back(pending_index[serial]);
    end
    if (order_log) begin
      order_priority[k].push_back(int'(flit[56:54]));
      order_index[k].push_back(pending_index[serial]);
    end
    if (lanes_disabled_counting[k]) begin
      disabled_dispatches[k]++;
      if (disabled_dispatches[k] == QUEUE_DEPTH + 5) fail($sformatf("lane %0d dispatched %0d tasks after it was disabled", k, QUEUE_DEPTH + 5));
    end
    pending_flit.delete(serial);
    pending_index.delete(serial);
    pending_cycle.delete(serial);
    offer_cycle.delete(serial);
    offer_lane.delete(serial);
    dispatched++;
    lane_dispatched[k]++;
    last_dispatch_cycle = e;
  endtask

  task automatic finish(longint e, int k);
    int frame;
    frame = int'(end_frame[k]);
    if (!frame_busy[frame] || frame_core[frame] != k) begin
      fail($sformatf("core%0d ended frame %0d that it does not run", k, frame));
      return;
    end
    frame_busy[frame] = 1'b0;
    running[k]--;
    ended++;
    inflight--;
    last_end_cycle[k] = e;
    if (end_spawn[k]) begin
      int unsigned serial;
      serial = end_flit[k][223:192];
      expect_flit[serial] = end_flit[k];
      expect_home[serial] = hash_allowed[hash_index(end_flit[k])];
    end
  endtask

endmodule
