// Cell walker

module cell_walker #(
  parameter int PASSES = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [2:0]         tile_id,
  input  logic               head_valid,
  input  logic [279:0]       head_record,
  output logic               take,
  output logic               slot_valid,
  output logic               slot_first,
  output logic               slot_last,
  output logic               slot_bin_first,
  output logic               slot_real,
  output logic               slot_pass,
  output logic [7:0]         slot_index,
  output logic               slot_parity,
  output logic [3:0]         slot_rule,
  output logic [5:0]         slot_cell,
  output logic signed [15:0] edge_a [3],
  output logic signed [15:0] edge_b [3],
  output logic signed [24:0] edge_origin [3][4],
  output logic signed [17:0] depth_a,
  output logic signed [17:0] depth_b,
  output logic signed [31:0] depth_origin [4]
);

  localparam int SAMPLE_X [4] = '{6, 14, 2, 10};
  localparam int SAMPLE_Y [4] = '{2, 6, 10, 14};

  localparam logic [2:0] LESS   = 3'd1;
  localparam logic [2:0] EQUAL  = 3'd2;
  localparam logic [2:0] LEQUAL = 3'd3;

  // Record fields
  logic signed [17:0] head_depth_a;
  logic signed [17:0] head_depth_b;
  logic signed [29:0] head_depth_c;
  logic [4:0]         x_min;
  logic [4:0]         x_max;
  logic [3:0]         y_min;
  logic [3:0]         y_max;
  logic [2:0]         depth_func;
  logic               depth_test;
  logic               depth_write;
  logic               may_discard;

  assign head_depth_a = head_record[197:180];
  assign head_depth_b = head_record[215:198];
  assign head_depth_c = head_record[245:216];
  assign x_min        = head_record[250:246];
  assign x_max        = head_record[255:251];
  assign y_min        = head_record[259:256];
  assign y_max        = head_record[263:260];
  assign depth_func   = head_record[266:264];
  assign depth_test   = head_record[267];
  assign depth_write  = head_record[268];
  assign may_discard  = head_record[269];

  // Clip the bounding box to the region
  logic [1:0] tile_x;
  logic       tile_y;
  logic       head_miss;
  logic [2:0] head_start_x;
  logic [2:0] head_end_x;
  logic [2:0] head_start_y;
  logic [2:0] head_end_y;

  assign tile_x = tile_id[1:0];
  assign tile_y = tile_id[2];

  assign head_miss = x_min > x_max || y_min > y_max ||
                     x_max[4:3] < tile_x || x_min[4:3] > tile_x ||
                     y_max[3] < tile_y || y_min[3] > tile_y;

  assign head_start_x = x_min[4:3] == tile_x ? x_min[2:0] : 3'd0;
  assign head_end_x   = x_max[4:3] == tile_x ? x_max[2:0] : 3'd7;
  assign head_start_y = y_min[3] == tile_y ? y_min[2:0] : 3'd0;
  assign head_end_y   = y_max[3] == tile_y ? y_max[2:0] : 3'd7;

  // Reduce the depth state to rules: less, less or equal, lower, raise
  logic [3:0] head_rule;

  assign head_rule[0] = depth_test && depth_func == LESS;
  assign head_rule[1] = depth_test && (depth_func == EQUAL || depth_func == LEQUAL);
  assign head_rule[2] = depth_test && depth_write && !may_discard &&
                        (depth_func == LESS || depth_func == LEQUAL);
  assign head_rule[3] = depth_test && depth_write && depth_func[2];

  // Fold the region origin and the sample offsets into the plane constants
  logic signed [24:0] head_edge_origin [3][4];
  logic signed [31:0] head_depth_origin [4];

  for (genvar i = 0; i < 3; i++) begin : g_edge_setup
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [27:0] c;

    assign a = head_record[60*i +: 16];
    assign b = head_record[60*i+16 +: 16];
    assign c = head_record[60*i+32 +: 28];

    for (genvar j = 0; j < 4; j++) begin : g_sample
      logic signed [28:0] origin;

      assign origin = 29'(c) + 29'(a) * 29'(SAMPLE_X[j]) + 29'(b) * 29'(SAMPLE_Y[j]) +
                      ((29'(a) * 29'(tile_x) + 29'(b) * 29'(tile_y)) <<< 9);
      assign head_edge_origin[i][j] = 25'(origin >>> 4);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_depth_setup
    assign head_depth_origin[j] = 32'(head_depth_c) + 32'(head_depth_a) * 32'(SAMPLE_X[j]) +
                                  32'(head_depth_b) * 32'(SAMPLE_Y[j]) +
                                  ((32'(head_depth_a) * 32'(tile_x) + 32'(head_depth_b) * 32'(tile_y)) <<< 9);
  end

  // Walk state
  logic       busy;
  logic       first;
  logic [2:0] local_x;
  logic [2:0] local_y;
  logic       pass;
  logic       miss;
  logic [2:0] start_x;
  logic [2:0] end_x;
  logic [2:0] end_y;
  logic       bin_first;
  logic       final_pass;
  logic       last_cell;

  if (PASSES == 2) begin : g_two_passes
    always_ff @(posedge clk) begin
      pass <= !take && !pass;
    end

    assign final_pass = pass;
  end else begin : g_one_pass
    assign pass       = 1'b0;
    assign final_pass = 1'b1;
  end

  assign last_cell = local_x == end_x && local_y == end_y;
  assign slot_last = miss || (final_pass && last_cell);
  assign take      = head_valid && (!busy || slot_last);

  // Hold a record until its last slot
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= take || (busy && !slot_last);
    end
  end

  // Step through the box, rows outer
  always_ff @(posedge clk) begin
    if (take) begin
      first   <= 1'b1;
      local_x <= head_start_x;
      local_y <= head_start_y;
    end else if (final_pass) begin
      first <= 1'b0;
      if (local_x == end_x) begin
        local_x <= start_x;
        local_y <= local_y + 1'b1;
      end else begin
        local_x <= local_x + 1'b1;
      end
    end
  end

  // Primitive registers, loaded when a record starts
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    miss         <= head_miss;
    start_x      <= head_start_x;
    end_x        <= head_end_x;
    end_y        <= head_end_y;
    bin_first    <= head_record[279];
    slot_parity  <= head_record[278];
    slot_index   <= head_record[277:270];
    slot_rule    <= head_rule;
    depth_a      <= head_depth_a;
    depth_b      <= head_depth_b;
    depth_origin <= head_depth_origin;
    for (int i = 0; i < 3; i++) begin
      edge_a[i]      <= head_record[60*i +: 16];
      edge_b[i]      <= head_record[60*i+16 +: 16];
      edge_origin[i] <= head_edge_origin[i];
    end
  end

  // Cell slot
  assign slot_valid     = busy;
  assign slot_first     = first;
  assign slot_bin_first = first && bin_first;
  assign slot_real      = !miss;
  assign slot_pass      = pass;
  assign slot_cell      = {local_y, local_x};

endmodule
