// Tile scan shift bench

`timescale 1ns / 1ps

module hiz_tile_shift_tb;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_checker #(
    .CHAINS (8)
  ) u_checker (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Hold the functional inputs still in shift mode
  hiz_tile u_dut (
    .clk        (clk),
    .rst        (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rec_valid  (1'b0),
    .rec_first  (1'b0),
    .rec_parity (1'b0),
    .rec_index  (8'd0),
    .rec_data   (304'd0),
    .rec_credit (),
    .res_valid  (),
    .res_parity (),
    .res_index  (),
    .res_mask   (),
    .tile_id    (3'd0)
  );

endmodule
