// Coarse depth test and update

module zmax_update #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [5:0]          in_cell,
  input  logic                in_parity,
  input  logic                in_bin_first,
  input  logic                in_real,
  input  logic [3:0]          in_rule,
  input  logic                in_full,
  input  logic                in_any,
  input  logic [23:0]         in_min,
  input  logic [23:0]         in_max,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                out_survive
);

  // R register
  logic                r_valid;
  logic [TAG_BITS-1:0] r_tag;
  logic [5:0]          r_cell;
  logic                r_parity;
  logic                r_visible;
  logic                r_strict;
  logic                r_inclusive;
  logic                r_write;
  logic                r_raise;
  logic [23:0]         r_min;
  logic [23:0]         r_max;
  logic [23:0]         r_zmax;

  // U: new bound and survival
  logic        clear;
  logic        write;
  logic        bypass;
  logic [23:0] lowered;
  logic [23:0] updated;
  logic        survive;

  assign clear   = in_valid && in_bin_first;
  assign write   = r_valid && r_write && !clear;
  assign lowered = r_max < r_zmax ? r_max : r_zmax;
  assign updated = r_raise ? 24'hFFFFFF : lowered;

  always_comb begin
    if (r_strict) begin
      survive = r_visible && r_min < r_zmax;
    end else if (r_inclusive) begin
      survive = r_visible && r_min <= r_zmax;
    end else begin
      survive = r_visible;
    end
  end

  // Post the write for a cycle, so that its fan-out to the 64 words is off the loop
  logic        posted_valid;
  logic [5:0]  posted_cell;
  logic        posted_parity;
  logic [23:0] posted_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      posted_valid <= 1'b0;
    end else begin
      posted_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    posted_cell   <= r_cell;
    posted_parity <= r_parity;
    posted_value  <= updated;
  end

  logic [23:0] stored;

  zmax_store u_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (clear),
    .write       (posted_valid),
    .write_cell  (posted_cell),
    .write_value (posted_value),
    .read_cell   (in_cell),
    .read_value  (stored)
  );

  // R: read, then the posted write, then this cycle's write to the same cell of the same bin
  logic        posted_hit;
  logic [23:0] current;

  assign posted_hit = posted_valid && posted_cell == in_cell && posted_parity == in_parity;
  assign current    = posted_hit ? posted_value : stored;
  assign bypass     = write && r_cell == in_cell && r_parity == in_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_tag       <= in_tag;
    r_cell      <= in_cell;
    r_parity    <= in_parity;
    r_visible   <= in_real && in_any;
    r_strict    <= in_rule[0];
    r_inclusive <= in_rule[1];
    r_write     <= in_real && in_any && (in_rule[3] || (in_rule[2] && in_full));
    r_raise     <= in_rule[3];
    r_min       <= in_min;
    r_max       <= in_max;
    if (clear) begin
      r_zmax <= 24'hFFFFFF;
    end else if (bypass) begin
      r_zmax <= updated;
    end else begin
      r_zmax <= current;
    end
  end

  // U register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag     <= r_tag;
    out_survive <= survive;
  end

endmodule
