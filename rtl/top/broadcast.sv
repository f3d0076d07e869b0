// Record issue and broadcast

module broadcast (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_valid,
  input  logic         read_empty,
  input  logic         read_bank,
  input  logic [7:0]   read_index,
  input  logic         read_first,
  input  logic [13:0]  read_tag,
  output logic         issue,
  output logic         empty_take,
  output logic [1:0]   read_enable,

  input  logic         slot_free,
  input  logic         bin_free,
  output logic         bin_push,
  output logic         bin_push_empty,
  output logic [13:0]  bin_push_tag,

  input  logic [269:0] record_data,
  input  logic [7:0]   rec_credit,

  output logic [3:0]   column_valid,
  output logic [3:0]   column_first,
  output logic [3:0]   column_parity,
  output logic [7:0]   column_index [4],
  output logic [269:0] column_data [4]
);

  logic [3:0]   credit_count [8];
  logic [3:0]   credit_next [8];
  logic [7:0]   has_credit;

  logic         fetch_valid;
  logic         fetch_first;
  logic         fetch_parity;
  logic [7:0]   fetch_index;

  logic         slice_valid;
  logic         slice_first;
  logic         slice_parity;
  logic [7:0]   slice_index;
  logic [269:0] slice_data;

  // Issue rule, from registered flags only
  assign issue       = read_valid && (&has_credit) && slot_free && (bin_free || !read_first);
  assign empty_take  = read_empty && bin_free;
  assign read_enable = {issue && read_bank, issue && !read_bank};

  // Announce each bin to the collector in issue order
  assign bin_push       = (issue && read_first) || empty_take;
  assign bin_push_empty = empty_take;
  assign bin_push_tag   = read_tag;

  // Credit counters
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        credit_count[t] <= 4'd8;
        has_credit[t]   <= 1'b1;
      end else begin
        credit_count[t] <= credit_next[t];
        has_credit[t]   <= (credit_next[t] != 4'd0);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      credit_next[t] = credit_count[t] - {3'd0, issue} + {3'd0, rec_credit[t]};
    end
  end

  // Fetch, slice and column stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      slice_valid  <= 1'b0;
      column_valid <= 4'd0;
    end else begin
      fetch_valid  <= issue;
      slice_valid  <= fetch_valid;
      column_valid <= {4{slice_valid}};
    end
  end

  always_ff @(posedge clk) begin
    fetch_first  <= read_first;
    fetch_parity <= read_bank;
    fetch_index  <= read_index;

    slice_first  <= fetch_first;
    slice_parity <= fetch_parity;
    slice_index  <= fetch_index;
    slice_data   <= record_data;

    for (int c = 0; c < 4; c++) begin
      column_first[c]  <= slice_first;
      column_parity[c] <= slice_parity;
      column_index[c]  <= slice_index;
      column_data[c]   <= slice_data;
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

  // Check the credit counters
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int t = 0; t < 8; t++) begin
        assert (credit_count[t] <= 4'd8)
          else $error("tile %0d returned more credits than it was given", t);
      end
    end
  end

endmodule
