// Tile reset X check bench

`timescale 1ns / 1ps

module hiz_tile_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 96;
  localparam int CONTROLS     = 2;

  logic       clk;
  logic       rst;
  logic       rec_credit;
  logic       res_valid;
  logic [7:0] scan_out;

  bit         skip_reset;
  int         edges;
  int         unknown [string];
  int         passed;
  int         failed;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = !clk;
  end

  // Note an unknown control output just before each edge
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
    edges++;
    if (edges > 2) begin
      note("rec_credit", rec_credit);
      note("res_valid", res_valid);
    end
  end

  // Reset, then run idle
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst = !skip_reset;
    $display("Holding %s for %0d cycles", skip_reset ? "no reset" : "rst", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst = 1'b0;
    $display("Released rst at %.3f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);

    // Report each control output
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

  // Keep the tile in functional mode with no records
  hiz_tile u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .rec_valid  (1'b0),
    .rec_first  (1'b0),
    .rec_parity (1'b0),
    .rec_index  (8'd0),
    .rec_data   (304'd0),
    .rec_credit (rec_credit),
    .res_valid  (res_valid),
    .res_parity (),
    .res_index  (),
    .res_mask   (),
    .tile_id    (3'd0)
  );

endmodule
