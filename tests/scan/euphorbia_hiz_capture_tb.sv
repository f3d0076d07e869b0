// Top capture bench

`timescale 1ns / 1ps

module euphorbia_hiz_capture_tb;

  localparam int    CHAINS         = 16;
  localparam int    MAX_LENGTH     = 4096;
  localparam real   CLK_PERIOD     = 0.714;
  localparam real   AXI_PERIOD     = 1.428;
  localparam real   SHIFT_PERIOD   = 10.0;
  // Every scan-enable pin may see the fall of scan_en up to this much later than the controllers,
  // so no root pulse may come sooner.
  localparam real   SCAN_EN_SPREAD = 10.0;
  localparam int    CLK_DELAY      = 16;
  localparam int    AXI_DELAY      = 8;
  localparam int    SCENARIOS      = 8;

  logic               clk;
  logic               axi_clk;
  logic               scan_clk;
  logic               scan_en;
  logic               capture_sel;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  // Chains as read from the order file
  int    length [CHAINS];
  string domains [CHAINS];
  int    longest;

  // Loaded bits of the scenario under capture and of the one loading
  logic  loaded [CHAINS][MAX_LENGTH];
  logic  loading [CHAINS][MAX_LENGTH];

  // Root clock monitors
  wire   clk_root = u_dut.\u_clk_ctrl.u_root_mux.u_mux .Y;
  wire   axi_clk_root = u_dut.\u_axi_clk_ctrl.u_root_mux.u_mux .Y;
  int    clk_pulses;
  int    axi_pulses;
  real   clk_first;
  real   axi_first;
  real   clk_narrowest;
  real   axi_narrowest;
  real   clk_rise;
  real   axi_rise;

  int    passed;
  int    failed;

  // Run clk, and axi_clk rising on every other rising edge of clk
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(CLK_PERIOD / 2);
    forever begin
      axi_clk = !axi_clk;
      #(AXI_PERIOD / 2);
    end
  end

  // Count root pulses and their widths
  always @(posedge clk_root) begin
    clk_pulses++;
    clk_rise = $realtime;
    if (clk_first < 0) begin
      clk_first = $realtime;
    end
  end

  always @(negedge clk_root) begin
    if ($realtime - clk_rise < clk_narrowest) begin
      clk_narrowest = $realtime - clk_rise;
    end
  end

  always @(posedge axi_clk_root) begin
    axi_pulses++;
    axi_rise = $realtime;
    if (axi_first < 0) begin
      axi_first = $realtime;
    end
  end

  always @(negedge axi_clk_root) begin
    if ($realtime - axi_rise < axi_narrowest) begin
      axi_narrowest = $realtime - axi_rise;
    end
  end

  task automatic clear_monitors();
    clk_pulses = 0;
    axi_pulses = 0;
    clk_first = -1.0;
    axi_first = -1.0;
    clk_narrowest = 1.0e9;
    axi_narrowest = 1.0e9;
  endtask

  task automatic judge(string what, bit good);
    if (good) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  // Shift one new load in while the last one comes out
  task automatic shift(bit check, string captured);
    int wrong [CHAINS];
    int changed [CHAINS];
    int unknown [CHAINS];
    int kept_total;
    int kept_wrong;
    int captured_total;
    int captured_changed;
    int captured_unknown;
    kept_total = 0;
    captured_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      changed[chain] = 0;
      unknown[chain] = 0;
      for (int position = 0; position < longest; position++) begin
        loading[chain][position] = logic'($urandom_range(1));
      end
    end
    clear_monitors();
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = loading[chain][cycle];
      end
      #3;

      // Compare the bit that left position length - cycle at the capture
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (check && cycle < length[chain]) begin
          logic expected;
          byte domain;
          expected = loaded[chain][longest - length[chain] + cycle] ^ logic'(length[chain] % 2);
          domain = domains[chain][length[chain] - cycle - 1];
          if (domain == captured[0]) begin
            if (scan_out[chain] !== expected) begin
              changed[chain]++;
            end
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end
            captured_total++;
          end else begin
            if (scan_out[chain] !== expected) begin
              wrong[chain]++;
            end
            kept_total++;
          end
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1;
    end
    judge($sformatf("%0d shift pulses at each root, %0d at clk_root and %0d at axi_clk_root", longest, clk_pulses,
                    axi_pulses), clk_pulses == longest && axi_pulses == longest);
    if (check) begin
      kept_wrong = 0;
      captured_changed = 0;
      captured_unknown = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        kept_wrong += wrong[chain];
        captured_changed += changed[chain];
        captured_unknown += unknown[chain];
      end
      judge($sformatf("%0d bits of the unpulsed domain unloaded as loaded, %0d wrong", kept_total, kept_wrong),
            kept_wrong == 0 && kept_total > 0);
      $display("  note: %0d of %0d bits of the pulsed domain changed by the capture, %0d unknown", captured_changed,
               captured_total, captured_unknown);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < longest; position++) begin
        loaded[chain][position] = loading[chain][position];
      end
    end
  endtask

  // Lower scan enable, let the controllers pulse, raise it again
  task automatic capture(bit select, bit axi_phase, real gap);
    real fall;
    real settle;
    capture_sel = select;
    #(gap);

    // Lower scan enable just after a clk edge on which axi_clk rises, or on which it does not
    @(posedge clk);
    #0.1;
    if (axi_clk !== axi_phase) begin
      @(posedge clk);
      #0.1;
    end
    clear_monitors();
    scan_en = 1'b0;
    fall = $realtime;
    #(40 * CLK_PERIOD);
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    if (select) begin
      settle = AXI_DELAY * AXI_PERIOD;
      judge($sformatf("axi_clk_root: %0d pulses, clk_root: %0d", axi_pulses, clk_pulses),
            axi_pulses == 2 && clk_pulses == 0);
      judge($sformatf("first axi_clk_root pulse %.3f ns after scan_en fell, at least %.3f", axi_first - fall, settle),
            axi_first - fall >= settle && axi_first - fall >= SCAN_EN_SPREAD);
      judge($sformatf("narrowest axi_clk_root pulse %.3f ns", axi_narrowest), axi_narrowest >= AXI_PERIOD / 2 - 0.01);
    end else begin
      settle = CLK_DELAY * CLK_PERIOD;
      judge($sformatf("clk_root: %0d pulses, axi_clk_root: %0d", clk_pulses, axi_pulses),
            clk_pulses == 2 && axi_pulses == 0);
      judge($sformatf("first clk_root pulse %.3f ns after scan_en fell, at least %.3f", clk_first - fall, settle),
            clk_first - fall >= settle && clk_first - fall >= SCAN_EN_SPREAD);
      judge($sformatf("narrowest clk_root pulse %.3f ns", clk_narrowest), clk_narrowest >= CLK_PERIOD / 2 - 0.01);
    end
  endtask

  // Read the chain lengths and the domain of each position
  initial begin
    string file_name;
    int file;
    int chain;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %s\n", chain, length[index], domains[index]) != 3 || chain != index
          || domains[index].len() != length[index] || length[index] > MAX_LENGTH) begin
        $fatal(1, "chain file %s has no line for chain %0d", file_name, index);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
    $fclose(file);
  end

  // Run each scenario: load, capture, unload while the next loads
  initial begin
    bit  select;
    bit  axi_phase;
    real gap;
    void'($urandom(7));
    passed = 0;
    failed = 0;
    scan_clk = 1'b0;
    scan_en = 1'b1;
    capture_sel = 1'b0;
    scan_in = '0;
    #1;
    $display("Loading the first pattern, %0d cycles", longest);
    shift(1'b0, "");
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      select = scenario[0];
      axi_phase = scenario[1];
      gap = scenario[2] ? 9.0 : 1.0;
      $display("Scenario %0d: capture_sel %0d, axi_clk %s on the clk edge before scan_en falls, %.0f ns after the last shift",
               scenario, select, axi_phase ? "rising" : "low", gap);
      capture(select, axi_phase, gap);
      shift(1'b1, select ? "a" : "c");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d capture checks failed", failed);
    end
    $finish;
  end

  // Hold the functional inputs still
  euphorbia_hiz u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .capture_sel   (capture_sel),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bin_valid     (1'b0),
    .bin_ready     (),
    .bin_data      (320'd0),
    .disp_valid    (),
    .disp_ready    (1'b0),
    .disp_data     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

endmodule
