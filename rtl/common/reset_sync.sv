// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Pass assertion and release through two flops
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // Let the tester drive reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
