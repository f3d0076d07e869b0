// Primitive record buffer

module prim_buffer (
  input  logic         clk,

  input  logic [1:0]   write_owner,
  input  logic [1:0]   write_enable,
  input  logic [7:0]   write_addr,
  input  logic [269:0] write_data,

  input  logic [1:0]   read_enable,
  input  logic [7:0]   read_addr,
  output logic [269:0] read_data
);

  logic [383:0] write_word;
  logic [7:0]   bank_addr [2];
  logic [1:0]   bank_enable;
  logic [383:0] bank_data [2];
  logic         read_select;

  // Zero-extend the record to three SRAM words
  assign write_word = {114'd0, write_data};

  // Bank ports
  assign bank_addr[0]   = write_owner[0] ? write_addr : read_addr;
  assign bank_addr[1]   = write_owner[1] ? write_addr : read_addr;
  assign bank_enable[0] = write_enable[0] || read_enable[0];
  assign bank_enable[1] = write_enable[1] || read_enable[1];

  sram_256x128 u_sram_bank0_slice0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (write_enable[0]),
    .address      (bank_addr[0]),
    .write_data   (write_word[127:0]),
    .read_data    (bank_data[0][127:0])
  );

  sram_256x128 u_sram_bank1_slice0 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (write_enable[1]),
    .address      (bank_addr[1]),
    .write_data   (write_word[127:0]),
    .read_data    (bank_data[1][127:0])
  );

  sram_256x128 u_sram_bank0_slice1 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (write_enable[0]),
    .address      (bank_addr[0]),
    .write_data   (write_word[255:128]),
    .read_data    (bank_data[0][255:128])
  );

  sram_256x128 u_sram_bank1_slice1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (write_enable[1]),
    .address      (bank_addr[1]),
    .write_data   (write_word[255:128]),
    .read_data    (bank_data[1][255:128])
  );

  sram_256x128 u_sram_bank0_slice2 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (write_enable[0]),
    .address      (bank_addr[0]),
    .write_data   (write_word[383:256]),
    .read_data    (bank_data[0][383:256])
  );

  sram_256x128 u_sram_bank1_slice2 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (write_enable[1]),
    .address      (bank_addr[1]),
    .write_data   (write_word[383:256]),
    .read_data    (bank_data[1][383:256])
  );

  // Remember the bank of this cycle's read
  always_ff @(posedge clk) begin
    if (read_enable != 2'b00) begin
      read_select <= read_enable[1];
    end
  end

  // Bank read mux
  assign read_data = read_select ? bank_data[1][269:0] : bank_data[0][269:0];

endmodule
