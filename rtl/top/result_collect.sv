// Result collector

module result_collect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc,
  input  logic [7:0]  alloc_index,
  input  logic        alloc_parity,
  input  logic        alloc_last,
  output logic        slot_free,

  input  logic        bin_push,
  input  logic        bin_push_empty,
  input  logic [13:0] bin_push_tag,
  output logic        bin_free,

  input  logic [7:0]  res_valid,
  input  logic [7:0]  res_parity,
  input  logic [7:0]  res_index [8],
  input  logic [3:0]  res_mask [8],

  output logic [1:0]  write_enable,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,

  input  logic        release_valid,
  input  logic        release_bank,
  output logic [1:0]  bank_full,
  output logic [13:0] bank_tag [2],
  output logic [1:0]  bank_empty,
  output logic [1:0]  bank_any,
  output logic [7:0]  bank_last_survivor [2],
  output logic [7:0]  bank_last_index [2],
  output logic [1:0]  bank_single_survivor,
  output logic [1:0]  bank_single_index,

  output logic        busy
);

  // Tile result registers
  logic [7:0]  result_valid;
  logic [7:0]  result_parity;
  logic [7:0]  result_index [8];
  logic [3:0]  result_mask [8];

  // Slot ring, pointers with a wrap bit
  logic [7:0]  slot_index [32];
  logic [31:0] slot_parity;
  logic [31:0] slot_last;
  logic [31:0] slot_mask [32];
  logic [7:0]  slot_done [32];
  logic [31:0] slot_complete;
  logic [5:0]  alloc_pointer;
  logic [5:0]  fill_pointer;
  logic [5:0]  head_pointer;
  logic [4:0]  fill_slot;
  logic        fill;
  logic [7:0]  fill_index;
  logic        fill_parity;
  logic        fill_last;
  logic [4:0]  head;
  logic [31:0] head_select;
  logic        head_complete;
  logic [4:0]  tile_pointer [8];
  logic        ring_valid;

  // Bin order queue, pointers with a wrap bit
  logic [13:0] order_tag [16];
  logic [15:0] order_empty;
  logic [4:0]  order_write;
  logic [4:0]  order_read;
  logic        order_valid;
  logic        order_pop;
  logic        order_head_empty;
  logic [13:0] order_head_tag;

  // Mask write stage
  logic        stage_valid;
  logic        stage_bank;
  logic [7:0]  stage_addr;
  logic [31:0] stage_data;
  logic        stage_last;
  logic [13:0] stage_tag;
  logic        stage_survivor;
  logic        survivor_any;
  logic [7:0]  survivor_last;

  logic        collect_bank;
  logic        bank_open;
  logic        pop_slot;
  logic        take_empty;
  logic        head_last;

  // Register tile results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 8'd0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_parity <= res_parity;
    result_index  <= res_index;
    result_mask   <= res_mask;
  end

  assign fill_slot  = fill_pointer[4:0];
  assign head       = head_pointer[4:0];
  assign ring_valid = (fill_pointer != head_pointer);

  // Count a slot at issue and fill it a cycle later, off the issue path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else begin
      fill <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    fill_index  <= alloc_index;
    fill_parity <= alloc_parity;
    fill_last   <= alloc_last;
    if (fill) begin
      slot_index[fill_slot]  <= fill_index;
      slot_parity[fill_slot] <= fill_parity;
      slot_last[fill_slot]   <= fill_last;
    end
  end

  // Fill slots from each tile in issue order
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      for (int t = 0; t < 8; t++) begin
        if (result_valid[t] && (tile_pointer[t] == 5'(s))) begin
          slot_mask[s][4*t +: 4] <= result_mask[t];
          slot_done[s][t]        <= 1'b1;
        end
      end
      if (fill && (fill_slot == 5'(s))) begin
        slot_done[s] <= 8'd0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      slot_complete[s] = &slot_done[s];
    end
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 6'd0;
      fill_pointer  <= 6'd0;
      head_pointer  <= 6'd0;
      head_select   <= 32'd1;
      slot_free     <= 1'b1;
      for (int t = 0; t < 8; t++) begin
        tile_pointer[t] <= 5'd0;
      end
    end else begin
      if (alloc) begin
        alloc_pointer <= alloc_pointer + 6'd1;
      end
      if (fill) begin
        fill_pointer <= fill_pointer + 6'd1;
      end
      if (pop_slot) begin
        head_pointer <= head_pointer + 6'd1;
        head_select  <= {head_select[30:0], head_select[31]};
      end
      for (int t = 0; t < 8; t++) begin
        if (result_valid[t]) begin
          tile_pointer[t] <= tile_pointer[t] + 5'd1;
        end
      end

      // Count a slot freed this cycle only from the next cycle on, to keep the flag off the pop path
      slot_free <= ((alloc_pointer + {5'd0, alloc} - head_pointer) < 6'd32);
    end
  end

  // Bin order queue
  assign order_valid      = (order_write != order_read);
  assign order_head_empty = order_empty[order_read[3:0]];
  assign order_head_tag   = order_tag[order_read[3:0]];

  always_ff @(posedge clk) begin
    if (bin_push) begin
      order_tag[order_write[3:0]]   <= bin_push_tag;
      order_empty[order_write[3:0]] <= bin_push_empty;
    end
  end

  // Write the head slot once its mask bank belongs to its bin, from the cycle of the bank's last read on
  assign bank_open     = (!bank_full[collect_bank] || (release_valid && (release_bank == collect_bank)))
                         && !(stage_valid && stage_last && (stage_bank == collect_bank));

  // Select the head's flags through a one-hot copy of the head pointer, which is shorter than a 32:1 mux
  assign head_complete = |(slot_complete & head_select);
  assign head_last     = |(slot_last & head_select);
  assign pop_slot      = ring_valid && head_complete && order_valid && !order_head_empty && bank_open;
  assign take_empty    = order_valid && order_head_empty && bank_open;
  assign order_pop     = (pop_slot && head_last) || take_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write  <= 5'd0;
      order_read   <= 5'd0;
      bin_free     <= 1'b1;
      collect_bank <= 1'b0;
      stage_valid  <= 1'b0;
    end else begin
      if (bin_push) begin
        order_write <= order_write + 5'd1;
      end
      if (order_pop) begin
        order_read   <= order_read + 5'd1;
        collect_bank <= !collect_bank;
      end
      bin_free    <= ((order_write + {4'd0, bin_push} - order_read) < 5'd16);
      stage_valid <= pop_slot;
    end
  end

  // Load the stage every cycle; only stage_valid needs the pop
  always_ff @(posedge clk) begin
    stage_bank <= collect_bank;
    stage_addr <= slot_index[head];
    stage_data <= slot_mask[head];
    stage_last <= head_last;
    stage_tag  <= order_head_tag;
  end

  assign write_enable = {stage_valid && stage_bank, stage_valid && !stage_bank};
  assign write_addr   = stage_addr;
  assign write_data   = stage_data;

  // Track the last survivor of the bin in the write stage
  assign stage_survivor = (stage_data != 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_any <= 1'b0;
    end else if (stage_valid) begin
      if (stage_last) begin
        survivor_any <= 1'b0;
      end else if (stage_survivor) begin
        survivor_any <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_survivor) begin
      survivor_last <= stage_addr;
    end
  end

  // Hand finished bins to the dispatcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
    end else begin
      if (release_valid) begin
        bank_full[release_bank] <= 1'b0;
      end
      if (take_empty) begin
        bank_full[collect_bank] <= 1'b1;
      end
      if (stage_valid && stage_last) begin
        bank_full[stage_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_empty) begin
      bank_tag[collect_bank]   <= order_head_tag;
      bank_empty[collect_bank] <= 1'b1;
      bank_any[collect_bank]   <= 1'b0;
    end
    if (stage_valid && stage_last) begin
      bank_tag[stage_bank]           <= stage_tag;
      bank_empty[stage_bank]         <= 1'b0;
      bank_any[stage_bank]           <= survivor_any || stage_survivor;
      bank_last_survivor[stage_bank] <= stage_survivor ? stage_addr : survivor_last;
      bank_last_index[stage_bank]    <= stage_addr;

      // Flag bins whose scan ends at index 0
      bank_single_survivor[stage_bank] <= stage_survivor ? (stage_addr == 8'd0) : (survivor_last == 8'd0);
      bank_single_index[stage_bank]    <= (stage_addr == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ring_valid || fill || order_valid || stage_valid || (bank_full != 2'b00);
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

  // Check every result against its slot
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int t = 0; t < 8; t++) begin
        if (result_valid[t]) begin
          assert ((slot_index[tile_pointer[t]] == result_index[t])
                  && (slot_parity[tile_pointer[t]] == result_parity[t]))
            else $error("tile %0d result does not match its slot", t);
        end
      end
    end
  end

endmodule
