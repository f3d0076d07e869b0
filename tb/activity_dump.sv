// Activity dump of the bench, bound into tb for the hand-off's virus activity (scripts/virus_activity.sh)
// With +activity=FILE, +activity_from_ns and +activity_to_ns, it dumps every signal of the block from the first
// time to the second and then ends the run. Without them it does nothing.
`timescale 1ns/1ps
module activity_dump;
  real from_ns;
  real to_ns;
  string file;
  initial begin
    if ($value$plusargs("activity=%s", file) && $value$plusargs("activity_from_ns=%f", from_ns) &&
        $value$plusargs("activity_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
bind tb activity_dump u_activity_dump();
