// Depth interpolation

module depth_interp #(
  parameter int SAMPLES = 64,
  parameter int PASSES  = 1
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               slot_valid,
  input  logic               slot_first,
  input  logic               slot_pass,
  input  logic [5:0]         slot_cell,
  input  logic signed [17:0] depth_a,
  input  logic signed [17:0] depth_b,
  input  logic signed [31:0] depth_origin [4],
  output logic [23:0]        depth [SAMPLES],
  output logic [5:0]         order,
  output logic [23:0]        depth_max
);

  localparam int PIXELS = SAMPLES / 4;
  localparam int TOP_ROW = PIXELS / 4 - 1;

  localparam logic signed [22:0] DEPTH_LIMIT = 23'sd1048575;

  // Cell origin in the region, in pixels
  logic [4:0] step_x;
  logic [4:0] step_y;

  assign step_x = {slot_cell[2:0], 2'b00};

  if (PASSES == 2) begin : g_two_passes
    assign step_y = {slot_cell[5:3], slot_pass, 1'b0};
  end else begin : g_one_pass
    assign step_y = {slot_cell[5:3], 2'b00};
  end

  // E1: cell depths split at bit 4, and pixel offsets
  logic signed [21:0] cell_high [4];
  logic [3:0]         cell_low [4];
  logic signed [20:0] pixel_offset [1:PIXELS-1];
  logic signed [21:0] next_cell_high [4];
  logic signed [20:0] next_pixel_offset [1:PIXELS-1];

  for (genvar j = 0; j < 4; j++) begin : g_sample
    logic signed [32:0] value;
    logic signed [28:0] high;

    assign value = 33'(depth_origin[j]) + ((33'(depth_a) * 33'(step_x) + 33'(depth_b) * 33'(step_y)) <<< 4);
    assign high  = value[32:4];

    // Saturate; pixel offsets stay below 2^20, so the clamp survives
    always_comb begin
      if (high > 29'sd2097151) begin
        next_cell_high[j] = 22'sd2097151;
      end else if (high < -29'sd2097152) begin
        next_cell_high[j] = -22'sd2097152;
      end else begin
        next_cell_high[j] = high[21:0];
      end
    end

    always_ff @(posedge clk) begin
      cell_high[j] <= next_cell_high[j];
      cell_low[j]  <= value[3:0];
    end
  end

  for (genvar p = 1; p < PIXELS; p++) begin : g_pixel
    assign next_pixel_offset[p] = 21'(depth_a) * 21'(p % 4) + 21'(depth_b) * 21'(p / 4);
  end

  // The plane is linear, so one sample of the cell, fixed for the primitive, is the farthest
  logic [1:0]         top_sample;
  logic signed [20:0] top_offset;
  logic [1:0]         next_top_sample;
  logic signed [20:0] next_top_offset;
  logic               upper_pair;
  logic               lower_pair;

  assign lower_pair = depth_origin[1] > depth_origin[0];
  assign upper_pair = depth_origin[3] > depth_origin[2];

  always_comb begin
    if (depth_origin[{1'b1, upper_pair}] > depth_origin[{1'b0, lower_pair}]) begin
      next_top_sample = {1'b1, upper_pair};
    end else begin
      next_top_sample = {1'b0, lower_pair};
    end
  end

  always_comb begin
    case ({depth_b > 0, depth_a > 0})
      2'b00:   next_top_offset = '0;
      2'b01:   next_top_offset = next_pixel_offset[3];
      2'b10:   next_top_offset = next_pixel_offset[4 * TOP_ROW];
      default: next_top_offset = next_pixel_offset[4 * TOP_ROW + 3];
    endcase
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
    pixel_offset <= next_pixel_offset;
    top_sample   <= next_top_sample;
    top_offset   <= next_top_offset;
  end

  // E2: clamped sample depths
  for (genvar s = 0; s < SAMPLES; s++) begin : g_depth
    logic signed [22:0] high;

    if (s < 4) begin : g_origin
      assign high = 23'(cell_high[s]);
    end else begin : g_offset
      assign high = 23'(cell_high[s % 4]) + 23'(pixel_offset[s / 4]);
    end

    always_comb begin
      if (high > DEPTH_LIMIT) begin
        depth[s] = 24'hFFFFFF;
      end else if (high < 0) begin
        depth[s] = 24'h000000;
      end else begin
        depth[s] = {high[19:0], cell_low[s % 4]};
      end
    end
  end

  // E2: order of the four samples of a pixel, the same in every pixel of the cell
  for (genvar j = 0; j < 3; j++) begin : g_order_first
    for (genvar k = j + 1; k < 4; k++) begin : g_order_second
      assign order[j * (5 - j) / 2 + k - 1] =
        $signed({cell_high[j], cell_low[j]}) <= $signed({cell_high[k], cell_low[k]});
    end
  end

  // E2: farthest sample depth, which counts only when every sample is covered
  logic signed [22:0] top_high;

  assign top_high = 23'(cell_high[top_sample]) + 23'(top_offset);

  always_ff @(posedge clk) begin
    if (top_high > DEPTH_LIMIT) begin
      depth_max <= 24'hFFFFFF;
    end else if (top_high < 0) begin
      depth_max <= 24'h000000;
    end else begin
      depth_max <= {top_high[19:0], cell_low[top_sample]};
    end
  end

endmodule
