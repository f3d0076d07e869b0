// Hierarchical-Z occlusion top

module euphorbia_hiz (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         capture_sel,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [319:0] bin_data,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [63:0]  disp_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Clock roots and resets
  logic         clk_root;
  logic         axi_clk_root;
  logic         core_rst_n;
  logic         axi_reset_n;
  logic [3:0]   tile_reset;

  // Ingress to record banks
  logic         word_valid;
  logic         word_ready;
  logic [269:0] word_record;
  logic         word_last;
  logic         word_empty;
  logic [13:0]  word_tag;
  logic [1:0]   record_write_owner;
  logic [1:0]   record_write_enable;
  logic [7:0]   record_write_addr;

  // Record issue
  logic         read_valid;
  logic         read_empty;
  logic         read_bank;
  logic [7:0]   read_index;
  logic         read_first;
  logic         read_last;
  logic [13:0]  read_tag;
  logic         issue;
  logic         empty_take;
  logic [1:0]   record_read_enable;
  logic [269:0] record_data;

  // Column registers to tiles
  logic [3:0]   column_valid;
  logic [3:0]   column_first;
  logic [3:0]   column_parity;
  logic [7:0]   column_index [4];
  logic [269:0] column_data [4];

  // Tile returns
  logic [7:0]   rec_credit;
  logic [7:0]   res_valid;
  logic [7:0]   res_parity;
  logic [7:0]   res_index [8];
  logic [3:0]   res_mask [8];

  // Collector and masks
  logic         slot_free;
  logic         bin_free;
  logic         bin_push;
  logic         bin_push_empty;
  logic [13:0]  bin_push_tag;
  logic [1:0]   mask_write_enable;
  logic [7:0]   mask_write_addr;
  logic [31:0]  mask_write_data;
  logic [1:0]   mask_read_enable;
  logic [7:0]   mask_read_addr;
  logic [31:0]  mask_read_data;
  logic         release_valid;
  logic         release_bank;
  logic [1:0]   bank_full;
  logic [13:0]  bank_tag [2];
  logic [1:0]   bank_empty;
  logic [1:0]   bank_any;
  logic [7:0]   bank_last_survivor [2];
  logic [7:0]   bank_last_index [2];
  logic [1:0]   bank_single_survivor;
  logic [1:0]   bank_single_index;

  // Registers and status
  logic         cull_bypass;
  logic         cull_bypass_q;
  logic         overflow_event;
  logic         ingress_busy;
  logic         collect_busy;
  logic         dispatch_busy;
  logic         prim_event;
  logic         bin_event;
  logic         survivor_event;

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  clock_ctrl #(
    .CAPTURE_DELAY  (16),
    .CAPTURE_SELECT (1'b0)
  ) u_clk_ctrl (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_sel (capture_sel),
    .clk_root    (clk_root)
  );

  clock_ctrl #(
    .CAPTURE_DELAY  (8),
    .CAPTURE_SELECT (1'b1)
  ) u_axi_clk_ctrl (
    .clk         (axi_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .capture_sel (capture_sel),
    .clk_root    (axi_clk_root)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk_root),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_reset_n)
  );

  // Register the tile reset, one flop for each column
  always_ff @(posedge clk_root) begin
    tile_reset <= {4{!core_rst_n}};
  end

  bin_ingress u_bin_ingress (
    .clk         (clk_root),
    .rst_n       (core_rst_n),
    .enable      (tile_reset == 4'd0),
    .bin_valid   (bin_valid),
    .bin_ready   (bin_ready),
    .bin_data    (bin_data),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_record (word_record),
    .word_last   (word_last),
    .word_empty  (word_empty),
    .word_tag    (word_tag)
  );

  bin_ctrl u_bin_ctrl (
    .clk            (clk_root),
    .rst_n          (core_rst_n),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_last      (word_last),
    .word_empty     (word_empty),
    .word_tag       (word_tag),
    .write_owner    (record_write_owner),
    .write_enable   (record_write_enable),
    .write_addr     (record_write_addr),
    .read_valid     (read_valid),
    .read_empty     (read_empty),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_tag       (read_tag),
    .issue          (issue),
    .empty_take     (empty_take),
    .overflow_event (overflow_event),
    .busy           (ingress_busy)
  );

  prim_buffer u_prim_buffer (
    .clk          (clk_root),
    .write_owner  (record_write_owner),
    .write_enable (record_write_enable),
    .write_addr   (record_write_addr),
    .write_data   (word_record),
    .read_enable  (record_read_enable),
    .read_addr    (read_index),
    .read_data    (record_data)
  );

  broadcast u_broadcast (
    .clk            (clk_root),
    .rst_n          (core_rst_n),
    .read_valid     (read_valid),
    .read_empty     (read_empty),
    .read_bank      (read_bank),
    .read_index     (read_index),
    .read_first     (read_first),
    .read_tag       (read_tag),
    .issue          (issue),
    .empty_take     (empty_take),
    .read_enable    (record_read_enable),
    .slot_free      (slot_free),
    .bin_free       (bin_free),
    .bin_push       (bin_push),
    .bin_push_empty (bin_push_empty),
    .bin_push_tag   (bin_push_tag),
    .record_data    (record_data),
    .rec_credit     (rec_credit),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .column_parity  (column_parity),
    .column_index   (column_index),
    .column_data    (column_data)
  );

  // Test tiles, north row 0 to 3 and south row 4 to 7
  hiz_tile u_tile_0 (
    .clk        (clk_root),
    .rst        (tile_reset[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[0]),
    .rec_first  (column_first[0]),
    .rec_parity (column_parity[0]),
    .rec_index  (column_index[0]),
    .rec_data   ({34'd0, column_data[0]}),
    .rec_credit (rec_credit[0]),
    .res_valid  (res_valid[0]),
    .res_parity (res_parity[0]),
    .res_index  (res_index[0]),
    .res_mask   (res_mask[0]),
    .tile_id    (3'd0)
  );

  hiz_tile u_tile_1 (
    .clk        (clk_root),
    .rst        (tile_reset[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[1]),
    .rec_first  (column_first[1]),
    .rec_parity (column_parity[1]),
    .rec_index  (column_index[1]),
    .rec_data   ({34'd0, column_data[1]}),
    .rec_credit (rec_credit[1]),
    .res_valid  (res_valid[1]),
    .res_parity (res_parity[1]),
    .res_index  (res_index[1]),
    .res_mask   (res_mask[1]),
    .tile_id    (3'd1)
  );

  hiz_tile u_tile_2 (
    .clk        (clk_root),
    .rst        (tile_reset[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[2]),
    .rec_first  (column_first[2]),
    .rec_parity (column_parity[2]),
    .rec_index  (column_index[2]),
    .rec_data   ({34'd0, column_data[2]}),
    .rec_credit (rec_credit[2]),
    .res_valid  (res_valid[2]),
    .res_parity (res_parity[2]),
    .res_index  (res_index[2]),
    .res_mask   (res_mask[2]),
    .tile_id    (3'd2)
  );

  hiz_tile u_tile_3 (
    .clk        (clk_root),
    .rst        (tile_reset[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[3]),
    .rec_first  (column_first[3]),
    .rec_parity (column_parity[3]),
    .rec_index  (column_index[3]),
    .rec_data   ({34'd0, column_data[3]}),
    .rec_credit (rec_credit[3]),
    .res_valid  (res_valid[3]),
    .res_parity (res_parity[3]),
    .res_index  (res_index[3]),
    .res_mask   (res_mask[3]),
    .tile_id    (3'd3)
  );

  hiz_tile u_tile_4 (
    .clk        (clk_root),
    .rst        (tile_reset[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[0]),
    .rec_first  (column_first[0]),
    .rec_parity (column_parity[0]),
    .rec_index  (column_index[0]),
    .rec_data   ({34'd0, column_data[0]}),
    .rec_credit (rec_credit[4]),
    .res_valid  (res_valid[4]),
    .res_parity (res_parity[4]),
    .res_index  (res_index[4]),
    .res_mask   (res_mask[4]),
    .tile_id    (3'd4)
  );

  hiz_tile u_tile_5 (
    .clk        (clk_root),
    .rst        (tile_reset[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[1]),
    .rec_first  (column_first[1]),
    .rec_parity (column_parity[1]),
    .rec_index  (column_index[1]),
    .rec_data   ({34'd0, column_data[1]}),
    .rec_credit (rec_credit[5]),
    .res_valid  (res_valid[5]),
    .res_parity (res_parity[5]),
    .res_index  (res_index[5]),
    .res_mask   (res_mask[5]),
    .tile_id    (3'd5)
  );

  hiz_tile u_tile_6 (
    .clk        (clk_root),
    .rst        (tile_reset[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[2]),
    .rec_first  (column_first[2]),
    .rec_parity (column_parity[2]),
    .rec_index  (column_index[2]),
    .rec_data   ({34'd0, column_data[2]}),
    .rec_credit (rec_credit[6]),
    .res_valid  (res_valid[6]),
    .res_parity (res_parity[6]),
    .res_index  (res_index[6]),
    .res_mask   (res_mask[6]),
    .tile_id    (3'd6)
  );

  hiz_tile u_tile_7 (
    .clk        (clk_root),
    .rst        (tile_reset[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (),
    .rec_valid  (column_valid[3]),
    .rec_first  (column_first[3]),
    .rec_parity (column_parity[3]),
    .rec_index  (column_index[3]),
    .rec_data   ({34'd0, column_data[3]}),
    .rec_credit (rec_credit[7]),
    .res_valid  (res_valid[7]),
    .res_parity (res_parity[7]),
    .res_index  (res_index[7]),
    .res_mask   (res_mask[7]),
    .tile_id    (3'd7)
  );

  result_collect u_result_collect (
    .clk                  (clk_root),
    .rst_n                (core_rst_n),
    .alloc                (issue),
    .alloc_index          (read_index),
    .alloc_parity         (read_bank),
    .alloc_last           (read_last),
    .slot_free            (slot_free),
    .bin_push             (bin_push),
    .bin_push_empty       (bin_push_empty),
    .bin_push_tag         (bin_push_tag),
    .bin_free             (bin_free),
    .res_valid            (res_valid),
    .res_parity           (res_parity),
    .res_index            (res_index),
    .res_mask             (res_mask),
    .write_enable         (mask_write_enable),
    .write_addr           (mask_write_addr),
    .write_data           (mask_write_data),
    .release_valid        (release_valid),
    .release_bank         (release_bank),
    .bank_full            (bank_full),
    .bank_tag             (bank_tag),
    .bank_empty           (bank_empty),
    .bank_any             (bank_any),
    .bank_last_survivor   (bank_last_survivor),
    .bank_last_index      (bank_last_index),
    .bank_single_survivor (bank_single_survivor),
    .bank_single_index    (bank_single_index),
    .busy                 (collect_busy)
  );

  mask_buffer u_mask_buffer (
    .clk          (clk_root),
    .write_enable (mask_write_enable),
    .write_addr   (mask_write_addr),
    .write_data   (mask_write_data),
    .read_enable  (mask_read_enable),
    .read_addr    (mask_read_addr),
    .read_data    (mask_read_data)
  );

  // Bring the bypass bit into the core domain
  always_ff @(posedge clk_root) begin
    cull_bypass_q <= cull_bypass;
  end

  dispatcher u_dispatcher (
    .clk                  (clk_root),
    .rst_n                (core_rst_n),
    .cull_bypass          (cull_bypass_q),
    .bank_full            (bank_full),
    .bank_tag             (bank_tag),
    .bank_empty           (bank_empty),
    .bank_any             (bank_any),
    .bank_last_survivor   (bank_last_survivor),
    .bank_last_index      (bank_last_index),
    .bank_single_survivor (bank_single_survivor),
    .bank_single_index    (bank_single_index),
    .release_valid        (release_valid),
    .release_bank         (release_bank),
    .read_enable          (mask_read_enable),
    .read_addr            (mask_read_addr),
    .read_data            (mask_read_data),
    .disp_valid           (disp_valid),
    .disp_ready           (disp_ready),
    .disp_data            (disp_data),
    .busy                 (dispatch_busy)
  );

  // Counted events at the ports
  assign prim_event     = bin_valid && bin_ready && !bin_data[305];
  assign bin_event      = disp_valid && disp_ready && disp_data[54];
  assign survivor_event = disp_valid && disp_ready && !disp_data[55];

  axi_regs u_axi_regs (
    .axi_clk        (axi_clk_root),
    .axi_rst_n      (axi_reset_n),
    .clk            (clk_root),
    .rst_n          (core_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .cull_bypass    (cull_bypass),
    .prim_event     (prim_event),
    .bin_event      (bin_event),
    .survivor_event (survivor_event),
    .overflow_event (overflow_event),
    .busy           (ingress_busy || collect_busy || dispatch_busy)
  );

  // Arm the checks at the first reset
  // The flag starts at 0 in simulation and loads nothing else, so synthesis removes it. It keeps the checks quiet
  // while a netlist that starts from a random state has not yet been reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_root) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that no SRAM bank is read and written at once
  always_ff @(posedge clk_root) begin
    if (core_rst_n && checks_armed) begin
      assert ((record_write_enable & record_read_enable) == 2'b00)
        else $error("record bank read and written in one cycle");
      assert ((mask_write_enable & mask_read_enable) == 2'b00)
        else $error("mask bank read and written in one cycle");
    end
  end

endmodule
