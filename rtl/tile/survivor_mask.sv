// Quadrant survivor mask

module survivor_mask (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic       in_survive,
  input  logic       in_first,
  input  logic       in_last,
  input  logic [1:0] in_quadrant,
  input  logic [7:0] in_index,
  input  logic       in_parity,
  output logic       res_valid,
  output logic       res_parity,
  output logic [7:0] res_index,
  output logic [3:0] res_mask
);

  logic [3:0] held;
  logic [3:0] cell_bit;
  logic [3:0] merged;

  assign cell_bit = in_survive ? 4'b0001 << in_quadrant : 4'b0000;
  assign merged   = (in_first ? 4'b0000 : held) | cell_bit;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held <= merged;
    end
  end

  // Result on the last slot of a primitive
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      res_parity <= in_parity;
      res_index  <= in_index;
      res_mask   <= merged;
    end
  end

endmodule
