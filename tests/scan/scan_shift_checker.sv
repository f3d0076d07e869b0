// Scan chain shift checker

`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 8
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int ALTERNATING = 64;
  localparam int WINDOW      = ALTERNATING + CHAINS + 16;

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int longest;
  int cycles;
  int passed;
  int failed;

  // Alternate, then walk a single one at a place of the chain's own
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < ALTERNATING) begin
      return logic'((cycle + chain) % 2);
    end
    return logic'(cycle == ALTERNATING + 4 + chain);
  endfunction

  // Read the chain lengths and inversions
  initial begin
    string file_name;
    int file;
    int chain;
    int flops;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d\n", chain, flops) != 2 || chain != index) begin
        $fatal(1, "chain file %s has no line for chain %0d", file_name, index);
      end
      length[index] = flops;
      invert[index] = flops % 2;
      errors[index] = 0;
      first_error[index] = -1;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
    cycles = longest + WINDOW;
    $display("Shifting %0d chains, longest %0d flops, for %0d cycles", CHAINS, longest, cycles);
  end

  // Shift: drive after the fall, sample before the rise
  initial begin
    shift_clk = 1'b0;
    scan_in = '0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ invert[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
      #1 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      #1;
      if ((cycle + 1) % 250 == 0) begin
        $display("Cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
        $display("Chain %0d: %0d flops, %0d bits unloaded as loaded", chain, length[chain], WINDOW);
      end else begin
        failed++;
        $display("Chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d", chain, length[chain], errors[chain], WINDOW,
                 first_error[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d chains failed", failed);
    end
    $finish;
  end

endmodule
