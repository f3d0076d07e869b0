// Top scan shift bench

`timescale 1ns / 1ps

module euphorbia_hiz_shift_tb;

  logic        scan_clk;
  logic        clk;
  logic        axi_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_checker #(
    .CHAINS (16)
  ) u_checker (
    .shift_clk (scan_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run the functional clocks for the capture clock controllers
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

  // Hold the functional inputs still in shift mode
  euphorbia_hiz u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .capture_sel   (1'b0),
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
