// Survivor dispatcher

module dispatcher (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cull_bypass,

  input  logic [1:0]  bank_full,
  input  logic [13:0] bank_tag [2],
  input  logic [1:0]  bank_empty,
  input  logic [1:0]  bank_any,
  input  logic [7:0]  bank_last_survivor [2],
  input  logic [7:0]  bank_last_index [2],
  input  logic [1:0]  bank_single_survivor,
  input  logic [1:0]  bank_single_index,
  output logic        release_valid,
  output logic        release_bank,

  output logic [1:0]  read_enable,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [63:0] disp_data,

  output logic        busy
);

  // Four words: the output register and three queue words cover two reads in flight at one word a cycle
  localparam int QUEUE_DEPTH = 4;

  // Scan cursor
  logic        next_bank;
  logic        cursor_valid;
  logic        cursor_bank;
  logic [7:0]  cursor_addr;
  logic        cursor_last;
  logic [7:0]  cursor_end;
  logic        cursor_bypass;
  logic        cursor_none;
  logic [13:0] cursor_tag;

  // Item of this cycle
  logic        take;
  logic        start_none;
  logic [7:0]  start_end;
  logic        start_last;
  logic        item_valid;
  logic        item_bank;
  logic [7:0]  item_addr;
  logic [7:0]  item_end;
  logic        item_bypass;
  logic        item_none;
  logic [13:0] item_tag;
  logic        item_last;
  logic        space;
  logic        issue;

  // Read stage
  logic        read_valid;
  logic [7:0]  read_index;
  logic        read_last;
  logic        read_bypass;
  logic        read_none;
  logic [13:0] read_tag;

  // Mask stage
  logic        mask_valid;
  logic [31:0] mask_word;
  logic [7:0]  mask_index;
  logic        mask_last;
  logic        mask_bypass;
  logic        mask_none;
  logic [13:0] mask_tag;
  logic        mask_keep;
  logic [63:0] mask_out;

  // Output register and the queue behind it
  logic        out_valid;
  logic [63:0] out_word;
  logic [63:0] queue_word [3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic [2:0]  held;
  logic [2:0]  pending;
  logic        push;
  logic        pop;
  logic        out_load;
  logic        queue_take;
  logic        queue_keep;
  logic [1:0]  count_on_pop;
  logic [1:0]  count_on_hold;

  // Issue only what the queue can hold, counting reads in flight, so that no read is ever repeated
  assign held    = {1'b0, queue_count} + {2'd0, out_valid};
  assign pending = held + {2'd0, read_valid} + {2'd0, mask_valid};
  assign space   = (pending < 3'(QUEUE_DEPTH));

  // Start the next bin on the cycle after its last mask write, so that a bank turns over without a gap
  assign start_none = bank_empty[next_bank] || (!bank_any[next_bank] && !cull_bypass);
  assign start_end  = cull_bypass ? bank_last_index[next_bank] : bank_last_survivor[next_bank];
  assign start_last = start_none || (cull_bypass ? bank_single_index[next_bank] : bank_single_survivor[next_bank]);
  assign take       = !cursor_valid && bank_full[next_bank];

  // Item of this cycle, from the cursor or from the bank of the next bin
  always_comb begin
    if (cursor_valid) begin
      item_valid  = 1'b1;
      item_bank   = cursor_bank;
      item_addr   = cursor_addr;
      item_end    = cursor_end;
      item_bypass = cursor_bypass;
      item_none   = cursor_none;
      item_tag    = cursor_tag;
      item_last   = cursor_last;
    end else begin
      item_valid  = bank_full[next_bank];
      item_bank   = next_bank;
      item_addr   = 8'd0;
      item_end    = start_end;
      item_bypass = cull_bypass;
      item_none   = start_none;
      item_tag    = bank_tag[next_bank];
      item_last   = start_last;
    end
  end

  assign issue = item_valid && space;

  // Hand the bank back to the collector with its last read
  assign release_valid = issue && item_last;
  assign release_bank  = item_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank    <= 1'b0;
      cursor_valid <= 1'b0;
    end else if (issue) begin
      if (take) begin
        next_bank <= !next_bank;
      end
      cursor_valid <= !item_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cursor_bank   <= item_bank;
      cursor_addr   <= item_addr + 8'd1;
      cursor_end    <= item_end;
      cursor_bypass <= item_bypass;
      cursor_none   <= item_none;
      cursor_tag    <= item_tag;
      cursor_last   <= item_none || ((item_addr + 8'd1) == item_end);
    end
  end

  // Read the mask bank
  assign read_enable[0] = issue && !item_none && !item_bank;
  assign read_enable[1] = issue && !item_none && item_bank;
  assign read_addr      = item_addr;

  // Read and mask stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      mask_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index  <= item_addr;
    read_last   <= item_last;
    read_bypass <= item_bypass;
    read_none   <= item_none;
    read_tag    <= item_tag;

    mask_word   <= read_data;
    mask_index  <= read_index;
    mask_last   <= read_last;
    mask_bypass <= read_bypass;
    mask_none   <= read_none;
    mask_tag    <= read_tag;
  end

  // Dispatch word
  assign mask_keep = mask_none || mask_bypass || (mask_word != 32'd0);

  always_comb begin
    mask_out        = 64'd0;
    mask_out[54]    = mask_last;
    mask_out[55]    = mask_none;
    mask_out[53:40] = mask_tag;
    if (!mask_none) begin
      mask_out[7:0]  = mask_index;
      mask_out[39:8] = mask_bypass ? 32'hFFFF_FFFF : mask_word;
    end
  end

  // Output register, refilled from the queue or straight from the mask stage
  assign push       = mask_valid && mask_keep;
  assign pop        = out_valid && disp_ready;
  assign out_load   = pop || !out_valid;
  assign queue_take = out_load && (queue_count != 2'd0);
  assign queue_keep = push && !(out_load && (queue_count == 2'd0));

  // Compute the queue count for either value of disp_ready, which arrives late
  assign count_on_pop  = (queue_count == 2'd0) ? 2'd0 : queue_count - 2'd1 + {1'b0, push};
  assign count_on_hold = queue_count + {1'b0, push && out_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid <= (queue_count != 2'd0) || push;
      end
      if (queue_keep) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_take) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= pop ? count_on_pop : count_on_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_word <= (queue_count != 2'd0) ? queue_word[queue_read] : mask_out;
    end
  end

  // Write every pushed word at the queue tail; the pointer moves only when the word stays
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (push && (queue_write == 2'(k))) begin
        queue_word[k] <= mask_out;
      end
    end
  end

  // Gate the valid with the synchronized reset itself, so that it drops two edges after rst_n
  assign disp_valid = out_valid && rst_n;
  assign disp_data  = out_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= cursor_valid || read_valid || mask_valid || out_valid;
    end
  end

  // Arm the checks at the first reset
  // The flag starts at 0 in simulation and loads nothing else, so synthesis removes it. It keeps the checks quiet
  // while a netlist that starts from a random state has not yet been reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the output queue bound
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(queue_keep && !queue_take && (queue_count == 2'd3)))
        else $error("dispatch queue overflow");
    end
  end

endmodule
