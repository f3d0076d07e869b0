// Capture clock controller

module clock_ctrl #(
  parameter int unsigned CAPTURE_DELAY  = 16,
  parameter bit          CAPTURE_SELECT = 1'b0
) (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_sel,
  output logic clk_root
);

  typedef enum logic [1:0] {
    SHIFT,
    COUNT,
    PULSE,
    CLOSED
  } state_t;

  logic       scan_en_meta;
  logic       scan_en_sync;
  state_t     state;
  logic [4:0] delay_count;
  logic       capture_pulse;
  logic       gate_enable;
  logic       gated_clk;
  logic       shift_select;

  // Synchronize scan enable
  always_ff @(posedge clk) begin
    scan_en_meta <= scan_en;
    scan_en_sync <= scan_en_meta;
  end

  // Sequence the capture after scan enable falls; shift mode and functional mode hold the start state
  always_ff @(posedge clk) begin
    if (!test_mode || scan_en_sync) begin
      state         <= SHIFT;
      delay_count   <= 5'd0;
      capture_pulse <= 1'b0;
    end else begin
      case (state)
        SHIFT: begin
          state       <= COUNT;
          delay_count <= 5'd0;
        end
        COUNT: begin
          delay_count <= delay_count + 5'd1;
          if (delay_count == 5'(CAPTURE_DELAY - 1)) begin
            state         <= PULSE;
            delay_count   <= 5'd0;
            capture_pulse <= (capture_sel == CAPTURE_SELECT);
          end
        end
        PULSE: begin
          delay_count <= delay_count + 5'd1;
          if (delay_count == 5'd1) begin
            state         <= CLOSED;
            capture_pulse <= 1'b0;
          end
        end
        default: begin
          capture_pulse <= 1'b0;
        end
      endcase
    end
  end

  // Keep the gate open in functional mode
  assign gate_enable = !test_mode || capture_pulse;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // Select the shift clock
  assign shift_select = test_mode && scan_en;

  clock_mux u_root_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_root)
  );

endmodule
