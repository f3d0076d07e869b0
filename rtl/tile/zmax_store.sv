// Coarse depth store

module zmax_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [5:0]  write_cell,
  input  logic [23:0] write_value,
  input  logic [5:0]  read_cell,
  output logic [23:0] read_value
);

  logic [63:0] valid;
  logic [23:0] word [64];

  // Valid vector
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else if (write) begin
      valid[write_cell] <= 1'b1;
    end
  end

  // Words, each written through its own gate
  for (genvar k = 0; k < 64; k++) begin : g_cell
    logic        cell_clk;
    logic [23:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_cell == 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      value <= write_value;
    end

    assign word[k] = value;
  end

  // Read; a cell not written in this bin is at the far plane
  assign read_value = valid[read_cell] ? word[read_cell] : 24'hFFFFFF;

endmodule
