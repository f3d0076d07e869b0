// Hierarchical-Z test tile

module hiz_tile #(
  parameter int SAMPLES_PER_STAMP = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         rec_valid,
  input  logic         rec_first,
  input  logic         rec_parity,
  input  logic [7:0]   rec_index,
  input  logic [303:0] rec_data,
  output logic         rec_credit,
  output logic         res_valid,
  output logic         res_parity,
  output logic [7:0]   res_index,
  output logic [3:0]   res_mask,
  input  logic [2:0]   tile_id
);

  localparam int PASSES = 64 / SAMPLES_PER_STAMP;

  // Slot tag: rule, index, parity, bin first, first, last, real, cell
  localparam int SLOT_TAG_BITS = 23;
  localparam int TAG_BITS      = SLOT_TAG_BITS + PASSES - 1;
  localparam int RESULT_BITS   = 13;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Q: record queue
  logic         head_valid;
  logic [279:0] head_record;
  logic         take;

  record_queue #(
    .DEPTH (8),
    .WIDTH (280)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (rec_valid),
    .in_record   ({rec_first, rec_parity, rec_index, rec_data[269:0]}),
    .take        (take),
    .head_valid  (head_valid),
    .head_record (head_record),
    .credit      (rec_credit)
  );

  // W: cell walker
  logic               slot_valid;
  logic               slot_first;
  logic               slot_last;
  logic               slot_bin_first;
  logic               slot_real;
  logic               slot_pass;
  logic [7:0]         slot_index;
  logic               slot_parity;
  logic [3:0]         slot_rule;
  logic [5:0]         slot_cell;
  logic signed [15:0] edge_a [3];
  logic signed [15:0] edge_b [3];
  logic signed [24:0] edge_origin [3][4];
  logic signed [17:0] depth_a;
  logic signed [17:0] depth_b;
  logic signed [31:0] depth_origin [4];

  cell_walker #(
    .PASSES (PASSES)
  ) u_walker (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tile_id        (tile_id),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .take           (take),
    .slot_valid     (slot_valid),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_bin_first (slot_bin_first),
    .slot_real      (slot_real),
    .slot_pass      (slot_pass),
    .slot_index     (slot_index),
    .slot_parity    (slot_parity),
    .slot_rule      (slot_rule),
    .slot_cell      (slot_cell),
    .edge_a         (edge_a),
    .edge_b         (edge_b),
    .edge_origin    (edge_origin),
    .depth_a        (depth_a),
    .depth_b        (depth_b),
    .depth_origin   (depth_origin)
  );

  logic [SLOT_TAG_BITS-1:0] slot_fields;
  logic [TAG_BITS-1:0]      slot_tag;

  assign slot_fields = {slot_rule, slot_index, slot_parity, slot_bin_first, slot_first, slot_last,
                        slot_real, slot_cell};

  // Mark the first pass of a real cell, which the merge holds
  if (PASSES == 2) begin : g_capture
    assign slot_tag = {slot_real && !slot_pass, slot_fields};
  end else begin : g_no_capture
    assign slot_tag = slot_fields;
  end

  // E1, E2: coverage and sample depths
  logic [SAMPLES_PER_STAMP-1:0] covered;
  logic                         sample_valid;
  logic [TAG_BITS-1:0]          sample_tag;
  logic                         sample_full;
  logic                         sample_any;
  logic [23:0]                  sample_depth [SAMPLES_PER_STAMP];
  logic [5:0]                   sample_order;
  logic [23:0]                  sample_max;

  edge_eval #(
    .SAMPLES  (SAMPLES_PER_STAMP),
    .PASSES   (PASSES),
    .TAG_BITS (TAG_BITS)
  ) u_edges (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .slot_valid  (slot_valid),
    .slot_first  (slot_first),
    .slot_tag    (slot_tag),
    .slot_pass   (slot_pass),
    .slot_cell   (slot_cell),
    .edge_a      (edge_a),
    .edge_b      (edge_b),
    .edge_origin (edge_origin),
    .covered     (covered),
    .out_valid   (sample_valid),
    .out_tag     (sample_tag),
    .out_full    (sample_full),
    .out_any     (sample_any)
  );

  depth_interp #(
    .SAMPLES (SAMPLES_PER_STAMP),
    .PASSES  (PASSES)
  ) u_depth (
    .clk          (clk),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_pass    (slot_pass),
    .slot_cell    (slot_cell),
    .depth_a      (depth_a),
    .depth_b      (depth_b),
    .depth_origin (depth_origin),
    .depth        (sample_depth),
    .order        (sample_order),
    .depth_max    (sample_max)
  );

  // M: reduction
  logic                cell_valid;
  logic [TAG_BITS-1:0] cell_tag;
  logic                cell_full;
  logic                cell_any;
  logic [23:0]         cell_min;
  logic [23:0]         cell_max;
  logic                capture;

  if (PASSES == 2) begin : g_capture_bit
    assign capture = sample_tag[TAG_BITS-1];
  end else begin : g_no_capture_bit
    assign capture = 1'b0;
  end

  depth_reduce #(
    .SAMPLES  (SAMPLES_PER_STAMP),
    .PASSES   (PASSES),
    .TAG_BITS (TAG_BITS)
  ) u_reduce (
    .clk        (clk),
    .rst        (rst),
    .covered    (covered),
    .depth      (sample_depth),
    .order      (sample_order),
    .in_valid   (sample_valid),
    .in_tag     (sample_tag),
    .in_capture (capture),
    .in_full    (sample_full),
    .in_any     (sample_any),
    .depth_max  (sample_max),
    .out_valid  (cell_valid),
    .out_tag    (cell_tag),
    .out_full   (cell_full),
    .out_any    (cell_any),
    .out_min    (cell_min),
    .out_max    (cell_max)
  );

  logic [5:0] cell_number;
  logic       cell_real;
  logic       cell_last;
  logic       cell_first;
  logic       cell_bin_first;
  logic       cell_parity;
  logic [7:0] cell_index;
  logic [3:0] cell_rule;

  assign {cell_rule, cell_index, cell_parity, cell_bin_first, cell_first, cell_last, cell_real,
          cell_number} = cell_tag[SLOT_TAG_BITS-1:0];

  // R, U: coarse depth test and update; the quadrant is 2 * (ly >= 4) + (lx >= 4)
  logic                   update_valid;
  logic [RESULT_BITS-1:0] update_tag;
  logic                   update_survive;

  zmax_update #(
    .TAG_BITS (RESULT_BITS)
  ) u_update (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (cell_valid),
    .in_tag       ({cell_index, cell_parity, cell_first, cell_last, cell_number[5], cell_number[2]}),
    .in_cell      (cell_number),
    .in_parity    (cell_parity),
    .in_bin_first (cell_bin_first),
    .in_real      (cell_real),
    .in_rule      (cell_rule),
    .in_full      (cell_full),
    .in_any       (cell_any),
    .in_min       (cell_min),
    .in_max       (cell_max),
    .out_valid    (update_valid),
    .out_tag      (update_tag),
    .out_survive  (update_survive)
  );

  logic [1:0] update_quadrant;
  logic       update_last;
  logic       update_first;
  logic       update_parity;
  logic [7:0] update_index;

  assign {update_index, update_parity, update_first, update_last, update_quadrant} = update_tag;

  // S: quadrant mask and result
  survivor_mask u_mask (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (update_valid),
    .in_survive (update_survive),
    .in_first   (update_first),
    .in_last    (update_last),
    .in_quadrant(update_quadrant),
    .in_index   (update_index),
    .in_parity  (update_parity),
    .res_valid  (res_valid),
    .res_parity (res_parity),
    .res_index  (res_index),
    .res_mask   (res_mask)
  );

endmodule
