// Binner link ingress

module bin_ingress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           enable,

  input  logic           bin_valid,
  output logic           bin_ready,
  input  logic [319:0]   bin_data,

  output logic           word_valid,
  input  logic           word_ready,
  output logic [269:0]   word_record,
  output logic           word_last,
  output logic           word_empty,
  output logic [13:0]    word_tag
);

  localparam int WIDTH = 286;

  logic             ready_q;
  logic             head_valid;
  logic [WIDTH-1:0] head_word;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_word;
  logic [WIDTH-1:0] port_word;
  logic             push;
  logic             pop;
  logic             skid_valid_next;

  // Drop the reserved record bits
  assign port_word = {bin_data[319:304], bin_data[269:0]};

  // Gate the ready with the synchronized reset itself, so that it drops two edges after rst_n
  assign bin_ready = ready_q && rst_n;
  assign push      = bin_valid && bin_ready;
  assign pop       = head_valid && word_ready;

  // Fill the skid entry only when the head is held
  assign skid_valid_next = skid_valid ? !pop : (push && head_valid && !pop);

  // Head and skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_q    <= enable && !skid_valid_next;
      if (pop || !head_valid) begin
        head_valid <= skid_valid || push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_word <= skid_valid ? skid_word : port_word;
    end
    if (push && head_valid && !pop) begin
      skid_word <= port_word;
    end
  end

  assign word_valid  = head_valid;
  assign word_record = head_word[269:0];
  assign word_last   = head_word[270];
  assign word_empty  = head_word[271];
  assign word_tag    = head_word[285:272];

endmodule
