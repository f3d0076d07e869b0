// Record queue

module record_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 280
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_record,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_record,
  output logic             credit
);

  // The head register is one of the entries; the rest are held behind it
  localparam int HELD         = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(HELD);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   held_count;
  logic [WIDTH-1:0]        word [HELD];

  logic head_open;
  logic head_load;
  logic held_empty;
  logic held_write;
  logic held_read;

  assign head_open  = !head_valid || take;
  assign held_empty = held_count == '0;
  assign head_load  = head_open && (!held_empty || in_valid);
  assign held_read  = head_open && !held_empty;
  assign held_write = in_valid && !(head_open && held_empty);

  // Pointers, count and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      held_count    <= '0;
      head_valid    <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (held_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(HELD - 1) ? '0 : write_pointer + 1'b1;
      end
      if (held_read) begin
        read_pointer <= read_pointer == POINTER_BITS'(HELD - 1) ? '0 : read_pointer + 1'b1;
      end
      held_count <= held_count + (POINTER_BITS + 1)'(held_write) - (POINTER_BITS + 1)'(held_read);
      head_valid <= head_load || (head_valid && !take);
      credit     <= take;
    end
  end

  // Held entries, each written through its own gate
  for (genvar k = 0; k < HELD; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (held_write && write_pointer == POINTER_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_record;
    end

    assign word[k] = entry;
  end

  // Head register, refilled from the oldest held entry or straight from the input
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= held_empty ? in_record : word[read_pointer];
  end

endmodule
