// Top reset X check bench

`timescale 1ns / 1ps

module euphorbia_hiz_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 96;
  localparam int CONTROLS     = 7;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        bin_ready;
  logic        disp_valid;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [11:0] s_axi_awaddr;
  logic [11:0] s_axi_araddr;
  logic [15:0] scan_out;

  bit          skip_core_reset;
  bit          skip_axi_reset;
  bit          checking;
  int          clk_edges;
  int          axi_edges;
  int          write_responses;
  int          read_responses;
  int          unknown [string];
  int          passed;
  int          failed;

  // Run clk, and axi_clk rising on every other rising edge of clk
  initial begin
    clk = 1'b0;
    forever #0.357 clk = !clk;
  end

  initial begin
    axi_clk = 1'b0;
    #0.357;
    forever begin
      axi_clk = !axi_clk;
      #0.714;
    end
  end

  // Note an unknown control output just before each edge of its own clock
  task automatic note(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("  %s unknown at %.3f ns", name, $realtime);
      end
      unknown[name]++;
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
    if (checking && clk_edges > 2) begin
      note("bin_ready", bin_ready);
      note("disp_valid", disp_valid);
    end
  end

  always @(posedge axi_clk) begin
    axi_edges++;
    if (checking && axi_edges > 2) begin
      note("s_axi_awready", s_axi_awready);
      note("s_axi_wready", s_axi_wready);
      note("s_axi_bvalid", s_axi_bvalid);
      note("s_axi_arready", s_axi_arready);
      note("s_axi_rvalid", s_axi_rvalid);
    end
    if (s_axi_bvalid === 1'b1) begin
      write_responses++;
    end
    if (s_axi_rvalid === 1'b1) begin
      read_responses++;
    end
  end

  // Reset both domains, then write and read SCRATCH
  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_axi_reset = $test$plusargs("skip_axi_reset");
    rst_n = skip_core_reset;
    axi_rst_n = skip_axi_reset;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 12'h01c;
    s_axi_araddr = 12'h01c;
    checking = 1'b1;
    $display("Holding rst_n %s and axi_rst_n %s for %0d clk cycles", skip_core_reset ? "high" : "low",
             skip_axi_reset ? "high" : "low", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("Released the resets at %.3f ns", $realtime);
    repeat (8) @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    $display("Writing SCRATCH");
    for (int edge_count = 0; edge_count < 32 && (s_axi_awvalid || s_axi_wvalid); edge_count++) begin
      @(posedge axi_clk);
      #0.1;
      if (s_axi_awready === 1'b1) begin
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wready === 1'b1) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    $display("Reading SCRATCH");
    for (int edge_count = 0; edge_count < 32 && s_axi_arvalid; edge_count++) begin
      @(posedge axi_clk);
      #0.1;
      if (s_axi_arready === 1'b1) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    repeat (RUN_CYCLES) @(posedge clk);

    // Report each control output
    $display("%0d write and %0d read responses seen", write_responses, read_responses);
    failed = 0;
    foreach (unknown[name]) begin
      failed++;
      $display("%s unknown on %0d edges", name, unknown[name]);
    end
    passed = CONTROLS - failed;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d control outputs unknown after reset", failed);
    end
    $finish;
  end

  // Keep the block in functional mode with the links idle
  euphorbia_hiz u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .capture_sel   (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .bin_valid     (1'b0),
    .bin_ready     (bin_ready),
    .bin_data      (320'd0),
    .disp_valid    (disp_valid),
    .disp_ready    (1'b1),
    .disp_data     (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h5a5a_a5a5),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

endmodule
