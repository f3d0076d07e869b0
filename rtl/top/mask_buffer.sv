// Visibility mask buffer

module mask_buffer (
  input  logic        clk,

  input  logic [1:0]  write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic [1:0]  read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [7:0]  bank_addr [2];
  logic [1:0]  bank_enable;
  logic [31:0] bank_data [2];
  logic        read_select;

  // Bank ports
  assign bank_addr[0]   = write_enable[0] ? write_addr : read_addr;
  assign bank_addr[1]   = write_enable[1] ? write_addr : read_addr;
  assign bank_enable[0] = write_enable[0] || read_enable[0];
  assign bank_enable[1] = write_enable[1] || read_enable[1];

  sram_256x32 u_sram_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (write_enable[0]),
    .address      (bank_addr[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  sram_256x32 u_sram_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (write_enable[1]),
    .address      (bank_addr[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  // Remember the bank of this cycle's read
  always_ff @(posedge clk) begin
    if (read_enable != 2'b00) begin
      read_select <= read_enable[1];
    end
  end

  // Bank read mux
  assign read_data = read_select ? bank_data[1] : bank_data[0];

endmodule
