// Edge evaluation

module edge_eval #(
  parameter int SAMPLES  = 64,
  parameter int PASSES   = 1,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                slot_valid,
  input  logic                slot_first,
  input  logic [TAG_BITS-1:0] slot_tag,
  input  logic                slot_pass,
  input  logic [5:0]          slot_cell,
  input  logic signed [15:0]  edge_a [3],
  input  logic signed [15:0]  edge_b [3],
  input  logic signed [24:0]  edge_origin [3][4],
  output logic [SAMPLES-1:0]  covered,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                out_full,
  output logic                out_any
);

  localparam int PIXELS = SAMPLES / 4;

  // Cell origin in the region, in pixels
  logic [4:0] step_x;
  logic [4:0] step_y;

  assign step_x = {slot_cell[2:0], 2'b00};

  if (PASSES == 2) begin : g_two_passes
    assign step_y = {slot_cell[5:3], slot_pass, 1'b0};
  end else begin : g_one_pass
    assign step_y = {slot_cell[5:3], 2'b00};
  end

  // E1: cell values and pixel offsets
  logic                valid_e1;
  logic [TAG_BITS-1:0] tag_e1;
  logic signed [18:0]  cell_value [3][4];
  logic signed [18:0]  pixel_offset [3][1:PIXELS-1];
  logic signed [18:0]  next_cell_value [3][4];
  logic signed [18:0]  next_pixel_offset [3][1:PIXELS-1];

  for (genvar i = 0; i < 3; i++) begin : g_edge
    for (genvar j = 0; j < 4; j++) begin : g_sample
      logic signed [26:0] value;

      assign value = 27'(edge_origin[i][j]) + 27'(edge_a[i]) * 27'(step_x) +
                     27'(edge_b[i]) * 27'(step_y);

      // Saturate; pixel offsets stay below 2^18, so the sign survives
      always_comb begin
        if (value > 27'sd262143) begin
          next_cell_value[i][j] = 19'sd262143;
        end else if (value < -27'sd262144) begin
          next_cell_value[i][j] = -19'sd262144;
        end else begin
          next_cell_value[i][j] = value[18:0];
        end
      end
    end

    for (genvar p = 1; p < PIXELS; p++) begin : g_pixel
      assign next_pixel_offset[i][p] = 19'(edge_a[i]) * 19'(p % 4) + 19'(edge_b[i]) * 19'(p / 4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e1 <= 1'b0;
    end else begin
      valid_e1 <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_e1     <= slot_tag;
    cell_value <= next_cell_value;
  end

  // Pixel offsets change only with the primitive
  logic offset_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (slot_valid && slot_first),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int p = 1; p < PIXELS; p++) begin
        pixel_offset[i][p] <= next_pixel_offset[i][p];
      end
    end
  end

  // E2: sample signs and coverage
  for (genvar s = 0; s < SAMPLES; s++) begin : g_cover
    logic [2:0] positive;

    for (genvar i = 0; i < 3; i++) begin : g_edge
      if (s < 4) begin : g_origin
        assign positive[i] = !cell_value[i][s][18];
      end else begin : g_offset
        logic signed [19:0] sum;

        assign sum         = 20'(cell_value[i][s % 4]) + 20'(pixel_offset[i][s / 4]);
        assign positive[i] = sum >= 0;
      end
    end

    assign covered[s] = &positive;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_e1;
    end
  end

  always_ff @(posedge clk) begin
    out_tag  <= tag_e1;
    out_full <= &covered;
    out_any  <= |covered;
  end

endmodule
