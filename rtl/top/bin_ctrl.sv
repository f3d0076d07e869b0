// Record bank control

module bin_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic        word_last,
  input  logic        word_empty,
  input  logic [13:0] word_tag,

  output logic [1:0]  write_owner,
  output logic [1:0]  write_enable,
  output logic [7:0]  write_addr,

  output logic        read_valid,
  output logic        read_empty,
  output logic        read_bank,
  output logic [7:0]  read_index,
  output logic        read_first,
  output logic        read_last,
  output logic [13:0] read_tag,
  input  logic        issue,
  input  logic        empty_take,

  output logic        overflow_event,
  output logic        busy
);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    LOADED,
    TESTING
  } bank_state_t;

  bank_state_t state [2];
  bank_state_t state_loaded [2];
  bank_state_t state_next [2];
  logic [7:0]  last_index [2];
  logic [7:0]  last_index_next [2];
  logic [13:0] tag [2];
  logic [1:0]  empty;
  logic [1:0]  empty_next;

  logic        write_bank;
  logic        write_bank_next;
  logic [7:0]  write_index;
  logic        write_full;
  logic        read_bank_q;
  logic [7:0]  read_index_q;
  logic [7:0]  read_remaining;

  logic        write_open;
  logic        accept;
  logic        close_bin;
  logic        overflow;
  logic        read_done;
  logic [1:0]  open_loaded;
  logic [1:0]  valid_loaded;
  logic [1:0]  empty_loaded;
  logic        closing_read_bank;
  logic        closing_other_bank;
  logic        close_last_zero;
  logic [1:0]  last_zero;

  // Load side
  assign word_ready = write_open;
  assign accept     = word_valid && write_open;

  // Close a bin on its last word, an empty word or the 256th primitive
  assign overflow  = !word_empty && !word_last && write_full;
  assign close_bin = word_last || word_empty || overflow;

  assign write_owner[0]  = (state[0] == FREE) || (state[0] == LOADING);
  assign write_owner[1]  = (state[1] == FREE) || (state[1] == LOADING);
  assign write_enable[0] = accept && !word_empty && !write_bank;
  assign write_enable[1] = accept && !word_empty && write_bank;
  assign write_addr      = write_index;

  // Bank states after this cycle's load, before this cycle's issue
  always_comb begin
    state_loaded    = state;
    last_index_next = last_index;
    empty_next      = empty;
    write_bank_next = write_bank;

    if (accept) begin
      if (close_bin) begin
        state_loaded[write_bank] = LOADED;
        write_bank_next          = !write_bank;
        if (word_empty) begin
          empty_next[write_bank]      = (write_index == 8'd0);
          last_index_next[write_bank] = write_index - 8'd1;
        end else begin
          empty_next[write_bank]      = 1'b0;
          last_index_next[write_bank] = write_index;
        end
      end else begin
        state_loaded[write_bank] = LOADING;
      end
    end

    for (int b = 0; b < 2; b++) begin
      open_loaded[b]  = (state_loaded[b] == FREE) || (state_loaded[b] == LOADING);
      valid_loaded[b] = ((state_loaded[b] == LOADED) || (state_loaded[b] == TESTING)) && !empty_next[b];
      empty_loaded[b] = (state_loaded[b] == LOADED) && empty_next[b];
    end
  end

  // A bank is done with its last issue or with the turn of an empty bin
  assign read_done = (issue && read_last) || empty_take;

  always_comb begin
    state_next = state_loaded;
    if (read_done) begin
      state_next[read_bank_q] = FREE;
    end else if (issue) begin
      state_next[read_bank_q] = TESTING;
    end
  end

  // The read bank can still be closing while the read pointer waits on it at index 0
  assign closing_read_bank  = accept && close_bin && (write_bank == read_bank_q);
  assign closing_other_bank = accept && close_bin && (write_bank != read_bank_q);

  // Single-record bins, without waiting for the new last index
  assign close_last_zero = word_empty ? (write_index == 8'd1) : (write_index == 8'd0);
  assign last_zero[0]    = (last_index[0] == 8'd0);
  assign last_zero[1]    = (last_index[1] == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0]       <= FREE;
      state[1]       <= FREE;
      write_bank     <= 1'b0;
      write_index    <= 8'd0;
      write_full     <= 1'b0;
      write_open     <= 1'b1;
      read_bank_q    <= 1'b0;
      read_index_q   <= 8'd0;
      read_remaining <= 8'd0;
      read_valid     <= 1'b0;
      read_empty     <= 1'b0;
      read_first     <= 1'b1;
      read_last      <= 1'b0;
    end else begin
      state      <= state_next;
      write_bank <= write_bank_next;
      if (accept) begin
        write_index <= close_bin ? 8'd0 : write_index + 8'd1;
        write_full  <= !close_bin && (write_index == 8'd254);
      end

      // Keep the flags that start an issue or a load in registers
      write_open <= open_loaded[write_bank_next] || (read_done && (read_bank_q == write_bank_next));
      if (read_done) begin
        read_bank_q    <= !read_bank_q;
        read_index_q   <= 8'd0;
        read_remaining <= last_index_next[!read_bank_q];
        read_valid     <= valid_loaded[!read_bank_q];
        read_empty     <= empty_loaded[!read_bank_q];
        read_first     <= 1'b1;
        read_last      <= closing_other_bank ? close_last_zero : last_zero[!read_bank_q];
      end else if (issue) begin
        read_index_q   <= read_index_q + 8'd1;
        read_remaining <= read_remaining - 8'd1;
        read_valid     <= 1'b1;
        read_empty     <= 1'b0;
        read_first     <= 1'b0;
        read_last      <= (read_remaining == 8'd1);
      end else begin
        read_valid <= valid_loaded[read_bank_q];
        read_empty <= empty_loaded[read_bank_q];
        if (closing_read_bank) begin
          read_remaining <= last_index_next[read_bank_q];
          read_last      <= close_last_zero;
        end
      end
    end
  end

  // Bin descriptor of each bank
  always_ff @(posedge clk) begin
    last_index <= last_index_next;
    empty      <= empty_next;
    if (accept && close_bin) begin
      tag[write_bank] <= word_tag;
    end
  end

  assign read_bank  = read_bank_q;
  assign read_index = read_index_q;
  assign read_tag   = tag[read_bank_q];

  // Flag overflow and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      busy           <= 1'b0;
    end else begin
      overflow_event <= accept && overflow;
      busy           <= word_valid || (state[0] != FREE) || (state[1] != FREE);
    end
  end

endmodule
