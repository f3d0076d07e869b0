// AXI4-Lite registers

module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cull_bypass,

  input  logic        prim_event,
  input  logic        bin_event,
  input  logic        survivor_event,
  input  logic        overflow_event,
  input  logic        busy
);

  localparam logic [31:0] ID_VALUE = 32'h4849_5A01;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_BIN_COUNT   = 10'h003;
  localparam logic [9:0] ADDR_PRIM_COUNT  = 10'h004;
  localparam logic [9:0] ADDR_SURV_COUNT  = 10'h005;
  localparam logic [9:0] ADDR_COUNT_CLEAR = 10'h006;
  localparam logic [9:0] ADDR_SCRATCH     = 10'h007;

  // Write channel
  logic        address_held;
  logic [9:0]  write_addr;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done;
  logic        response_valid;
  logic [1:0]  response;
  logic        write_now;
  logic        write_mapped;

  // Read channel
  logic        read_held;
  logic [9:0]  read_addr;
  logic        read_valid;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  // Registers of the AXI domain
  logic        ctrl_bypass;
  logic [31:0] scratch;
  logic        clear_pulse;
  logic        overflow_clear_pulse;

  // Registers of the core domain
  logic [31:0] bin_count;
  logic [31:0] prim_count;
  logic [31:0] survivor_count;
  logic        overflow;
  logic        busy_q;
  logic        clear_seen;
  logic        overflow_clear_seen;
  logic        count_clear;
  logic        overflow_clear;
  logic        bin_event_q;
  logic        prim_event_q;
  logic        survivor_event_q;

  // Gate the handshake outputs with the synchronized reset itself, so that they drop two edges after the reset input
  assign s_axi_awready = !address_held && axi_rst_n;
  assign s_axi_wready  = !data_held && axi_rst_n;
  assign s_axi_bvalid  = response_valid && axi_rst_n;
  assign s_axi_bresp   = response;
  assign s_axi_arready = !read_held && axi_rst_n;
  assign s_axi_rvalid  = read_valid && axi_rst_n;
  assign s_axi_rdata   = read_data;
  assign s_axi_rresp   = read_response;

  // Act on the edge after address and data are both held
  assign write_now    = address_held && data_held && !write_done;
  assign write_mapped = (write_addr <= ADDR_SCRATCH);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      write_done     <= 1'b0;
      response_valid <= 1'b0;
      response       <= OKAY;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_held <= 1'b1;
      end
      if (write_now) begin
        write_done <= 1'b1;
        response   <= write_mapped ? OKAY : SLVERR;
      end
      if (write_done && !response_valid) begin
        response_valid <= 1'b1;
      end
      if (response_valid && s_axi_bready) begin
        address_held   <= 1'b0;
        data_held      <= 1'b0;
        write_done     <= 1'b0;
        response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Read-write registers and pulses
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ctrl_bypass          <= 1'b0;
      scratch              <= 32'd0;
      clear_pulse          <= 1'b0;
      overflow_clear_pulse <= 1'b0;
    end else begin
      clear_pulse          <= write_now && (write_addr == ADDR_COUNT_CLEAR) && write_strobe[0] && write_data[0];
      overflow_clear_pulse <= write_now && (write_addr == ADDR_STATUS) && write_strobe[0] && write_data[0];
      if (write_now && (write_addr == ADDR_CTRL) && write_strobe[0]) begin
        ctrl_bypass <= write_data[0];
      end
      if (write_now && (write_addr == ADDR_SCRATCH)) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            scratch[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  assign cull_bypass = ctrl_bypass;

  // Read channel
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_held  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_held <= 1'b1;
      end
      if (read_held && !read_valid) begin
        read_valid <= 1'b1;
      end
      if (read_valid && s_axi_rready) begin
        read_held  <= 1'b0;
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_addr <= s_axi_araddr[11:2];
    end
  end

  // Sample the register on the edge after the address
  always_ff @(posedge axi_clk) begin
    if (read_held && !read_valid) begin
      read_response <= OKAY;
      case (read_addr)
        ADDR_ID:          read_data <= ID_VALUE;
        ADDR_CTRL:        read_data <= {31'd0, ctrl_bypass};
        ADDR_STATUS:      read_data <= {30'd0, busy_q, overflow};
        ADDR_BIN_COUNT:   read_data <= bin_count;
        ADDR_PRIM_COUNT:  read_data <= prim_count;
        ADDR_SURV_COUNT:  read_data <= survivor_count;
        ADDR_COUNT_CLEAR: read_data <= 32'd0;
        ADDR_SCRATCH:     read_data <= scratch;
        default: begin
          read_data     <= 32'd0;
          read_response <= SLVERR;
        end
      endcase
    end
  end

  // Turn each AXI pulse into one core edge, since two core edges see it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen          <= 1'b0;
      overflow_clear_seen <= 1'b0;
    end else begin
      clear_seen          <= clear_pulse;
      overflow_clear_seen <= overflow_clear_pulse;
    end
  end

  assign count_clear    = clear_pulse && !clear_seen;
  assign overflow_clear = overflow_clear_pulse && !overflow_clear_seen;

  // Register port events before counting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_event_q      <= 1'b0;
      prim_event_q     <= 1'b0;
      survivor_event_q <= 1'b0;
    end else begin
      bin_event_q      <= bin_event;
      prim_event_q     <= prim_event;
      survivor_event_q <= survivor_event;
    end
  end

  // Counters and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_count      <= 32'd0;
      prim_count     <= 32'd0;
      survivor_count <= 32'd0;
      overflow       <= 1'b0;
      busy_q         <= 1'b0;
    end else begin
      if (count_clear) begin
        bin_count      <= 32'd0;
        prim_count     <= 32'd0;
        survivor_count <= 32'd0;
      end else begin
        if (bin_event_q) begin
          bin_count <= bin_count + 32'd1;
        end
        if (prim_event_q) begin
          prim_count <= prim_count + 32'd1;
        end
        if (survivor_event_q) begin
          survivor_count <= survivor_count + 32'd1;
        end
      end
      if (overflow_event) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end
      busy_q <= busy;
    end
  end

endmodule
