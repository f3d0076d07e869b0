// Depth reduction

module depth_reduce #(
  parameter int SAMPLES  = 64,
  parameter int PASSES   = 1,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [SAMPLES-1:0]  covered,
  input  logic [23:0]         depth [SAMPLES],
  input  logic [5:0]          order,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic                in_capture,
  input  logic                in_full,
  input  logic                in_any,
  input  logic [23:0]         depth_max,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                out_full,
  output logic                out_any,
  output logic [23:0]         out_min,
  output logic [23:0]         out_max
);

  localparam int PIXELS = SAMPLES / 4;
  localparam int LEVELS = $clog2(PIXELS);

  // One compare level a stage; with two passes the root is registered and the merge takes its place
  localparam int STAGES = PASSES == 2 ? LEVELS : LEVELS - 1;

  // E2: nearest covered sample of each pixel, picked by the sample order without a compare
  logic [23:0] pixel_min [PIXELS];

  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    logic [3:0]  hit;
    logic [3:0]  pick;
    logic [23:0] nearest;

    assign hit = covered[4*p +: 4];

    assign pick[0] = hit[0] && (!hit[1] || order[0]) && (!hit[2] || order[1]) &&
                     (!hit[3] || order[2]);
    assign pick[1] = hit[1] && (!hit[0] || !order[0]) && (!hit[2] || order[3]) &&
                     (!hit[3] || order[4]);
    assign pick[2] = hit[2] && (!hit[0] || !order[1]) && (!hit[1] || !order[3]) &&
                     (!hit[3] || order[5]);
    assign pick[3] = hit[3] && (!hit[0] || !order[2]) && (!hit[1] || !order[4]) &&
                     (!hit[2] || !order[5]);

    // An uncovered pixel reads as the far plane
    always_comb begin
      nearest = hit == 4'b0000 ? 24'hFFFFFF : 24'h000000;
      for (int j = 0; j < 4; j++) begin
        nearest = nearest | ({24{pick[j]}} & depth[4*p + j]);
      end
    end

    always_ff @(posedge clk) begin
      pixel_min[p] <= nearest;
    end
  end

  // Minimum tree over the pixels; node k has children 2k and 2k+1, leaves from PIXELS
  logic [2*PIXELS-1:1][23:0] node;

  for (genvar p = 0; p < PIXELS; p++) begin : g_leaf
    assign node[PIXELS + p] = pixel_min[p];
  end

  for (genvar k = 1; k < PIXELS; k++) begin : g_node
    logic [23:0] low;

    assign low = node[2*k] < node[2*k+1] ? node[2*k] : node[2*k+1];

    if (k > 1 || PASSES == 2) begin : g_register
      logic [23:0] low_held;

      always_ff @(posedge clk) begin
        low_held <= low;
      end

      assign node[k] = low_held;
    end else begin : g_wire
      assign node[k] = low;
    end
  end

  // Slot fields alongside the tree
  logic [STAGES:0]               stage_valid;
  logic [STAGES:0][TAG_BITS-1:0] stage_tag;
  logic [STAGES:0]               stage_full;
  logic [STAGES:0]               stage_any;
  logic [STAGES:0][23:0]         stage_max;

  assign stage_valid[0] = in_valid;
  assign stage_tag[0]   = in_tag;
  assign stage_full[0]  = in_full;
  assign stage_any[0]   = in_any;
  assign stage_max[0]   = depth_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[STAGES:1] <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[STAGES:1]  <= stage_tag[STAGES-1:0];
    stage_full[STAGES:1] <= stage_full[STAGES-1:0];
    stage_any[STAGES:1]  <= stage_any[STAGES-1:0];
    stage_max[STAGES:1]  <= stage_max[STAGES-1:0];
  end

  assign out_tag = stage_tag[STAGES];

  if (PASSES == 2) begin : g_merge
    logic [STAGES:0] stage_capture;
    logic            held_full;
    logic            held_any;
    logic [23:0]     held_min;
    logic [23:0]     held_max;

    assign stage_capture[0] = in_capture;

    always_ff @(posedge clk) begin
      stage_capture[STAGES:1] <= stage_capture[STAGES-1:0];
    end

    // Hold the first pass of a cell
    always_ff @(posedge clk) begin
      if (stage_valid[STAGES] && stage_capture[STAGES]) begin
        held_full <= stage_full[STAGES];
        held_any  <= stage_any[STAGES];
        held_min  <= node[1];
        held_max  <= stage_max[STAGES];
      end
    end

    // Merge it with the second
    assign out_valid = stage_valid[STAGES] && !stage_capture[STAGES];
    assign out_full  = held_full && stage_full[STAGES];
    assign out_any   = held_any || stage_any[STAGES];
    assign out_min   = held_min < node[1] ? held_min : node[1];
    assign out_max   = held_max > stage_max[STAGES] ? held_max : stage_max[STAGES];
  end else begin : g_direct
    assign out_valid = stage_valid[STAGES];
    assign out_full  = stage_full[STAGES];
    assign out_any   = stage_any[STAGES];
    assign out_min   = node[1];
    assign out_max   = stage_max[STAGES];
  end

endmodule
