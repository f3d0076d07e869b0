// Hierarchical-Z pre-pass testbench
`timescale 1ns/1ps

module tb;
  import hiz_ref_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIN_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_PRIM_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SURVIVOR_COUNT = 12'h014;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h018;
  localparam logic [11:0] ADDR_SCRATCH = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4849_5A01;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DROPPED = 2'b11;
  localparam longint RUN_CYCLE_LIMIT = 400000;
  localparam longint STUCK_CYCLE_LIMIT = 40000;

  // Run options
  string test_name;
  int unsigned seed;
  real period_ns;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic bin_valid = 1'b0;
  logic bin_ready;
  logic [319:0] bin_data = '0;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic [63:0] disp_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic capture_sel = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  euphorbia_hiz dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_sel(capture_sel),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Bench state
  hiz_model model;
  hiz_rng stimulus;
  hiz_rng link_rng;
  hiz_rng axi_rng;
  hiz_bin expected_bins[$];
  hiz_bin closed_bins[int];
  logic [319:0] bin_queue[$];
  longint cycle = 0;
  longint axi_edge = 0;
  int errors = 0;
  bit finished = 1'b0;

  // Test mode state
  bit test_hold = 1'b0;
  bit scan_clk_run = 1'b1;

  // Link pacing
  int bin_gap_percent = 0;
  int disp_stall_percent = 0;
  bit disp_hold = 1'b0;
  int axi_ready_stall_percent = 0;
  bit rready_hold = 1'b0;

  // Reset tracking
  logic [1:0] core_sync = 2'b00;
  logic [1:0] axi_sync = 2'b00;
  bit core_reset_active = 1'b1;
  bit axi_reset_active = 1'b1;
  bit core_low_seen = 1'b1;
  int core_rise_samples = 0;
  longint core_release_cycle = 0;
  longint last_progress = 0;

  // Open bin on the binner side
  bit open_started = 1'b0;
  longint open_first_accept = 0;
  real open_first_accept_ns = 0.0;

  // Scoreboard
  hiz_bin sb_bin;
  bit sb_in_bin = 1'b0;
  bit sb_broken = 1'b0;
  bit sb_presented = 1'b0;
  longint sb_present_cycle = 0;
  longint sb_window_low = 0;
  bit sb_alive[2] = '{1'b0, 1'b0};
  int sb_pos[2] = '{0, 0};
  logic [63:0] sb_normal[$];
  logic [63:0] sb_bypass[$];
  longint word_ring[8] = '{default: 0};
  longint word_count = 0;
  longint bin_stall_cycles = 0;

  // Replayed case words
  bit case_mode = 1'b0;
  logic [63:0] case_expected[$];

  // cull_bypass history, in core cycles
  longint bypass_cycle[$];
  bit bypass_value[$];
  bit bypass_now = 1'b0;

  // Counter events since the last clear
  longint prim_events[$];
  longint bin_events[$];
  longint survivor_events[$];
  longint clear_start = 0;
  longint clear_end = 0;
  bit overflow_ref = 1'b0;
  longint overflow_change = 0;

  // AXI monitor state
  bit mon_aw_taken = 1'b0;
  bit mon_w_taken = 1'b0;
  bit mon_b_wait = 1'b0;
  longint mon_both_edge = 0;
  bit mon_ar_pending = 1'b0;
  longint mon_ar_edge = 0;

  // Handshakes seen by the AXI monitor
  bit axi_read_busy = 1'b0;
  bit axi_write_busy = 1'b0;
  longint aw_moves = 0;
  longint w_moves = 0;
  longint b_moves = 0;
  longint ar_moves = 0;
  longint r_moves = 0;
  logic [1:0] b_resp_seen = '0;
  logic [31:0] r_data_seen = '0;
  logic [1:0] r_resp_seen = '0;
  longint last_ar_edge = 0;
  longint last_ar_cycle = 0;
  longint last_r_cycle = 0;

  // Directed expectations
  int check_bin[$];
  int check_index[$];
  bit check_sent[$];
  string check_note[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 25) $display("ERROR further errors not shown");
  endfunction

  function automatic void end_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY %s: %0d errors, %0d core cycles, %0.1f ns", test_name, errors, cycle, $realtime);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Scan clock, asynchronous to clk
  initial begin
    #3.3;
    forever begin
      #5.0;
      if (scan_clk_run || scan_clk) scan_clk = ~scan_clk;
    end
  end

  // Count events in a window
  function automatic int count_events(ref longint events[$], input longint low, input longint high);
    int n = 0;
    foreach (events[i]) if (events[i] >= low && events[i] <= high) n++;
    return n;
  endfunction

  function automatic void start_clear(longint at);
    clear_start = at;
    clear_end = at + 12;
    while (prim_events.size() > 0 && prim_events[0] < at) void'(prim_events.pop_front());
    while (bin_events.size() > 0 && bin_events[0] < at) void'(bin_events.pop_front());
    while (survivor_events.size() > 0 && survivor_events[0] < at) void'(survivor_events.pop_front());
  endfunction

  function automatic void record_bypass(bit value);
    bypass_cycle.push_back(cycle);
    bypass_value.push_back(value);
    bypass_now = value;
  endfunction

  // Modes a bin may have started with: bit 0 without bypass, bit 1 with
  function automatic logic [1:0] bypass_modes(longint low, longint high);
    logic [1:0] modes = 2'b00;
    bit value = 1'b0;
    foreach (bypass_cycle[i]) if (bypass_cycle[i] <= low) value = bypass_value[i];
    modes[value] = 1'b1;
    foreach (bypass_cycle[i]) if (bypass_cycle[i] > low && bypass_cycle[i] <= high) modes[bypass_value[i]] = 1'b1;
    return modes;
  endfunction

  function automatic string word_text(logic [63:0] word);
    return $sformatf("index %0d mask %08h tag %0h last %0b no_survivor %0b%s", word[7:0], word[39:8], word[53:40],
                     word[54], word[55], (word[63:56] != 0) ? " reserved set" : "");
  endfunction

  // Core state after a reset of the core domain
  function automatic void flush_core();
    model.reset();
    expected_bins.delete();
    closed_bins.delete();
    sb_in_bin = 1'b0;
    sb_broken = 1'b0;
    sb_presented = 1'b0;
    word_count = 0;
    open_started = 1'b0;
    overflow_ref = 1'b0;
    overflow_change = cycle;
    case_expected.delete();
  endfunction

  // Binner word taken by the block
  function automatic void accept_word(logic [319:0] word);
    hiz_bin closed;
    if (!open_started) begin
      open_started = 1'b1;
      open_first_accept = cycle;
      open_first_accept_ns = $realtime;
    end
    if (!word[305]) prim_events.push_back(cycle);
    closed = model.accept(word);
    if (closed == null) return;
    closed.first_accept = open_first_accept;
    closed.first_accept_ns = open_first_accept_ns;
    closed.last_accept = cycle;
    closed.last_accept_ns = $realtime;
    open_started = 1'b0;
    closed_bins[closed.number] = closed;
    expected_bins.push_back(closed);
    if (closed.overflow) begin
      overflow_ref = 1'b1;
      overflow_change = cycle;
    end
  endfunction

  function automatic void bin_finished(hiz_bin bin);
    string mode = "";
    if (bin.bypass_used) mode = ", cull_bypass";
    $display("PROGRESS %0.3f ns: bin %0d tag %0h done, %0d primitives, %0d survivors%s", $realtime, bin.number,
             bin.tag, bin.count, bin.survivors, mode);
  endfunction

  // Check one dispatch word against the expected bins
  function automatic void check_word(logic [63:0] word);
    bit found = 1'b0;
    logic [63:0] wanted;
    logic [1:0] modes;

    word_ring[word_count % 8] = cycle;
    word_count++;
    if (!word[55]) survivor_events.push_back(cycle);
    if (word[54]) bin_events.push_back(cycle);

    if (case_mode) begin
      if (case_expected.size() == 0) fail($sformatf("case: unexpected word %s", word_text(word)));
      else begin
        wanted = case_expected.pop_front();
        if (wanted != word) fail($sformatf("case: got %s, case file has %s", word_text(word), word_text(wanted)));
      end
    end

    if (!sb_in_bin) begin
      if (expected_bins.size() == 0) begin
        fail($sformatf("unexpected dispatch word %s", word_text(word)));
        return;
      end
      sb_bin = expected_bins.pop_front();
      if (!sb_presented) begin
        sb_present_cycle = cycle;
        sb_window_low = (word_count > 6) ? word_ring[(word_count - 7) % 8] : core_release_cycle;
      end
      modes = bypass_modes(sb_window_low - 8, sb_present_cycle);
      sb_alive[0] = modes[0];
      sb_alive[1] = modes[1];
      sb_pos[0] = 0;
      sb_pos[1] = 0;
      sb_bin.words(1'b0, sb_normal);
      sb_bin.words(1'b1, sb_bypass);
      sb_in_bin = 1'b1;
      sb_broken = 1'b0;
      sb_presented = 1'b0;
      sb_bin.first_word = cycle;
      sb_bin.first_word_ns = $realtime;
    end

    if (!sb_broken) begin
      wanted = sb_alive[0] ? ((sb_pos[0] < sb_normal.size()) ? sb_normal[sb_pos[0]] : '1) :
               ((sb_pos[1] < sb_bypass.size()) ? sb_bypass[sb_pos[1]] : '1);
      if (sb_alive[0]) begin
        if (sb_pos[0] < sb_normal.size() && sb_normal[sb_pos[0]] == word) begin
          sb_pos[0]++;
          found = 1'b1;
        end else sb_alive[0] = 1'b0;
      end
      if (sb_alive[1]) begin
        if (sb_pos[1] < sb_bypass.size() && sb_bypass[sb_pos[1]] == word) begin
          sb_pos[1]++;
          found = 1'b1;
        end else sb_alive[1] = 1'b0;
      end
      if (!found) begin
        fail($sformatf("bin %0d: got %s, expected %s", sb_bin.number, word_text(word), word_text(wanted)));
        sb_broken = 1'b1;
      end
    end
    if (!word[55]) sb_bin.sent[word[7:0]] = 1'b1;

    if (word[54]) begin
      sb_in_bin = 1'b0;
      sb_bin.last_word = cycle;
      sb_bin.last_word_ns = $realtime;
      sb_bin.bypass_used = sb_alive[1] && !sb_alive[0];
      bin_finished(sb_bin);
    end
  endfunction

  // Core clock side: resets, both links, checks
  always @(posedge clk) begin : core_side
    bit reset_active;
    bit bin_move;
    bit disp_move;
    int bin_number;

    reset_active = !core_sync[1];
    core_sync <= {core_sync[0], rst_n};
    core_reset_active = reset_active;

    // Track the reset input
    if (!rst_n) begin
      core_rise_samples = 0;
      if (!core_low_seen) begin
        core_low_seen = 1'b1;
        start_clear(cycle);
      end
      clear_end = cycle + 12;
    end else begin
      if (core_low_seen) begin
        core_low_seen = 1'b0;
        core_release_cycle = cycle;
      end
      core_rise_samples++;
    end

    if (test_hold) begin
      if (reset_active) flush_core();
      last_progress = cycle;
    end else begin
      bin_move = bin_valid && bin_ready;
      disp_move = disp_valid && disp_ready;

      if (cycle >= 4) begin
        // Check the reset rules
        if (reset_active) begin
          flush_core();
        end else begin
          if ($isunknown({bin_ready, disp_valid})) fail("bin_ready or disp_valid unknown");
          if (disp_valid && $isunknown(disp_data)) fail("disp_data unknown while valid");
        end
        if (rst_n && core_rise_samples >= 1 && core_rise_samples <= 3 && bin_ready) fail("bin_ready high before the tiles leave reset");
        if (rst_n && core_rise_samples == 9 && !bin_ready) fail("bin_ready still low eight edges after rst_n rose");

        // Expect bin_ready while the word's record bank is free
        if (rst_n && !reset_active && core_rise_samples > 10 && bin_valid && !bin_ready) begin
          bin_number = model.bins_closed;
          if (bin_number < 2) fail($sformatf("bin_ready low for bin %0d with both record banks free", bin_number));
          else if (closed_bins.exists(bin_number - 2) && closed_bins[bin_number - 2].first_word >= 0 &&
                   closed_bins[bin_number - 2].first_word + 2 <= cycle)
            fail($sformatf("bin_ready low for bin %0d after bin %0d left its bank", bin_number, bin_number - 2));
        end

        // Take binner words
        if (bin_valid && !bin_ready) bin_stall_cycles++;
        if (bin_move) begin
          if (reset_active) fail("binner word taken while the core is in reset");
          accept_word(bin_data);
          last_progress = cycle;
        end

        // Check dispatch words
        if (disp_valid && !reset_active && !sb_in_bin && !sb_presented) begin
          sb_presented = 1'b1;
          sb_present_cycle = cycle;
          sb_window_low = (word_count > 5) ? word_ring[(word_count - 6) % 8] : core_release_cycle;
        end
        if (disp_move) begin
          if (reset_active) fail("dispatch word moved while the core is in reset");
          else check_word(disp_data);
          last_progress = cycle;
        end
        if (disp_valid && !reset_active && disp_data[63:56] != 0) fail("reserved dispatch bits set");
      end

      // Drive the binner
      if (!rst_n) bin_valid <= 1'b0;
      else if (!bin_valid || bin_move) begin
        if (bin_queue.size() > 0 && !(bin_gap_percent > 0 && link_rng.chance(bin_gap_percent))) begin
          bin_data <= bin_queue.pop_front();
          bin_valid <= 1'b1;
        end else bin_valid <= 1'b0;
      end

      // Drive the shading cores' ready
      disp_ready <= !disp_hold && !(disp_stall_percent > 0 && link_rng.chance(disp_stall_percent));

      // Stop a stuck run
      if ((bin_queue.size() != 0 || expected_bins.size() != 0 || sb_in_bin) && cycle - last_progress > STUCK_CYCLE_LIMIT && !disp_hold) begin
        fail($sformatf("no progress for %0d cycles, %0d words to send, %0d bins expected", STUCK_CYCLE_LIMIT,
                       bin_queue.size(), expected_bins.size()));
        end_run();
      end
      if (errors > 60) end_run();
      if (!(bin_queue.size() != 0 || expected_bins.size() != 0 || sb_in_bin)) last_progress = cycle;
    end
    if (cycle > RUN_CYCLE_LIMIT) begin
      fail("run cycle limit reached");
      end_run();
    end

    cycle <= cycle + 1;
  end

  // No transfer while a domain is in reset
  assert property (@(posedge clk) disable iff (test_hold || cycle < 4) !core_sync[1] |-> !bin_ready && !disp_valid)
    else fail("bin_ready or disp_valid high while the core is in reset");
  assert property (@(posedge axi_clk) disable iff (test_hold || axi_edge < 4)
                   !axi_sync[1] |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
    else fail("AXI4-Lite ready or valid high while axi_rst_n is in effect");

  // Valid holds with stable data until the transfer
  assert property (@(posedge clk) disable iff (test_hold || !rst_n || !core_sync[1]) disp_valid && !disp_ready |=> disp_valid && $stable(disp_data))
    else fail("dispatch word withdrawn or changed before it moved");
  assert property (@(posedge clk) disable iff (test_hold || !rst_n) bin_valid && !bin_ready |=> bin_valid && $stable(bin_data))
    else fail("binner word withdrawn or changed before it moved");
  assert property (@(posedge axi_clk) disable iff (test_hold || !axi_rst_n || !axi_sync[1]) s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("write response withdrawn or changed before it was taken");
  assert property (@(posedge axi_clk) disable iff (test_hold || !axi_rst_n || !axi_sync[1])
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rresp, s_axi_rdata}))
    else fail("read response withdrawn or changed before it was taken");

  // AXI clock side: reset and channel rules
  always @(posedge axi_clk) begin : axi_side
    bit reset_active;
    bit aw_move;
    bit w_move;
    bit b_move;
    bit ar_move;
    bit r_move;

    reset_active = !axi_sync[1];
    axi_sync <= {axi_sync[0], axi_rst_n};
    axi_reset_active = reset_active;

    if (!test_hold) begin
      aw_move = s_axi_awvalid && s_axi_awready;
      w_move = s_axi_wvalid && s_axi_wready;
      b_move = s_axi_bvalid && s_axi_bready;
      ar_move = s_axi_arvalid && s_axi_arready;
      r_move = s_axi_rvalid && s_axi_rready;

      // Hand the handshakes to the access tasks
      if (aw_move) aw_moves++;
      if (w_move) w_moves++;
      if (b_move) begin
        b_moves++;
        b_resp_seen = s_axi_bresp;
      end
      if (ar_move) begin
        ar_moves++;
        last_ar_edge = axi_edge;
        last_ar_cycle = cycle;
      end
      if (r_move) begin
        r_moves++;
        r_data_seen = s_axi_rdata;
        r_resp_seen = s_axi_rresp;
        last_r_cycle = cycle;
      end

      if (axi_edge >= 4) begin
        if (reset_active) begin
          mon_aw_taken = 1'b0;
          mon_w_taken = 1'b0;
          mon_b_wait = 1'b0;
          mon_ar_pending = 1'b0;
        end else begin
          if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
            fail("AXI4-Lite ready or valid unknown");

          // Check ready while idle
          if (axi_rst_n) begin
            if (!mon_aw_taken && !mon_w_taken && !mon_b_wait && !(s_axi_awready && s_axi_wready))
              fail("awready or wready low with no write in progress");
            if (!mon_ar_pending && !s_axi_arready) fail("arready low with no read in progress");
          end

          // Check one transfer at a time
          if (mon_aw_taken && s_axi_awready) fail("awready high while a write address is held");
          if (mon_w_taken && s_axi_wready) fail("wready high while write data is held");
          if (mon_ar_pending && s_axi_arready) fail("arready high while a read is in progress");

          // Check response timing
          if (s_axi_bvalid) begin
            if (!mon_b_wait) fail("bvalid with no write taken");
            else if (axi_edge < mon_both_edge + 3) fail("write response before the write took effect");
          end else if (mon_b_wait && axi_edge == mon_both_edge + 3) fail("write response not on the edge after the write");
          if (s_axi_rvalid) begin
            if (!mon_ar_pending) fail("rvalid with no read taken");
            else if (axi_edge < mon_ar_edge + 2) fail("read data early");
          end else if (mon_ar_pending && axi_edge == mon_ar_edge + 2) fail("read data not one edge after the address");

          if (b_move) begin
            mon_aw_taken = 1'b0;
            mon_w_taken = 1'b0;
            mon_b_wait = 1'b0;
          end
          if (r_move) mon_ar_pending = 1'b0;
          if (aw_move) begin
            if (mon_aw_taken) fail("second write address taken during a write");
            mon_aw_taken = 1'b1;
          end
          if (w_move) begin
            if (mon_w_taken) fail("second write data taken during a write");
            mon_w_taken = 1'b1;
          end
          if ((aw_move || w_move) && mon_aw_taken && mon_w_taken && !mon_b_wait) begin
            mon_b_wait = 1'b1;
            mon_both_edge = axi_edge;
          end
          if (ar_move) begin
            if (mon_ar_pending) fail("second read address taken during a read");
            mon_ar_pending = 1'b1;
            mon_ar_edge = axi_edge;
          end
        end
      end

      // Pace the response readies
      s_axi_bready <= axi_rst_n && !(axi_ready_stall_percent > 0 && axi_rng.chance(axi_ready_stall_percent));
      s_axi_rready <= axi_rst_n && !rready_hold && !(axi_ready_stall_percent > 0 && axi_rng.chance(axi_ready_stall_percent));
    end

    axi_edge <= axi_edge + 1;
  end

  // Move a quarter cycle away from the clock edges
  // A simulator may resume a task that waits on a clock edge before the clocked blocks of that edge have run, so tasks
  // drive and read only between edges and leave the sampling at the edge to the monitors.
  task automatic step_off_edge();
    #(period_ns / 4.0);
  endtask

  task automatic next_axi_edge();
    @(posedge axi_clk);
    #(period_ns / 4.0);
  endtask

  // AXI4-Lite write; order 0 together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order,
                           output logic [1:0] resp);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int lag = (order == 0) ? 0 : axi_rng.below(3);
    longint aw_start;
    longint w_start;
    longint b_start;
    resp = RESP_DROPPED;
    step_off_edge();
    while (axi_write_busy) next_axi_edge();
    axi_write_busy = 1'b1;
    aw_start = aw_moves;
    w_start = w_moves;
    b_start = b_moves;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    while (!(aw_done && w_done)) begin
      next_axi_edge();
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_write_busy = 1'b0;
        return;
      end
      if (!aw_done && aw_moves != aw_start) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (!w_done && w_moves != w_start) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (aw_done != w_done) begin
        if (lag > 0) lag--;
        else if (!aw_done) s_axi_awvalid = 1'b1;
        else s_axi_wvalid = 1'b1;
      end
    end
    while (axi_rst_n && b_moves == b_start) next_axi_edge();
    if (axi_rst_n) resp = b_resp_seen;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    longint ar_start;
    longint r_start;
    data = '0;
    resp = RESP_DROPPED;
    step_off_edge();
    while (axi_read_busy) next_axi_edge();
    axi_read_busy = 1'b1;
    ar_start = ar_moves;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    while (axi_rst_n && ar_moves == ar_start) next_axi_edge();
    s_axi_arvalid = 1'b0;
    if (axi_rst_n) begin
      r_start = r_moves;
      while (axi_rst_n && r_moves == r_start) next_axi_edge();
      if (axi_rst_n) begin
        data = r_data_seen;
        resp = r_resp_seen;
      end
    end
    axi_read_busy = 1'b0;
  endtask

  task automatic wait_axi_idle();
    step_off_edge();
    while (axi_read_busy || axi_write_busy) next_axi_edge();
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    axi_write(addr, data, strb, axi_rng.below(3), resp);
    if (resp != want) fail($sformatf("write of %03h gave response %0d, expected %0d", addr, resp, want));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != want) fail($sformatf("read of %03h gave response %0d, expected %0d", addr, resp, want));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) fail($sformatf("%s: register %03h read %08h, expected %08h", what, addr, data, want));
  endtask

  task automatic set_bypass(input bit value);
    record_bypass(value);
    write_reg(ADDR_CTRL, {31'b0, value});
  endtask

  task automatic clear_counts();
    start_clear(cycle);
    write_reg(ADDR_COUNT_CLEAR, 32'h1);
    clear_end = cycle + 12;
  endtask

  // Counter read against the events around the read
  task automatic check_counter(input logic [11:0] addr, input string name);
    logic [31:0] data;
    longint low;
    longint high;
    int lower;
    int upper;
    read_reg(addr, data);
    low = last_ar_cycle - 6;
    high = last_r_cycle;
    if (addr == ADDR_BIN_COUNT) begin
      lower = count_events(bin_events, clear_end + 1, low);
      upper = count_events(bin_events, clear_start, high);
    end else if (addr == ADDR_PRIM_COUNT) begin
      lower = count_events(prim_events, clear_end + 1, low);
      upper = count_events(prim_events, clear_start, high);
    end else begin
      lower = count_events(survivor_events, clear_end + 1, low);
      upper = count_events(survivor_events, clear_start, high);
    end
    if (!rst_n || core_reset_active) begin
      lower = 0;
      upper = 0;
    end
    if (int'(data) < lower || int'(data) > upper)
      fail($sformatf("%s read %0d, expected %0d to %0d", name, data, lower, upper));
  endtask

  task automatic check_counters();
    check_counter(ADDR_BIN_COUNT, "BIN_COUNT");
    check_counter(ADDR_PRIM_COUNT, "PRIM_COUNT");
    check_counter(ADDR_SURVIVOR_COUNT, "SURVIVOR_COUNT");
  endtask

  task automatic check_status(input int busy);
    logic [31:0] data;
    read_reg(ADDR_STATUS, data);
    if (data[31:2] != 0) fail($sformatf("STATUS reserved bits read %08h", data));
    if (overflow_change < last_ar_cycle - 8 && data[0] != overflow_ref)
      fail($sformatf("STATUS.overflow read %0b, expected %0b", data[0], overflow_ref));
    if (busy >= 0 && data[1] != busy[0]) fail($sformatf("STATUS.busy read %0b, expected %0b", data[1], busy[0]));
  endtask

  // Stimulus helpers
  function automatic void send_bin(ref logic [303:0] records[$], input int tag);
    if (records.size() == 0) begin
      bin_queue.push_back(bin_word('0, 1'b1, 1'b1, tag));
      return;
    end
    foreach (records[i]) bin_queue.push_back(bin_word(records[i], i == records.size() - 1, 1'b0, tag));
  endfunction

  function automatic void expect_sent(int bin_number, int index, bit sent, string note);
    check_bin.push_back(bin_number);
    check_index.push_back(index);
    check_sent.push_back(sent);
    check_note.push_back(note);
  endfunction

  function automatic void check_expectations();
    foreach (check_bin[i]) begin
      if (!closed_bins.exists(check_bin[i])) fail($sformatf("bin %0d never closed (%s)", check_bin[i], check_note[i]));
      else if (closed_bins[check_bin[i]].sent[check_index[i]] != check_sent[i])
        fail($sformatf("bin %0d primitive %0d %s: %s", check_bin[i], check_index[i],
                       check_sent[i] ? "culled" : "sent", check_note[i]));
    end
    $display("PROGRESS %0d directed expectations checked", check_bin.size());
  endfunction

  task automatic wait_cycles(input int n);
    step_off_edge();
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drain();
    while (bin_queue.size() != 0 || bin_valid || model.open_count() != 0 || expected_bins.size() != 0 || sb_in_bin)
      @(posedge clk);
    repeat (40) @(posedge clk);
  endtask

  // Cell of a tile by local position
  function automatic int tile_cx(int tile, int lx);
    return 8 * (tile % 4) + lx;
  endfunction

  function automatic int tile_cy(int tile, int ly);
    return 8 * (tile / 4) + ly;
  endfunction

  // Full-coverage primitive whose slopes flip sign with k and whose depth falls with k
  function automatic logic [303:0] virus_record(int k);
    int sign = (k % 2 == 0) ? 1 : -1;
    int a[3] = '{32'h5555, 32'h3333, 32'h0F0F};
    int b[3] = '{32'h2AAA, 32'h4CCC, 32'h70F0};
    int middle = 32'hFFFFFF - 24577 - 65000 * k;
    logic [303:0] rec = '0;
    for (int i = 0; i < 3; i++) begin
      if (sign > 0) rec = rec_edge(rec, i, a[i], b[i], 0);
      else rec = rec_edge(rec, i, -a[i], -b[i], a[i] * 2047 + b[i] * 1023);
    end
    rec = rec_plane(rec, 16 * sign, 16 * sign, middle - sign * 16 * 1536);
    rec = rec_box(rec, 0, 31, 0, 15);
    return rec_state(rec, LESS, 1'b1, 1'b1, 1'b0);
  endfunction

  // Seeded triangle with a box that is exact, partial or enlarged
  function automatic logic [303:0] random_triangle(int size_class);
    int radius = (size_class == 0) ? 48 : (size_class == 1) ? 320 : 1400;
    int center_x = stimulus.range(-64, 2111);
    int center_y = stimulus.range(-64, 1087);
    int x[3];
    int y[3];
    int area;
    int box[4];
    logic [303:0] rec = '0;
    int z_a;
    int z_b;
    int z_mid;

    do begin
      for (int v = 0; v < 3; v++) begin
        x[v] = center_x + stimulus.range(-radius, radius);
        y[v] = center_y + stimulus.range(-radius, radius);
      end
      area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
    end while (area == 0);

    for (int i = 0; i < 3; i++) begin
      int j = (i + 1) % 3;
      int k = (i + 2) % 3;
      int a = y[i] - y[j];
      int b = x[j] - x[i];
      int c = x[i] * y[j] - x[j] * y[i];
      if (a * x[k] + b * y[k] + c < 0) begin
        a = -a;
        b = -b;
        c = -c;
      end
      if (a < 0 || (a == 0 && b < 0)) c = c - 1;
      rec = rec_edge(rec, i, a, b, c);
    end

    // Bound the box in cells
    box[0] = x[0];
    box[1] = x[0];
    box[2] = y[0];
    box[3] = y[0];
    for (int v = 1; v < 3; v++) begin
      if (x[v] < box[0]) box[0] = x[v];
      if (x[v] > box[1]) box[1] = x[v];
      if (y[v] < box[2]) box[2] = y[v];
      if (y[v] > box[3]) box[3] = y[v];
    end
    if (box[1] < 0 || box[0] > 2047 || box[3] < 0 || box[2] > 1023) rec = rec_box(rec, 31, 0, 15, 0);
    else begin
      box[0] = (box[0] < 0) ? 0 : box[0] / 64;
      box[1] = (box[1] > 2047) ? 31 : box[1] / 64;
      box[2] = (box[2] < 0) ? 0 : box[2] / 64;
      box[3] = (box[3] > 1023) ? 15 : box[3] / 64;
      case (stimulus.below(5))
        0: begin
          box[0] = box[0] + stimulus.below(box[1] - box[0] + 1);
          box[3] = box[3] - stimulus.below(box[3] - box[2] + 1);
        end
        1: begin
          box[0] = (box[0] > 1) ? box[0] - stimulus.below(3) : box[0];
          box[1] = (box[1] < 30) ? box[1] + stimulus.below(3) : box[1];
          box[2] = (box[2] > 1) ? box[2] - stimulus.below(3) : box[2];
          box[3] = (box[3] < 14) ? box[3] + stimulus.below(3) : box[3];
        end
        default: ;
      endcase
      rec = rec_box(rec, box[0], box[1], box[2], box[3]);
    end

    // Pick a depth plane, sometimes steep enough to clamp
    if (stimulus.chance(15)) begin
      z_a = stimulus.range(-131072, 131071);
      z_b = stimulus.range(-131072, 131071);
    end else begin
      z_a = stimulus.range(-3000, 3000);
      z_b = stimulus.range(-3000, 3000);
    end
    z_mid = stimulus.range(-32'h100000, 32'h1100000);
    rec = rec_plane(rec, z_a, z_b, z_mid - z_a * center_x - z_b * center_y);
    return rec_state(rec, stimulus.below(8), stimulus.chance(85), stimulus.chance(60), stimulus.chance(25));
  endfunction

  // Full-coverage occluder over a few cells
  function automatic logic [303:0] random_occluder();
    int x0 = stimulus.below(32);
    int y0 = stimulus.below(16);
    int x1 = x0 + stimulus.below(4);
    int y1 = y0 + stimulus.below(3);
    logic [303:0] rec = '0;
    rec = rec_cover_all(rec);
    rec = rec_plane(rec, stimulus.range(-64, 64), stimulus.range(-64, 64), stimulus.range(0, 32'hFFFFFF));
    rec = rec_box(rec, x0, (x1 > 31) ? 31 : x1, y0, (y1 > 15) ? 15 : y1);
    return rec_state(rec, stimulus.chance(70) ? LESS : stimulus.below(8), 1'b1, stimulus.chance(85), stimulus.chance(10));
  endfunction

  function automatic logic [303:0] random_record();
    int pick = stimulus.below(100);
    if (pick < 35) return random_triangle(0);
    if (pick < 60) return random_triangle(1);
    if (pick < 68) return random_triangle(2);
    if (pick < 90) return random_occluder();
    return cell_record(stimulus.below(32), stimulus.below(16), stimulus.range(0, 32'hFFFFFF), stimulus.below(8),
                       stimulus.chance(90), stimulus.chance(70), stimulus.chance(20));
  endfunction

  function automatic void random_bin(int size, int tag);
    logic [303:0] records[$];
    for (int i = 0; i < size; i++) records.push_back(random_record());
    send_bin(records, tag);
  endfunction

  function automatic int random_size();
    int pick = stimulus.below(100);
    if (pick < 8) return 0;
    if (pick < 25) return stimulus.range(1, 3);
    if (pick < 85) return stimulus.range(4, 40);
    return stimulus.range(100, 256);
  endfunction

  // Bin builder for the sweeps
  logic [303:0] build_records[$];
  bit build_used[512];
  int build_base;
  int build_count;
  int build_tag;

  function automatic void build_start(int tag);
    build_records.delete();
    foreach (build_used[c]) build_used[c] = 1'b0;
    build_base = model.bins_closed;
    build_count = 0;
    build_tag = tag;
  endfunction

  function automatic void build_flush();
    if (build_records.size() == 0) return;
    send_bin(build_records, build_tag + build_count);
    build_count++;
    build_records.delete();
    foreach (build_used[c]) build_used[c] = 1'b0;
  endfunction

  function automatic void build_room(int size);
    if (build_records.size() + size > 256) build_flush();
  endfunction

  // Pick a cell of the tile not yet used in this bin
  function automatic int build_cell(int tile, int size);
    int free[$];
    build_room(size);
    for (int attempt = 0; attempt < 2 && free.size() == 0; attempt++) begin
      if (attempt == 1) build_flush();
      for (int l = 0; l < 64; l++) begin
        int number = 32 * tile_cy(tile, l / 8) + tile_cx(tile, l % 8);
        if (!build_used[number]) free.push_back(number);
      end
    end
    begin
      int pick = free[stimulus.below(free.size())];
      build_used[pick] = 1'b1;
      return pick;
    end
  endfunction

  // Add a record; sent -1 leaves it unchecked
  function automatic void build_add(logic [303:0] rec, int sent, string note);
    if (sent >= 0) expect_sent(build_base + build_count, build_records.size(), sent != 0, note);
    build_records.push_back(rec);
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Edges of a triangle whose corners are given as unit times their position. Each edge is scaled by a random factor,
  // which moves the high bits of every offset and keeps the covered region.
  function automatic logic [303:0] triangle_edges(logic [303:0] rec, int vx[3], int vy[3], int unit, int tight,
                                                   int shift);
    for (int side = 0; side < 3; side++) begin
      int i = side;
      int j = (side + 1) % 3;
      int k = (side + 2) % 3;
      int a = vy[i] - vy[j];
      int b = vx[j] - vx[i];
      int c = vx[i] * vy[j] - vx[j] * vy[i];
      int limit;
      int scale;
      if (a * vx[k] + b * vy[k] + c < 0) begin
        a = -a;
        b = -b;
        c = -c;
      end
      a = a * unit;
      b = b * unit;
      limit = 32767 / ((magnitude(a) > magnitude(b)) ? magnitude(a) : magnitude(b));
      if (c != 0 && 134217000 / magnitude(c) < limit) limit = 134217000 / magnitude(c);
      scale = stimulus.range(1, limit);
      rec = rec_edge(rec, (tight + side) % 3, a * scale, b * scale, c * scale - ((side == 0) ? shift : 0));
    end
    return rec;
  endfunction

  // Triangle around one sample, too small to hold another; its first side runs through the sample
  function automatic logic [303:0] sample_record(int cx, int cy, int s, int tight, int shift);
    int x = 64 * cx + model.sample_x[s];
    int y = 64 * cy + model.sample_y[s];
    int vx[3];
    int vy[3];
    int dx;
    int dy;
    int nx;
    int ny;
    logic [303:0] rec = '0;

    do begin
      dx = stimulus.range(-3, 3);
      dy = stimulus.range(-3, 3);
      nx = stimulus.range(-3, 3);
      ny = stimulus.range(-3, 3);
    end while (dx * ny == dy * nx);
    vx = '{x - dx, x + dx, x + nx};
    vy = '{y - dy, y + dy, y + ny};
    rec = triangle_edges(rec, vx, vy, 1, tight, shift);
    return rec_box(rec, cx, cx, cy, cy);
  endfunction

  // One-sample primitive on a steep plane
  function automatic logic [303:0] sample_probe(int cx, int cy, int s, int depth, int func);
    int z_a = stimulus.range(-131072, 131071);
    int z_b = stimulus.range(-131072, 131071);
    logic [303:0] rec = sample_record(cx, cy, s, stimulus.below(3), 0);
    rec = rec_plane(rec, z_a, z_b, depth - z_a * (64 * cx + model.sample_x[s]) - z_b * (64 * cy + model.sample_y[s]));
    return rec_state(rec, func, 1'b1, stimulus.chance(50), stimulus.chance(30));
  endfunction

  // Triangle over the chosen samples of one pixel and no other sample
  // Two samples get a thin triangle along their segment and four a wide one on a side of their square; three get
  // their own triangle grown from its centre by a quarter to three quarters.
  function automatic logic [303:0] pixel_record(int cx, int cy, int p, logic [3:0] chosen);
    int ring[4] = '{0, 1, 3, 2};
    int x[4];
    int y[4];
    int picked[$];
    int vx[3];
    int vy[3];
    int unit;
    logic [303:0] rec = '0;

    for (int j = 0; j < 4; j++) begin
      x[j] = 64 * cx + 16 * (p % 4) + model.sample_x[j];
      y[j] = 64 * cy + 16 * (p / 4) + model.sample_y[j];
      if (chosen[j]) picked.push_back(j);
    end

    if (picked.size() == 3) begin
      int grow = stimulus.range(1, 3);
      int sum_x = x[picked[0]] + x[picked[1]] + x[picked[2]];
      int sum_y = y[picked[0]] + y[picked[1]] + y[picked[2]];
      unit = 12;
      for (int i = 0; i < 3; i++) begin
        vx[i] = 12 * x[picked[i]] + grow * (3 * x[picked[i]] - sum_x);
        vy[i] = 12 * y[picked[i]] + grow * (3 * y[picked[i]] - sum_y);
      end
    end else begin
      int first;
      int second;
      int reach;
      int height;
      int ux;
      int uy;
      int nx;
      int ny;
      if (picked.size() == 2) begin
        first = picked[0];
        second = picked[1];
        reach = stimulus.range(4, 6);
        height = stimulus.range(1, 3);
      end else begin
        int side = stimulus.below(4);
        first = ring[side];
        second = ring[(side + 1) % 4];
        reach = 6;
        height = stimulus.range(14, 17);
      end
      ux = x[second] - x[first];
      uy = y[second] - y[first];
      nx = -uy;
      ny = ux;

      // Point the apex into the square for four samples, to either side for two
      if (picked.size() == 4 ? (nx * (x[0] + x[3] - 2 * x[first]) + ny * (y[0] + y[3] - 2 * y[first]) < 0) :
          stimulus.chance(50)) begin
        nx = -nx;
        ny = -ny;
      end
      unit = 8;
      vx = '{8 * x[first] - reach * ux - nx, 8 * x[second] + reach * ux - nx, 4 * (x[first] + x[second]) + height * nx};
      vy = '{8 * y[first] - reach * uy - ny, 8 * y[second] + reach * uy - ny, 4 * (y[first] + y[second]) + height * ny};
    end

    rec = triangle_edges(rec, vx, vy, unit, stimulus.below(3), 0);
    rec = rec_box(rec, cx, cx, cy, cy);
    if (cell_coverage(rec, cx, cy) != 64'(chosen) << (4 * p))
      fail($sformatf("stimulus: pixel %0d samples %4b in cell (%0d, %0d) covered as %016h", p, chosen, cx, cy,
                     cell_coverage(rec, cx, cy)));
    return rec;
  endfunction

  // Depth slope in one of eight directions, each of which gives its own order of the four sample depths of a pixel.
  // The directions sit halfway between the lines on which two samples tie, and the random turn stays within 14
  // degrees of them.
  function automatic void pixel_slope(int direction, output int z_a, output int z_b);
    int axis_x[8] = '{14, 13, -1, -15, -14, -13, 1, 15};
    int axis_y[8] = '{1, 15, 14, 13, -1, -15, -14, -13};
    int length = stimulus.range(10, 2000);
    int turn = stimulus.range(-length / 4, length / 4);
    z_a = length * axis_x[direction] - turn * axis_y[direction];
    z_b = length * axis_y[direction] + turn * axis_x[direction];
  endfunction

  // LESS probe on chosen samples of a pixel, whose nearest depth lies below the bound and the next one at or above it
  function automatic logic [303:0] pixel_probe(int cx, int cy, int p, logic [3:0] chosen, int direction, int bound);
    int z_a;
    int z_b;
    int nearest = 32'h7FFF_FFFF;
    int second = 32'h7FFF_FFFF;
    logic [303:0] rec = pixel_record(cx, cy, p, chosen);

    // Find the two nearest covered depths without the constant
    pixel_slope(direction, z_a, z_b);
    for (int j = 0; j < 4; j++) begin
      if (chosen[j]) begin
        int depth = z_a * (64 * cx + 16 * (p % 4) + model.sample_x[j]) +
                    z_b * (64 * cy + 16 * (p / 4) + model.sample_y[j]);
        if (depth < nearest) begin
          second = nearest;
          nearest = depth;
        end else if (depth < second) second = depth;
      end
    end

    // Put the bound halfway between them
    rec = rec_plane(rec, z_a, z_b, bound - nearest - (second - nearest + 1) / 2);
    return rec_state(rec, LESS, 1'b1, stimulus.chance(50), stimulus.chance(30));
  endfunction

  // Distance beyond a clamp limit
  function automatic int clamp_distance(int pick);
    int k = stimulus.below(24);
    case (pick % 4)
      0: return 1;
      1: return 1 << k;
      2: return (1 << k) + stimulus.below(1 << k);
      default: return 32'h100_0000 + stimulus.below(32'h300_0000);
    endcase
  endfunction

  // Rates over the bins after the first of a group
  function automatic real bin_rate(int first, int last, bit cells);
    longint cycles = closed_bins[last].first_word - closed_bins[first].first_word;
    longint amount = 0;
    for (int b = first + 1; b <= last; b++) begin
      if (cells) for (int t = 0; t < 8; t++) amount += closed_bins[b].tile_cells[t];
      else amount += closed_bins[b].count;
    end
    return real'(amount) / real'(cycles);
  endfunction

  function automatic real busiest_tile_rate(int first, int last);
    longint cycles = closed_bins[last].first_word - closed_bins[first].first_word;
    int best = 0;
    for (int t = 0; t < 8; t++) begin
      int amount = 0;
      for (int b = first + 1; b <= last; b++) amount += closed_bins[b].tile_cells[t];
      if (amount > best) best = amount;
    end
    return real'(best) / real'(cycles);
  endfunction

  // Background register reads during traffic
  bit axi_background = 1'b0;
  initial begin : axi_traffic
    logic [31:0] data;
    forever begin
      @(posedge axi_clk);
      if (axi_background && axi_rst_n && !axi_reset_active) begin
        case (axi_rng.below(5))
          0: check_counter(ADDR_BIN_COUNT, "BIN_COUNT");
          1: check_counter(ADDR_PRIM_COUNT, "PRIM_COUNT");
          2: check_counter(ADDR_SURVIVOR_COUNT, "SURVIVOR_COUNT");
          3: expect_reg(ADDR_ID, ID_VALUE, "ID during traffic");
          default: read_reg(ADDR_SCRATCH, data);
        endcase
        repeat (axi_rng.below(6)) @(posedge axi_clk);
      end
    end
  end

  // Sweeps

  // Sample coverage sweep
  task automatic sample_sweep();
    wait_drain();
    build_start(14'h240);
    for (int s = 0; s < 64; s++) begin
      for (int t = 0; t < 8; t++) begin
        for (int tight = 0; tight < 3; tight++) begin
          for (int shift = 0; shift < 2; shift++) begin
            logic [303:0] rec = sample_record(tile_cx(t, stimulus.below(8)), tile_cy(t, stimulus.below(8)), s, tight, shift);
            rec = rec_plane(rec, stimulus.range(-3000, 3000), stimulus.range(-3000, 3000), stimulus.range(0, 32'hFFFFFF));
            rec = rec_state(rec, stimulus.below(8), 1'b0, stimulus.chance(50), stimulus.chance(50));
            build_room(1);
            build_add(rec, shift == 0, $sformatf("tile %0d sample %0d with edge %0d %s", t, s, tight,
                                                 (shift == 0) ? "through it" : "one below it"));
          end
        end
      end
    end
    build_flush();
    $display("PROGRESS cells: sample sweep of %0d bins queued", build_count);
    wait_drain();
  endtask

  // Sample depth sweep
  task automatic sample_depth_sweep();
    wait_drain();
    build_start(14'h5A0);
    for (int level = 0; level < 4; level++) begin
      for (int s = 0; s < 64; s++) begin
        for (int t = 0; t < 8; t++) begin
          int bound;
          int k;
          int target = build_cell(t, 4);
          int cx = target % 32;
          int cy = target / 32;

          // Pick a bound: random, just below the far plane, anywhere below it, or just above zero
          case (level)
            0: bound = stimulus.range(1, 32'hFFFFFE);
            1: begin
              k = stimulus.below(14);
              bound = 32'h100_0000 - (1 << k) - stimulus.below(1 << k);
            end
            2: begin
              k = stimulus.below(24);
              bound = 32'h100_0000 - (1 << k) - stimulus.below(1 << k);
            end
            default: begin
              k = stimulus.below(23);
              bound = (1 << k) + stimulus.below(1 << k);
            end
          endcase

          // Seed the bound, then probe one below it and at it
          build_add(cell_record(cx, cy, bound, LESS, 1'b1, 1'b1, 1'b0), bound < 32'hFFFFFF, "seed of a sample probe");
          build_add(sample_probe(cx, cy, s, bound - 1, LESS), 1,
                    $sformatf("tile %0d sample %0d LESS one below a bound of %06h", t, s, bound));
          build_add(sample_probe(cx, cy, s, bound, LESS), 0,
                    $sformatf("tile %0d sample %0d LESS at a bound of %06h", t, s, bound));
          build_add(sample_probe(cx, cy, s, bound, LEQUAL), 1,
                    $sformatf("tile %0d sample %0d LEQUAL at a bound of %06h", t, s, bound));
        end
      end
    end
    build_flush();
    $display("PROGRESS depth_states: sample depth sweep of %0d bins queued", build_count);
    wait_drain();
  endtask

  // Pixel depth sweep
  // A probe survives only if the nearest covered sample of its pixel is picked, since every other covered sample lies
  // at or above the bound. Eight slope directions give every pair of samples both orders.
  task automatic pixel_sweep();
    wait_drain();
    build_start(14'hD00);
    for (int p = 0; p < 16; p++) begin
      for (int t = 0; t < 8; t++) begin
        int target = build_cell(t, 89);
        int cx = target % 32;
        int cy = target / 32;
        int bound = stimulus.range(32'h100000, 32'hF00000);

        // Seed the bound, then probe every set of two or more samples
        build_add(cell_record(cx, cy, bound, LESS, 1'b1, 1'b1, 1'b0), 1, "seed of a pixel probe");
        for (int chosen = 3; chosen < 16; chosen++) begin
          if ($countones(chosen) < 2) continue;
          for (int direction = 0; direction < 8; direction++)
            build_add(pixel_probe(cx, cy, p, 4'(chosen), direction, bound), 1,
                      $sformatf("tile %0d pixel %0d samples %4b slope %0d LESS across a bound of %06h", t, p, 4'(chosen),
                                direction, bound));
        end
      end
    end
    build_flush();
    $display("PROGRESS depth_states: pixel sweep of %0d bins queued", build_count);
    wait_drain();
  endtask

  // Depth clamp sweep
  task automatic clamp_sweep();
    wait_drain();
    build_start(14'h5C0);
    for (int s = 0; s < 64; s++) begin
      for (int t = 0; t < 8; t++) begin
        int far = 32'hFFFFFF + clamp_distance(s + t);
        int near = -clamp_distance(s + t + 1);
        int target = build_cell(t, 2);
        int cx = target % 32;
        int cy = target / 32;

        // Probe beyond the far plane on a clear cell
        build_add(sample_probe(cx, cy, s, far, LESS), 0, $sformatf("tile %0d sample %0d LESS at %0h, beyond the far plane", t, s, far));
        build_add(sample_probe(cx, cy, s, far, LEQUAL), 1, $sformatf("tile %0d sample %0d LEQUAL at %0h, beyond the far plane", t, s, far));
        // Probe below zero on a cell bounded at zero
        target = build_cell(t, 4);
        cx = target % 32;
        cy = target / 32;
        build_add(cell_record(cx, cy, -stimulus.range(1, 32'h100000), LESS, 1'b1, 1'b1, 1'b0), 1, "seed at zero");
        build_add(sample_probe(cx, cy, s, near, LEQUAL), 1, $sformatf("tile %0d sample %0d LEQUAL at %0d on zero", t, s, near));
        build_add(sample_probe(cx, cy, s, near, LESS), 0, $sformatf("tile %0d sample %0d LESS at %0d on zero", t, s, near));
        build_add(sample_probe(cx, cy, s, 1, LEQUAL), 0, $sformatf("tile %0d sample %0d LEQUAL at 1 on zero", t, s));
      end
    end
    build_flush();
    $display("PROGRESS depth_states: clamp sweep of %0d bins queued", build_count);
    wait_drain();
  endtask

  // Stored bound sweep
  // A flat depth and its complement set every stored bit both ways; the sloped write gives each cell its own bound.
  task automatic store_sweep();
    int flat = stimulus.range(2, 32'hFFFFFD);
    wait_drain();
    build_start(14'h5E0);
    for (int round = 0; round < 3; round++) begin
      logic [303:0] writer = cell_record(0, 0, (round == 0) ? flat : (~flat & 32'hFFFFFF), LESS, 1'b1, 1'b1, 1'b0);
      int bound[512];
      int order[512];
      if (round == 2) writer = rec_plane(writer, stimulus.range(-400, 400), stimulus.range(-400, 400),
                                         stimulus.range(32'h300000, 32'hC00000));
      writer = rec_box(writer, 0, 31, 0, 15);

      // Read the cells in a shuffled order
      for (int c = 0; c < 512; c++) begin
        bound[c] = cell_depth_max(writer, c % 32, c / 32);
        order[c] = c;
      end
      for (int c = 511; c > 0; c--) begin
        int other = stimulus.below(c + 1);
        int held = order[c];
        order[c] = order[other];
        order[other] = held;
      end

      // Start every bin with the whole-bin write
      foreach (order[i]) begin
        int c = order[i];
        if (build_records.size() == 0 || build_records.size() + 2 > 256) begin
          build_flush();
          build_add(writer, 1, "whole-bin write");
        end
        build_add(cell_record(c % 32, c / 32, bound[c] - 1, LESS, 1'b1, 1'b0, 1'b0), 1,
                  $sformatf("cell (%0d, %0d) one below its bound %06h", c % 32, c / 32, bound[c]));
        build_add(cell_record(c % 32, c / 32, bound[c], LESS, 1'b1, 1'b0, 1'b0), 0,
                  $sformatf("cell (%0d, %0d) at its bound %06h", c % 32, c / 32, bound[c]));
      end
      build_flush();
    end
    $display("PROGRESS depth_states: store sweep of %0d bins queued", build_count);
    wait_drain();
  endtask

  // Back-to-back bin pairs
  // Fillers ahead of the closing writes move the bin boundary against the loading of the next bin.
  task automatic bin_pair_sweep();
    int base;
    wait_drain();
    base = model.bins_closed;
    for (int pair = 0; pair < 54; pair++) begin
      logic [303:0] old_records[$];
      logic [303:0] new_records[$];
      int tile = pair % 8;
      int writes = 1 + pair % 3;
      int fillers = (pair / 3) % 9;
      int cells[3];

      // Pick three cells of the tile, lowered at the end of the old bin
      for (int w = 0; w < 3; w++) begin
        do cells[w] = 8 * stimulus.below(8) + stimulus.below(8);
        while ((w > 0 && cells[w] == cells[0]) || (w > 1 && cells[w] == cells[1]));
      end
      for (int f = 0; f < fillers; f++) begin
        int other = (tile + 1 + stimulus.below(7)) % 8;
        old_records.push_back(cell_record(tile_cx(other, stimulus.below(8)), tile_cy(other, stimulus.below(8)),
                                          stimulus.range(32'h100000, 32'hF00000), LESS, 1'b1, 1'b1, 1'b0));
      end
      for (int w = 0; w < writes; w++)
        old_records.push_back(cell_record(tile_cx(tile, cells[w] % 8), tile_cy(tile, cells[w] / 8), 32'h100000 + pair,
                                          LESS, 1'b1, 1'b1, 1'b0));

      // Test them farther in the first three slots of the new bin
      for (int r = 0; r < 3; r++) begin
        int w = (pair % 2 == 0) ? writes - 1 - (r % writes) : r % writes;
        new_records.push_back(cell_record(tile_cx(tile, cells[w] % 8), tile_cy(tile, cells[w] / 8), 32'h800000 + r,
                                          (r == 1) ? LEQUAL : LESS, 1'b1, r == 2, 1'b0));
        expect_sent(base + 2 * pair + 1, r, 1'b1, $sformatf("pair %0d: new bin slot %0d on a cell the old bin lowered", pair, r));
      end
      send_bin(old_records, 14'h440 + 2 * pair);
      send_bin(new_records, 14'h441 + 2 * pair);
    end
    wait_drain();
    $display("PROGRESS bin_boundary: 54 back-to-back bin pairs done");
  endtask

  // Empty bins among short bins
  task automatic empty_bin_mix();
    int sizes[$] = '{0, 4, 0, 0, 1, 4, 2, 1, 0, 4, 3, 0, 5, 0, 4, 1, 1, 0};
    bit done = 1'b0;
    for (int b = 0; b < 130; b++) begin
      logic [303:0] records[$];
      int size;
      int pick = stimulus.below(10);
      if (b < sizes.size()) size = sizes[b];
      else size = (pick < 3) ? 0 : (pick < 6) ? stimulus.range(1, 2) : (pick < 9) ? stimulus.range(3, 5) : stimulus.range(6, 12);
      for (int i = 0; i < size; i++) begin
        int cx = stimulus.below(32);
        int cy = stimulus.below(16);
        if (stimulus.chance(30)) begin
          records.push_back(cell_record(cx, cy, 32'h200000, LESS, 1'b1, 1'b1, 1'b0));
          if (i + 1 < size) begin
            records.push_back(cell_record(cx, cy, 32'h600000, LESS, 1'b1, 1'b0, 1'b0));
            i++;
          end
        end else records.push_back(cell_record(cx, cy, stimulus.range(32'h300000, 32'hE00000), LESS, 1'b1, 1'b1, 1'b0));
      end
      send_bin(records, 14'h640 + b);
    end

    // Stall in bursts until every bin is out
    disp_stall_percent = 0;
    bin_gap_percent = 0;
    fork
      begin
        while (!done) begin
          disp_hold = 1'b1;
          wait_cycles(stimulus.range(0, 40));
          disp_hold = 1'b0;
          wait_cycles(stimulus.range(1, 4));
        end
      end
      begin
        wait_drain();
        done = 1'b1;
      end
    join
    disp_hold = 1'b0;
    $display("PROGRESS disp_stall: 130 short and empty bins done");
  endtask

  // Short core resets with full tile pipelines
  // Hold rst_n low for two clk edges at least. After one edge the tiles leave reset a cycle after the broadcast and
  // return a credit that it counts again.
  task automatic full_pipeline_resets();
    int low_edges[8] = '{2, 2, 3, 2, 2, 8, 2, 2};
    for (int round = 0; round < 8; round++) begin
      logic [303:0] records[$];
      int base = model.bins_closed;

      // Fill every tile pipeline with one-cell records or whole-bin occluders
      for (int b = 0; b < 2; b++) begin
        records.delete();
        if (round % 2 == 0) begin
          for (int i = 0; i < 256; i++)
            records.push_back(rec_box(random_record(), i % 32, i % 32, (i / 32 + round) % 16, (i / 32 + round) % 16));
        end else begin
          for (int i = 0; i < 12; i++) records.push_back(rec_box(random_occluder(), 0, 31, 0, 15));
        end
        send_bin(records, 14'h6E0 + 2 * round + b);
      end
      while (model.bins_closed < base + 1) @(posedge clk);
      wait_cycles(20 + 7 * round);

      // Pulse rst_n across a few edges
      @(negedge clk);
      rst_n = 1'b0;
      bin_queue.delete();
      overflow_ref = 1'b0;
      overflow_change = cycle;
      repeat (low_edges[round]) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      $display("PROGRESS %0.3f ns: rst_n low at %0d edges with full tile pipelines", $realtime, low_edges[round]);

      // Send fresh bins
      wait_cycles(12);
      for (int b = 0; b < 2; b++) random_bin(stimulus.range(20, 60), 14'h6F0 + b);
      wait_drain();
      check_counters();
    end
  endtask

  // Wait for a handshake count to pass a value
  task automatic await_moves(input int kind, input longint value, input string what);
    for (int i = 0; i < 40; i++) begin
      if ((kind == 0 ? aw_moves : kind == 1 ? w_moves : kind == 2 ? b_moves : kind == 3 ? ar_moves : r_moves) > value) return;
      next_axi_edge();
    end
    fail($sformatf("%s not taken within 40 axi_clk edges", what));
  endtask

  // Second requests during a transfer
  task automatic axi_overlap();
    logic [31:0] data;
    logic [1:0] resp;
    longint aw_start;
    longint w_start;
    longint b_start;
    longint ar_start;
    longint r_start;
    axi_ready_stall_percent = 0;
    wait_axi_idle();
    axi_write_busy = 1'b1;
    axi_read_busy = 1'b1;

    // Send an address alone, then a second address while the first waits for its data
    aw_start = aw_moves;
    w_start = w_moves;
    b_start = b_moves;
    s_axi_awaddr = ADDR_SCRATCH;
    s_axi_awvalid = 1'b1;
    await_moves(0, aw_start, "write address");
    s_axi_awaddr = ADDR_CTRL;
    repeat (4) next_axi_edge();
    if (aw_moves != aw_start + 1) fail("second write address taken while the first waited for its data");
    s_axi_wdata = 32'h3C3C_0002;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    await_moves(1, w_start, "write data");
    s_axi_wvalid = 1'b0;
    await_moves(2, b_start, "write response");
    await_moves(0, aw_start + 1, "second write address");
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wvalid = 1'b1;
    await_moves(1, w_start + 1, "second write data");
    s_axi_wvalid = 1'b0;
    await_moves(2, b_start + 1, "second write response");
    axi_write_busy = 1'b0;
    axi_read_busy = 1'b0;
    expect_reg(ADDR_SCRATCH, 32'h3C3C_0002, "SCRATCH after a write whose address waited for its data");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after the second write");

    // Send data alone, then second data while the first waits for its address
    wait_axi_idle();
    axi_write_busy = 1'b1;
    aw_start = aw_moves;
    w_start = w_moves;
    b_start = b_moves;
    s_axi_wdata = 32'h3C3C_0004;
    s_axi_wvalid = 1'b1;
    await_moves(1, w_start, "write data");
    s_axi_wdata = 32'h3C3C_0008;
    repeat (4) next_axi_edge();
    if (w_moves != w_start + 1) fail("second write data taken while the first waited for its address");
    s_axi_awaddr = ADDR_SCRATCH;
    s_axi_awvalid = 1'b1;
    await_moves(0, aw_start, "write address");
    s_axi_awvalid = 1'b0;
    await_moves(2, b_start, "write response");
    await_moves(1, w_start + 1, "second write data");
    s_axi_wvalid = 1'b0;
    axi_read(ADDR_SCRATCH, data, resp);
    if (data != 32'h3C3C_0004 || resp != RESP_OKAY) fail($sformatf("SCRATCH read %08h after a write whose data waited for its address", data));
    s_axi_awvalid = 1'b1;
    await_moves(0, aw_start + 1, "second write address");
    s_axi_awvalid = 1'b0;
    await_moves(2, b_start + 1, "second write response");
    axi_write_busy = 1'b0;
    expect_reg(ADDR_SCRATCH, 32'h3C3C_0008, "SCRATCH after the second write");

    // Send a second read address while the first read's data is held by rready
    wait_axi_idle();
    axi_read_busy = 1'b1;
    rready_hold = 1'b1;
    ar_start = ar_moves;
    r_start = r_moves;
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    await_moves(3, ar_start, "read address");
    s_axi_araddr = ADDR_SCRATCH;
    repeat (5) next_axi_edge();
    if (ar_moves != ar_start + 1) fail("second read address taken while the first read's data was held");
    rready_hold = 1'b0;
    await_moves(4, r_start, "read data");
    if (r_data_seen != ID_VALUE) fail($sformatf("first of two reads returned %08h", r_data_seen));
    await_moves(3, ar_start + 1, "second read address");
    s_axi_arvalid = 1'b0;
    await_moves(4, r_start + 1, "second read data");
    if (r_data_seen != 32'h3C3C_0008) fail($sformatf("second of two reads returned %08h", r_data_seen));
    axi_read_busy = 1'b0;
    $display("PROGRESS axi: second requests held back during a write and a read");
  endtask

  // Port views of both domains
  function automatic logic [64:0] core_view();
    return {disp_valid, disp_data};
  endfunction

  function automatic logic [40:0] axi_view();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  task automatic expect_quiet(input int cycles, input string what);
    logic [64:0] core_start = core_view();
    logic [40:0] axi_start = axi_view();
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (core_view() != core_start || axi_view() != axi_start) begin
        fail($sformatf("a port changed %s", what));
        return;
      end
    end
  endtask

  // Check two back-to-back capture pulses
  function automatic void check_pulses(ref int steps[$], input int delay, input string domain);
    if (steps.size() != 2) fail($sformatf("%0d capture pulses reached the %s domain, expected 2", steps.size(), domain));
    else if (steps[1] != steps[0] + 1) fail($sformatf("capture pulses on %s edges %0d and %0d", domain, steps[0], steps[1]));
    else if (steps[0] < delay + 2 || steps[0] > delay + 6)
      fail($sformatf("first capture pulse on %s edge %0d after scan_en fell, expected %0d to %0d", domain, steps[0],
                     delay + 2, delay + 6));
  endfunction

  // Capture with scan_clk stopped
  task automatic capture_round(input bit select, input int words_moved, ref logic [63:0] words[$]);
    logic [64:0] core_last;
    logic [40:0] axi_last;
    int core_steps[$];
    int axi_steps[$];
    int axi_count = 0;
    string domain = select ? "axi_clk" : "clk";

    // Lower scan_en and watch both domains after every clk edge
    capture_sel = select;
    step_off_edge();
    core_last = core_view();
    axi_last = axi_view();
    scan_en = 1'b0;
    $display("PROGRESS %0.3f ns: scan_en low, capture to %s", $realtime, domain);
    for (int edge_number = 1; edge_number <= 48; edge_number++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (axi_clk) axi_count++;
      if (core_view() != core_last) core_steps.push_back(edge_number);
      if (axi_view() != axi_last) axi_steps.push_back(axi_count);
      core_last = core_view();
      axi_last = axi_view();
    end
    scan_en = 1'b1;
    expect_quiet(12, "with scan_en high again and scan_clk stopped");

    // Check two pulses in the selected domain and none in the other
    if (select) begin
      check_pulses(axi_steps, 8, "axi_clk");
      if (core_steps.size() != 0) fail($sformatf("%0d pulses reached the clk domain in a capture to axi_clk", core_steps.size()));
      if (!s_axi_rvalid || s_axi_arready || s_axi_rdata != ID_VALUE || s_axi_rresp != RESP_OKAY)
        fail($sformatf("read after two axi_clk pulses: rvalid %0b arready %0b data %08h", s_axi_rvalid, s_axi_arready, s_axi_rdata));
      if (s_axi_bvalid || s_axi_awready || s_axi_wready)
        fail($sformatf("write after two axi_clk pulses: bvalid %0b awready %0b wready %0b", s_axi_bvalid, s_axi_awready, s_axi_wready));
    end else begin
      check_pulses(core_steps, 16, "clk");
      if (axi_steps.size() != 0) fail($sformatf("%0d pulses reached the axi_clk domain in a capture to clk", axi_steps.size()));
      if (!disp_valid || disp_data != words[words_moved + 2])
        fail($sformatf("dispatch after two clk pulses shows %s, expected %s", word_text(disp_data), word_text(words[words_moved + 2])));
    end
    $display("PROGRESS capture to %s: %0d clk edges and %0d axi_clk edges moved, first at %0d", domain, core_steps.size(),
             axi_steps.size(), select ? ((axi_steps.size() > 0) ? axi_steps[0] : 0) : ((core_steps.size() > 0) ? core_steps[0] : 0));
  endtask

  // Runs

  // Runs

  task automatic run_virus();
    logic [303:0] records[$];
    int bin_total = 3;
    real tests_rate;
    real dispatch_rate;
    real window_start;
    real window_end;
    longint tests = 0;
    longint cycles;
    for (int k = 0; k < 256; k++) records.push_back(virus_record(k));

    // Bin n + 2 is sent when bin n starts dispatch, so loading, testing and dispatch overlap
    send_bin(records, 14'h100);
    send_bin(records, 14'h101);
    $display("PROGRESS virus: %0d bins of 256 full-coverage primitives", bin_total);
    for (int b = 2; b < bin_total; b++) begin
      while (!(closed_bins.exists(b - 2) && closed_bins[b - 2].first_word >= 0)) @(posedge clk);
      send_bin(records, 14'h100 + b);
    end
    wait_drain();

    for (int b = 0; b < bin_total; b++) begin
      if (closed_bins[b].survivors != 256) fail($sformatf("virus bin %0d has %0d survivors", b, closed_bins[b].survivors));
      $display("PROGRESS virus bin %0d: loaded %0.3f to %0.3f ns, dispatched %0.3f to %0.3f ns", b,
               closed_bins[b].first_accept_ns, closed_bins[b].last_accept_ns, closed_bins[b].first_word_ns,
               closed_bins[b].last_word_ns);
    end

    // Count the tests of bins 1 and 2 between the first words of bins 0 and 2
    for (int b = 1; b < bin_total; b++) tests += closed_bins[b].tests;
    cycles = closed_bins[bin_total - 1].first_word - closed_bins[0].first_word;
    tests_rate = real'(tests) / real'(cycles);
    dispatch_rate = 256.0 / real'(closed_bins[1].last_word - closed_bins[1].first_word + 1);

    // Take the power window from the dispatch of bin 0, while bin 1 is tested and bin 2 loaded
    window_start = closed_bins[0].first_word_ns;
    window_end = closed_bins[0].last_word_ns;
    if (closed_bins[2].first_accept_ns > window_start) window_start = closed_bins[2].first_accept_ns;
    if (closed_bins[2].last_accept_ns < window_end) window_end = closed_bins[2].last_accept_ns;
    if (window_end <= window_start) fail("loading of bin 2 does not overlap the dispatch of bin 0");
    $display("PROGRESS virus: %0d sample tests over %0d cycles", tests, cycles);
    $display("FIGURE tests_per_cycle %0.3f", tests_rate);
    $display("FIGURE dispatch_per_cycle %0.3f", dispatch_rate);
    $display("FIGURE power_start_ns %0.3f", window_start);
    $display("FIGURE power_end_ns %0.3f", window_end);
    if (tests_rate < 511.86) $display("NOTE tests_per_cycle is below the 511.86 goal");
  endtask

  task automatic run_cells();
    logic [303:0] records[$];
    int base;
    int depth[4] = '{32'h800000, 32'h900000, 32'h700000, 32'hA00000};
    real records_rate;
    real cells_rate;

    // Send one-cell primitives spread over all tiles
    base = model.bins_closed;
    for (int b = 0; b < 4; b++) begin
      records.delete();
      for (int i = 0; i < 256; i++) begin
        int c = i % 64;
        int t = c % 8;
        int l = c / 8;
        records.push_back(cell_record(tile_cx(t, (3 * l) % 8), tile_cy(t, (5 * l) % 8), depth[i / 64], LESS, 1'b1, 1'b1, 1'b0));
      end
      send_bin(records, 14'h200 + b);
    end
    wait_drain();
    records_rate = bin_rate(base + 1, base + 3, 1'b0);
    cells_rate = bin_rate(base + 1, base + 3, 1'b1);
    $display("FIGURE one_cell_records_per_cycle %0.4f", records_rate);
    $display("FIGURE one_cell_cells_per_cycle %0.4f", cells_rate);
    if (records_rate < 0.98) fail("one-cell primitives not tested at one record a cycle");

    // Send two-cell primitives, all in tile 5
    base = model.bins_closed;
    for (int b = 0; b < 4; b++) begin
      int t = 5;
      records.delete();
      for (int i = 0; i < 256; i++) begin
        int pair = i % 32;
        int visit = i / 32;
        int lx = 2 * (pair % 4);
        int ly = pair / 4;
        logic [303:0] rec = cell_record(0, 0, (visit % 2 == 0) ? 32'h800000 - visit * 32'h10000 : 32'hC00000,
                                        LESS, 1'b1, 1'b1, 1'b0);
        records.push_back(rec_box(rec, tile_cx(t, lx), tile_cx(t, lx + 1), tile_cy(t, ly), tile_cy(t, ly)));
      end
      send_bin(records, 14'h210 + b);
    end
    wait_drain();
    records_rate = bin_rate(base + 1, base + 3, 1'b0);
    cells_rate = busiest_tile_rate(base + 1, base + 3);
    $display("FIGURE two_cell_records_per_cycle %0.4f", records_rate);
    $display("FIGURE two_cell_tile_cells_per_cycle %0.4f", cells_rate);
    if (cells_rate < 0.98) fail("two-cell primitives not tested at one cell a cycle in their tile");

    // Send primitives that miss every tile
    base = model.bins_closed;
    for (int b = 0; b < 4; b++) begin
      records.delete();
      for (int i = 0; i < 256; i++) begin
        logic [303:0] rec = cell_record(0, 0, i * 32'h100, i % 8, 1'b1, i % 3 == 0, 1'b0);
        if (i % 2 == 0) rec = rec_box(rec, 1 + i % 31, i % 31, i % 16, i % 16);
        else rec = rec_box(rec, i % 32, i % 32, 1 + i % 15, i % 15);
        records.push_back(rec);
      end
      send_bin(records, 14'h220 + b);
    end
    wait_drain();
    records_rate = bin_rate(base + 1, base + 3, 1'b0);
    $display("FIGURE tile_missing_records_per_cycle %0.4f", records_rate);
    if (records_rate < 0.98) fail("tile-missing primitives not taken at one record a cycle");

    sample_sweep();
    check_expectations();
  endtask

  task automatic run_multibin();
    logic [303:0] records[$];
    int bin_total = 5;
    longint words = 0;
    longint cycles;
    real rate;
    for (int b = 0; b < bin_total; b++) begin
      records.delete();
      for (int i = 0; i < 256; i++)
        records.push_back(cell_record((2 * i + b) % 32, (2 * i + b) / 32 % 16, 32'h400000 + 32'h1000 * b + i, LESS, 1'b1,
                                      1'b1, 1'b0));
      send_bin(records, 14'h300 + b);
    end
    wait_drain();
    for (int b = 1; b < bin_total; b++) begin
      words += closed_bins[b].survivors;
      if (closed_bins[b].survivors != 256) fail($sformatf("multibin bin %0d has %0d survivors", b, closed_bins[b].survivors));
      $display("PROGRESS multibin: gap of %0d cycles before bin %0d", closed_bins[b].first_word - closed_bins[b - 1].last_word - 1, b);
    end
    cycles = closed_bins[bin_total - 1].last_word - closed_bins[1].first_word + 1;
    rate = real'(words) / real'(cycles);
    $display("PROGRESS multibin: %0d words over %0d cycles", words, cycles);
    $display("FIGURE multibin_dispatch_per_cycle %0.4f", rate);
    if (words != cycles) fail("dispatch did not sustain one word a cycle across bins");
  endtask

  task automatic run_bin_boundary();
    logic [303:0] records[$];
    int base;
    int size;
    int x0;
    int y0;
    for (int pass = 0; pass < 2; pass++) begin
      base = model.bins_closed;
      bin_gap_percent = pass * 20;
      disp_stall_percent = pass * 40;
      for (int b = 0; b < 48; b++) begin
        size = (b % 5 == 2) ? 2 : (b % 3 == 0) ? 2 : 1;
        records.delete();
        case (b % 4)
          0: begin x0 = 7; y0 = 7; end
          1: begin x0 = 0; y0 = 0; end
          2: begin x0 = 30; y0 = 14; end
          default: begin x0 = 15; y0 = 3; end
        endcase
        for (int i = 0; i < size; i++) begin
          logic [303:0] rec = cell_record(0, 0, (i == size - 1) ? 32'h200000 + b : 32'hA00000 + b, LESS, 1'b1, 1'b1, 1'b0);
          if (b % 8 == 5) rec = rec_box(rec, 0, 31, 0, 15);
          else rec = rec_box(rec, x0, x0 + 1, y0, y0 + 1);
          if (size == 1) rec = rec_plane(rec, 0, 0, 32'hC00000 + b);
          records.push_back(rec);
        end
        send_bin(records, 14'h400 + b);
        expect_sent(base + b + 2 * (b / 7), 0, 1'b1, "first primitive of a bin after a nearer one");
        if (b % 7 == 6) send_bin(records, 14'h480 + b);
        if (b % 7 == 6) begin
          records.delete();
          send_bin(records, 14'h4C0 + b);
        end
      end
      wait_drain();
      $display("PROGRESS bin_boundary pass %0d done", pass);
    end
    bin_gap_percent = 0;
    disp_stall_percent = 0;
    bin_pair_sweep();
    back_to_back_bursts();
    check_expectations();
  endtask

  task automatic run_depth_states();
    logic [303:0] records[$];
    logic [303:0] setup[$];
    logic [303:0] tests[$];
    logic [303:0] probes[$];
    int levels[5] = '{0, 32'hFFFFFF, 32'h800000, 32'h800001, 32'h7FFFFF};
    int scenario = 0;
    int slot;
    int base;
    int bin_number;

    // Raise the bound with a NOTEQUAL write
    base = model.bins_closed;
    records.delete();
    records.push_back(cell_record(9, 3, 32'h400000, LESS, 1'b1, 1'b1, 1'b0));
    records.push_back(cell_record(9, 3, 32'hC00000, NOTEQUAL, 1'b1, 1'b1, 1'b0));
    records.push_back(cell_record(9, 3, 32'h800000, LESS, 1'b1, 1'b0, 1'b0));
    records.push_back(cell_record(9, 3, 32'hFFFFFF, LESS, 1'b1, 1'b0, 1'b0));
    records.push_back(cell_record(9, 3, 32'hFFFFFF, LEQUAL, 1'b1, 1'b0, 1'b0));
    send_bin(records, 14'h500);
    expect_sent(base, 2, 1'b1, "LESS at 0x800000 after a NOTEQUAL write");
    expect_sent(base, 3, 1'b0, "LESS at the far plane on a raised cell");
    expect_sent(base, 4, 1'b1, "LEQUAL at the far plane on a raised cell");

    // Test the far plane on a clear cell, and LEQUAL after a depth pre-pass
    records.delete();
    records.push_back(cell_record(0, 0, 32'hFFFFFF, LESS, 1'b1, 1'b1, 1'b0));
    records.push_back(cell_record(1, 0, 32'h1FFFFFF, LEQUAL, 1'b1, 1'b1, 1'b0));
    records.push_back(cell_record(2, 0, 32'h666666, LESS, 1'b1, 1'b1, 1'b0));
    records.push_back(cell_record(2, 0, 32'h666666, LEQUAL, 1'b1, 1'b0, 1'b0));
    records.push_back(cell_record(2, 0, 32'h666666, LESS, 1'b1, 1'b0, 1'b0));
    records.push_back(cell_record(2, 0, 32'h666666, EQUAL, 1'b1, 1'b0, 1'b0));
    records.push_back(cell_record(3, 0, -5, LESS, 1'b1, 1'b1, 1'b0));
    records.push_back(cell_record(3, 0, 0, LESS, 1'b1, 1'b0, 1'b0));
    send_bin(records, 14'h501);
    expect_sent(base + 1, 0, 1'b0, "LESS at the far plane on a clear cell");
    expect_sent(base + 1, 1, 1'b1, "LEQUAL clamped to the far plane on a clear cell");
    expect_sent(base + 1, 3, 1'b1, "LEQUAL at the depth of a pre-pass");
    expect_sent(base + 1, 4, 1'b0, "LESS at the depth of a pre-pass");
    expect_sent(base + 1, 5, 1'b1, "EQUAL at the depth of a pre-pass");
    expect_sent(base + 1, 7, 1'b0, "LESS at depth 0 after a clamped write");

    // Try every state at every level, with full and partial coverage
    bin_number = base + 2;
    for (int level = 0; level < 5; level++) begin
      for (int state = 0; state < 64; state++) begin
        for (int coverage = 0; coverage < 2; coverage++) begin
          int func = state % 8;
          bit test = state[3];
          bit write = state[4];
          bit discard = state[5];
          int z = levels[level];
          int cx;
          int cy;
          logic [303:0] rec;
          slot = scenario % 48;
          cx = (7 * slot) % 32;
          cy = (5 * slot + slot / 32) % 16;

          if (level != 1) setup.push_back(cell_record(cx, cy, (level == 0) ? 0 : 32'h800000, LESS, 1'b1, 1'b1, 1'b0));

          // Build the tested primitive with its minimum at the level
          if (level == 0) rec = cell_record(cx, cy, 0, func, test, write, discard);
          else if (level == 1) rec = cell_record(cx, cy, 32'hFFFFFF + 40, func, test, write, discard);
          else if (level == 2) rec = rec_plane(cell_record(cx, cy, 0, func, test, write, discard), 2, 0, z - 2 * (64 * cx + 2));
          else if (level == 3) rec = rec_plane(cell_record(cx, cy, 0, func, test, write, discard), 0, 3, z - 3 * (64 * cy + 2));
          else rec = rec_plane(cell_record(cx, cy, 0, func, test, write, discard), -1, 0, z + 1 * (64 * cx + 14 + 48));
          if (coverage == 1) rec = rec_edge(rec, 0, 1, 0, -(64 * cx + 8));
          tests.push_back(rec);

          // Read the bound back with probes
          probes.push_back(cell_record(cx, cy, 32'hFFFFFE, LESS, 1'b1, 1'b0, 1'b0));
          probes.push_back(cell_record(cx, cy, (level == 0) ? 0 : 32'h800000, LESS, 1'b1, 1'b0, 1'b0));
          probes.push_back(cell_record(cx, cy, 32'h800000 + 200, LEQUAL, 1'b1, 1'b0, 1'b0));

          scenario++;
          if (scenario % 48 == 0) begin
            records.delete();
            if (bin_number % 2 == 0) begin
              foreach (setup[i]) records.push_back(setup[i]);
              foreach (tests[i]) records.push_back(tests[i]);
              foreach (probes[i]) records.push_back(probes[i]);
            end else begin
              int p = 0;
              int s = 0;
              for (int i = 0; i < tests.size(); i++) begin
                int cx_i = tests[i][250:246];
                int cy_i = tests[i][259:256];
                if (s < setup.size() && setup[s][250:246] == cx_i && setup[s][259:256] == cy_i) records.push_back(setup[s++]);
                records.push_back(tests[i]);
                for (int k = 0; k < 3; k++) records.push_back(probes[p++]);
              end
            end
            send_bin(records, 14'h510 + bin_number);
            bin_number++;
            setup.delete();
            tests.delete();
            probes.delete();
          end
        end
      end
    end
    if (tests.size() != 0) begin
      records.delete();
      foreach (setup[i]) records.push_back(setup[i]);
      foreach (tests[i]) records.push_back(tests[i]);
      foreach (probes[i]) records.push_back(probes[i]);
      send_bin(records, 14'h510 + bin_number);
    end
    $display("PROGRESS depth_states: %0d scenarios queued", scenario);
    disp_stall_percent = 20;
    wait_drain();
    disp_stall_percent = 5;
    sample_depth_sweep();
    pixel_sweep();
    clamp_sweep();
    store_sweep();
    check_expectations();
  endtask

  task automatic run_disp_stall();
    logic [303:0] records[$];
    for (int b = 0; b < 5; b++) begin
      records.delete();
      for (int i = 0; i < 256; i++)
        records.push_back(cell_record((5 * i + b) % 32, (3 * i + b) % 16, 32'h300000 + ((i * 37) % 251) * 32'h1000, LESS, 1'b1,
                                      1'b1, 1'b0));
      send_bin(records, 14'h600 + b);
    end

    // Hold the shading cores off across two bin tests
    disp_hold = 1'b1;
    while (model.bins_closed < 3) @(posedge clk);
    wait_cycles(2500);
    $display("PROGRESS disp_stall: %0d bins closed, %0d bins waiting, releasing disp_ready", model.bins_closed,
             expected_bins.size());
    if (closed_bins[0].first_word >= 0) fail("word moved while disp_ready was low");
    disp_hold = 1'b0;

    // Stall again in the middle of a bin
    while (!(closed_bins.exists(2) && closed_bins[2].first_word >= 0)) @(posedge clk);
    wait_cycles(40);
    disp_hold = 1'b1;
    wait_cycles(1200);
    disp_hold = 1'b0;
    disp_stall_percent = 60;
    wait_drain();

    // Add heavy random stalls and binner gaps
    for (int b = 0; b < 6; b++) random_bin((b == 2) ? 0 : stimulus.range(20, 90), 14'h610 + b);
    disp_stall_percent = 85;
    bin_gap_percent = 30;
    wait_drain();

    empty_bin_mix();
  endtask

  // Release rst_n so that r1 falls on or between axi_clk edges
  task automatic pulse_core_reset(input bit axi_aligned, input int low_cycles);
    logic [31:0] scratch_value;
    @(negedge clk);
    rst_n = 1'b0;
    bin_queue.delete();
    overflow_ref = 1'b0;
    overflow_change = cycle;
    $display("PROGRESS %0.3f ns: rst_n low with %0d bins in dispatch and %0d waiting for it", $realtime, sb_in_bin,
             expected_bins.size());

    // Use the registers during the core reset
    scratch_value = 32'h5A00_0000 | cycle[15:0];
    write_reg(ADDR_SCRATCH, scratch_value);
    expect_reg(ADDR_SCRATCH, scratch_value, "SCRATCH written during rst_n");
    expect_reg(ADDR_CTRL, {31'b0, bypass_now}, "CTRL during rst_n");
    wait_cycles(6);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS during rst_n");
    check_counters();
    wait_cycles(low_cycles);

    // Queue a bin so that bin_valid is up in the first cycle after reset
    random_bin(stimulus.range(1, 12), 14'h700 + cycle[5:0]);
    while ((axi_clk == 1'b0) != axi_aligned) @(negedge clk);
    rst_n = 1'b1;
    $display("PROGRESS %0.3f ns: rst_n high", $realtime);
    check_counter(ADDR_PRIM_COUNT, "PRIM_COUNT after rst_n");
  endtask

  task automatic pulse_axi_reset(input int kind);
    logic [31:0] data;
    logic [1:0] resp;
    int release_edge;
    set_bypass(1'b1);
    write_reg(ADDR_SCRATCH, 32'hCAFE_F00D);

    // Leave an access in progress
    fork
      begin
        if (kind == 0) axi_write(ADDR_SCRATCH, 32'h1111_2222, 4'hF, 1, resp);
        else begin
          rready_hold = 1'b1;
          axi_read(ADDR_ID, data, resp);
        end
      end
      begin
        step_off_edge();
        repeat (2) @(posedge axi_clk);
        #(period_ns / 2.0);
        axi_rst_n = 1'b0;
        record_bypass(1'b0);
        if (kind == 0) $display("PROGRESS %0.3f ns: axi_rst_n low with a write in progress", $realtime);
        else $display("PROGRESS %0.3f ns: axi_rst_n low with a read in progress", $realtime);
      end
    join
    if (resp != RESP_DROPPED) fail("access in progress was not dropped by axi_rst_n");
    rready_hold = 1'b0;
    step_off_edge();
    repeat (6) @(posedge axi_clk);
    #(period_ns / 2.0);
    axi_rst_n = 1'b1;
    release_edge = axi_edge;
    $display("PROGRESS %0.3f ns: axi_rst_n high", $realtime);

    // Read in the first cycle after the reset ends
    axi_read(ADDR_CTRL, data, resp);
    if (last_ar_edge != release_edge + 2) fail($sformatf("read after axi_rst_n taken %0d edges after release", last_ar_edge - release_edge + 1));
    if (data != 0 || resp != RESP_OKAY) fail($sformatf("CTRL after axi_rst_n read %08h", data));
    expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after axi_rst_n");
  endtask

  task automatic run_resets();
    disp_stall_percent = 20;
    bin_gap_percent = 10;
    axi_ready_stall_percent = 20;
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 10; b++) random_bin(random_size() % 60, 14'h680 + b);
      axi_background = 1'b1;
      while (model.bins_closed < 4) @(posedge clk);
      wait_cycles(30 + 37 * round);
      axi_background = 1'b0;
      wait_axi_idle();
      if (round == 1) begin
        set_bypass(1'b1);
        for (int i = 0; i < 3000 && !sb_in_bin; i++) @(posedge clk);
      end
      pulse_core_reset(round == 0, 5 + round * 7);
      for (int b = 0; b < 4; b++) random_bin(random_size() % 40, 14'h6A0 + b);
      wait_drain();
      check_counters();
      set_bypass(1'b0);
    end

    // Reset AXI4-Lite alone while the core keeps going
    for (int kind = 0; kind < 2; kind++) begin
      for (int b = 0; b < 8; b++) random_bin(random_size() % 50, 14'h6C0 + b);
      while (model.bins_closed < 2) @(posedge clk);
      pulse_axi_reset(kind);
      axi_background = 1'b1;
      wait_drain();
      axi_background = 1'b0;
      wait_axi_idle();
      check_counters();
    end

    // Reset both domains together
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("PROGRESS %0.3f ns: rst_n and axi_rst_n low", $realtime);
    record_bypass(1'b0);
    bin_queue.delete();
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    random_bin(5, 14'h6F0);
    wait_drain();
    expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after both resets");

    disp_stall_percent = 0;
    bin_gap_percent = 0;
    axi_ready_stall_percent = 0;
    full_pipeline_resets();
  endtask

  // Bursts into an empty block
  task automatic back_to_back_bursts();
    logic [303:0] records[$];
    int stalls;
    int bin_total;
    for (int round = 0; round < 10; round++) begin
      bin_total = (round % 3 == 2) ? 1 : 2;
      for (int b = 0; b < bin_total; b++) begin
        int size = stimulus.range(1, 8);
        records.delete();
        for (int i = 0; i < size; i++) begin
          if (i % 2 == 0) records.push_back(random_occluder());
          else records.push_back(random_triangle(0));
        end
        if (round == 4 && b == 1) records.delete();
        send_bin(records, 14'h800 + 2 * round + b);
      end
      disp_stall_percent = (round >= 6) ? 50 : 0;
      stalls = bin_stall_cycles;
      step_off_edge();
      while (bin_queue.size() != 0 || bin_valid) @(posedge clk);
      stalls = bin_stall_cycles - stalls;
      if (stalls != 0) fail($sformatf("round %0d: bin_ready low for %0d cycles into an empty block", round, stalls));
      wait_drain();
      $display("PROGRESS bin_boundary burst %0d: %0d bins, first word %0d cycles after the first record", round, bin_total,
               closed_bins[model.bins_closed - bin_total].first_word - closed_bins[model.bins_closed - bin_total].first_accept);
    end
  endtask

  task automatic run_test_modes();
    logic [303:0] records[$];
    logic [63:0] words[$];
    int bin_number;

    // Run traffic with scan_clk toggling
    disp_stall_percent = 20;
    bin_gap_percent = 10;
    for (int b = 0; b < 6; b++) random_bin(random_size() % 60, 14'hC00 + b);
    wait_drain();
    disp_stall_percent = 0;
    bin_gap_percent = 0;
    check_counters();

    // Queue twelve survivors behind a held dispatch link
    for (int i = 0; i < 12; i++) records.push_back(cell_record((5 * i) % 32, i % 16, 32'h400000 + i, LESS, 1'b1, 1'b1, 1'b0));
    bin_number = model.bins_closed;
    disp_hold = 1'b1;
    send_bin(records, 14'hC10);
    while (model.bins_closed == bin_number) @(posedge clk);
    wait_cycles(200);
    closed_bins[bin_number].words(bypass_now, words);
    if (!disp_valid || disp_data != words[0]) fail("first word of the held bin not presented");

    // Enter shift mode with scan_clk stopped
    scan_clk_run = 1'b0;
    wait (scan_clk == 1'b0);
    wait_cycles(2);
    // Raise test_mode before scan_en: a netlist with scan flops would shift on the functional clock otherwise.
    test_hold = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    scan_en = 1'b1;
    $display("PROGRESS %0.3f ns: test_mode and scan_en high, scan_clk stopped", $realtime);
    expect_quiet(10, "in shift mode with scan_clk stopped");

    // Present work to both domains
    disp_ready = 1'b1;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = ADDR_SCRATCH;
    s_axi_wdata = 32'h5CA9_0001;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    expect_quiet(10, "with requests waiting and every clock stopped");

    // Capture to clk, to axi_clk, and to clk again
    capture_round(1'b0, 0, words);
    capture_round(1'b1, 2, words);
    capture_round(1'b0, 2, words);

    // Return to functional mode
    // Lower both resets first: test mode bypasses the synchronizers, so the logic takes them at once.
    disp_ready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    bin_queue.delete();
    record_bypass(1'b0);
    disp_hold = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(8);
    scan_en = 1'b0;
    capture_sel = 1'b0;
    test_hold = 1'b0;
    scan_clk_run = 1'b1;
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("PROGRESS %0.3f ns: functional mode, both resets released", $realtime);

    // Check the registers and traffic after the return
    wait_cycles(12);
    expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after the test modes");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after the test modes");
    for (int b = 0; b < 4; b++) random_bin(random_size() % 60, 14'hC20 + b);
    wait_drain();
  endtask

  task automatic run_bin_sizes();
    logic [303:0] records[$];
    int sizes[4] = '{0, 1, 255, 256};
    int base = model.bins_closed;
    check_status(0);
    foreach (sizes[s]) begin
      records.delete();
      for (int i = 0; i < sizes[s]; i++) records.push_back((i % 4 == 0) ? random_occluder() : random_triangle(0));
      send_bin(records, 14'h900 + s);
    end

    // Send bin_empty without bin_last
    bin_queue.push_back(bin_word(random_triangle(0), 1'b0, 1'b1, 14'h910));
    wait_drain();
    check_status(0);
    if (closed_bins[base + 4].count != 0) fail("bin_empty without bin_last did not end an empty bin");

    // Send 257 records without bin_last, then a closing one
    for (int i = 0; i < 258; i++) bin_queue.push_back(bin_word((i % 3 == 0) ? random_occluder() : random_triangle(0), i == 257, 1'b0, 14'h920 + i / 256));
    wait_drain();
    if (closed_bins[base + 5].count != 256 || closed_bins[base + 6].count != 2) fail("bin of 257 records not split after 256");
    check_status(0);
    write_reg(ADDR_STATUS, 32'h1, 4'b1110);
    check_status(0);
    overflow_ref = 1'b0;
    overflow_change = cycle;
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF, 4'b0001);
    check_status(0);

    // Close a full bin with bin_last, which sets no overflow
    for (int i = 0; i < 256; i++) bin_queue.push_back(bin_word(random_triangle(0), i == 255, 1'b0, 14'h930));
    wait_drain();
    check_status(0);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] resp;
    logic [303:0] records[$];
    logic [11:0] unmapped[4] = '{12'h020, 12'h024, 12'h400, 12'hFFC};

    // Read the register map
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_ID | 12'h3, ID_VALUE, "ID with low address bits set");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL reset value");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS reset value");
    expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH reset value");
    expect_reg(ADDR_COUNT_CLEAR, 32'h0, "COUNT_CLEAR reads zero");
    check_counters();

    // Write with byte strobes and in every order
    for (int order = 0; order < 3; order++) begin
      axi_write(ADDR_SCRATCH, 32'h1234_5678 + order, 4'hF, order, resp);
      if (resp != RESP_OKAY) fail("SCRATCH write response");
      expect_reg(ADDR_SCRATCH, 32'h1234_5678 + order, $sformatf("SCRATCH after write order %0d", order));
    end
    write_reg(ADDR_SCRATCH, 32'hAABB_CCDD, 4'b0101);
    expect_reg(ADDR_SCRATCH, 32'h12BB_56DD, "SCRATCH bytes 0 and 2");
    write_reg(ADDR_SCRATCH, 32'h0102_0304, 4'b1010);
    expect_reg(ADDR_SCRATCH, 32'h01BB_03DD, "SCRATCH bytes 1 and 3");
    write_reg(ADDR_SCRATCH | 12'h2, 32'hFFFF_FFFF, 4'b0000);
    expect_reg(ADDR_SCRATCH, 32'h01BB_03DD, "SCRATCH with no strobe");
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL without byte 0 strobe");
    record_bypass(1'b1);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(ADDR_CTRL, 32'h1, "CTRL upper bits");
    set_bypass(1'b0);

    // Try unmapped and read-only addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp != RESP_SLVERR || data != 0) fail($sformatf("read of unmapped %03h gave %08h response %0d", unmapped[i], data, resp));
      write_reg(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    expect_reg(ADDR_SCRATCH, 32'h01BB_03DD, "SCRATCH after unmapped writes");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    write_reg(ADDR_ID, 32'h0, 4'hF, RESP_OKAY);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    write_reg(ADDR_BIN_COUNT, 32'h55, 4'hF, RESP_OKAY);
    write_reg(ADDR_PRIM_COUNT, 32'h55, 4'hF, RESP_OKAY);
    write_reg(ADDR_SURVIVOR_COUNT, 32'h55, 4'hF, RESP_OKAY);
    check_counters();

    // Read and write one register on one edge
    for (int round = 0; round < 3; round++) begin
      old_value = 32'h0BAD_0000 + round;
      write_reg(ADDR_SCRATCH, old_value);
      fork
        axi_write(ADDR_SCRATCH, 32'h600D_0000 + round, 4'hF, 0, resp);
        axi_read(ADDR_SCRATCH, data, resp);
      join
      if (data != old_value) fail($sformatf("read beside a write returned %08h, expected the old %08h", data, old_value));
      expect_reg(ADDR_SCRATCH, 32'h600D_0000 + round, "SCRATCH after a write beside a read");
    end
    axi_overlap();

    // Change cull_bypass between bins of traffic
    axi_ready_stall_percent = 30;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase % 2 == 1) set_bypass(1'b1);
      else set_bypass(1'b0);
      for (int b = 0; b < 3; b++) random_bin(stimulus.range(0, 30), 14'hA00 + 4 * phase + b);
      disp_stall_percent = 30;
      axi_background = 1'b1;
      wait_drain();
      axi_background = 1'b0;
      wait_axi_idle();
      check_counters();
      check_status(0);
    end

    // Write cull_bypass while a bin is in dispatch
    set_bypass(1'b0);
    records.delete();
    for (int i = 0; i < 60; i++) records.push_back(cell_record(i % 32, i / 32, 32'h500000 + ((i % 3 == 0) ? 32'h100000 : 0), (i % 5 == 0) ? LESS : LEQUAL, 1'b1, 1'b1, 1'b0));
    for (int i = 0; i < 60; i++) records.push_back(cell_record(i % 32, i / 32, 32'h700000, LESS, 1'b1, 1'b0, 1'b0));
    send_bin(records, 14'hA40);
    send_bin(records, 14'hA41);
    send_bin(records, 14'hA42);
    disp_stall_percent = 0;
    disp_hold = 1'b1;
    while (expected_bins.size() < 2) @(posedge clk);
    disp_hold = 1'b0;
    while (!sb_in_bin) @(posedge clk);
    wait_cycles(3);
    disp_hold = 1'b1;
    wait_cycles(4);
    check_status(1);
    set_bypass(1'b1);
    wait_cycles(30);
    disp_hold = 1'b0;
    wait_drain();
    if (closed_bins[model.bins_closed - 3].bypass_used) fail("bin in dispatch changed to cull_bypass");
    if (!closed_bins[model.bins_closed - 1].bypass_used) fail("cull_bypass not used by a later bin");
    set_bypass(1'b0);

    // Clear the counters against traffic
    for (int b = 0; b < 4; b++) random_bin(stimulus.range(5, 40), 14'hA50 + b);
    while (model.bins_closed < 2) @(posedge clk);
    clear_counts();
    check_counters();
    wait_drain();
    check_counters();
    write_reg(ADDR_COUNT_CLEAR, 32'h1, 4'b1110);
    check_counters();
    clear_counts();
    check_counters();
    expect_reg(ADDR_COUNT_CLEAR, 32'h0, "COUNT_CLEAR reads zero after a clear");
  endtask

  task automatic run_random();
    int bin_total = 26;
    disp_stall_percent = 30;
    bin_gap_percent = 25;
    axi_ready_stall_percent = 25;
    axi_background = 1'b1;
    for (int b = 0; b < bin_total; b++) random_bin(random_size(), 14'hB00 + b);
    fork
      begin
        // Add bursts of long stalls
        for (int i = 0; i < 6; i++) begin
          wait_cycles(stimulus.range(500, 2500));
          disp_hold = 1'b1;
          wait_cycles(stimulus.range(100, 700));
          disp_hold = 1'b0;
        end
      end
      wait_drain();
    join
    wait_drain();
    axi_background = 1'b0;
    wait_axi_idle();
  endtask

  // Case replay from the model's files
  task automatic run_cases();
    string names[$];
    string line;
    bit in_cases = 1'b0;
    int file;
    logic [319:0] bin_words[0:511];
    logic [63:0] disp_words[0:511];
    logic [31:0] counts[0:6];
    logic [31:0] data;

    // Names stand in double back quotes at the start of the lines under the Cases heading
    file = $fopen("tests/cases/README.rst", "r");
    if (file == 0) begin
      fail("tests/cases/README.rst not found");
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 5 && line.substr(0, 4) == "Cases") in_cases = 1'b1;
      else if (in_cases && line.len() > 4 && line.substr(0, 1) == "``") begin
        int i = 0;
        while (i + 1 < line.len()) begin
          if (line.substr(i, i + 1) == "``") begin
            int j = i + 2;
            while (j + 1 < line.len() && line.substr(j, j + 1) != "``") j++;
            names.push_back(line.substr(i + 2, j - 1));
            i = j + 2;
          end else i++;
        end
      end
    end
    $fclose(file);
    if (names.size() == 0) fail("no case listed in tests/cases/README.rst");
    $display("PROGRESS cases: %0d listed", names.size());

    foreach (names[n]) begin
      for (int i = 0; i < 7; i++) counts[i] = 'x;
      $readmemh({"tests/cases/", names[n], ".count.hex"}, counts);
      if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[0] > 512 || counts[1] > 512) begin
        fail($sformatf("case %s: bad count file", names[n]));
        continue;
      end
      $readmemh({"tests/cases/", names[n], ".bin.hex"}, bin_words, 0, counts[0] - 1);
      if (counts[1] != 0) $readmemh({"tests/cases/", names[n], ".disp.hex"}, disp_words, 0, counts[1] - 1);

      // Clear the counters and set cull_bypass for each case
      clear_counts();
      if (counts[2][0] != bypass_now) set_bypass(counts[2][0]);
      if (overflow_ref) begin
        overflow_ref = 1'b0;
        overflow_change = cycle;
        write_reg(ADDR_STATUS, 32'h1, 4'h1);
      end
      case_mode = 1'b1;
      for (int i = 0; i < counts[1]; i++) case_expected.push_back(disp_words[i]);
      for (int i = 0; i < counts[0]; i++) bin_queue.push_back(bin_words[i]);
      disp_stall_percent = (n % 2) * 30;
      bin_gap_percent = (n % 3) * 15;
      wait_drain();
      if (case_expected.size() != 0) fail($sformatf("case %s: %0d words never arrived", names[n], case_expected.size()));
      case_expected.delete();
      case_mode = 1'b0;
      expect_reg(ADDR_BIN_COUNT, counts[4], {"BIN_COUNT after case ", names[n]});
      expect_reg(ADDR_PRIM_COUNT, counts[5], {"PRIM_COUNT after case ", names[n]});
      expect_reg(ADDR_SURVIVOR_COUNT, counts[6], {"SURVIVOR_COUNT after case ", names[n]});
      read_reg(ADDR_STATUS, data);
      if (data[0] != counts[3][0]) fail($sformatf("case %s: STATUS.overflow %0b, case file has %0b", names[n], data[0], counts[3][0]));
      $display("PROGRESS case %s: %0d binner words, %0d dispatch words", names[n], counts[0], counts[1]);
    end
    if (bypass_now) set_bypass(1'b0);
  endtask

  // Closing checks in an idle block
  task automatic final_checks();
    disp_stall_percent = 0;
    bin_gap_percent = 0;
    disp_hold = 1'b0;
    axi_background = 1'b0;
    wait_drain();
    wait_axi_idle();
    expect_reg(ADDR_ID, ID_VALUE, "ID at the end");
    check_counters();
    check_status(0);
    if (disp_valid) fail("disp_valid high in an idle block");
  endtask

  // Main sequence
  initial begin : main
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    stimulus = new(seed);
    link_rng = new(seed * 7 + 3);
    axi_rng = new(seed * 13 + 5);
    bypass_cycle.push_back(0);
    bypass_value.push_back(1'b0);

    // Reset both domains
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    $display("PROGRESS run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(posedge clk);

    case (test_name)
      "virus": run_virus();
      "cells": run_cells();
      "multibin": run_multibin();
      "bin_boundary": run_bin_boundary();
      "depth_states": run_depth_states();
      "disp_stall": run_disp_stall();
      "resets": run_resets();
      "test_modes": run_test_modes();
      "bin_sizes": run_bin_sizes();
      "axi": run_axi();
      "random": run_random();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    end_run();
  end

endmodule
