Release 1.1 of the top: reset pulses of any width, and the revision in ID

diff -ruN a/rtl/common/reset_sync.sv b/rtl/common/reset_sync.sv
--- a/rtl/common/reset_sync.sv
+++ b/rtl/common/reset_sync.sv
@@ -9,13 +9,25 @@
 
   logic stage1_n;
   logic stage2_n;
+  logic stage3_n;
+  logic hold_n;
 
   // Pass assertion and release through two flops
   always_ff @(posedge clk) begin
     stage1_n <= rst_in_n;
     stage2_n <= stage1_n;
+    stage3_n <= stage2_n;
   end
 
+  // Hold the reset for a second edge after the second stage sees it
+  // A reset seen at one edge only would otherwise reset the domain for a single cycle, which the tiles'
+  // registered reset does not follow. The gate is a kit cell, so that the ECO places exactly this cell.
+  AND2x2_ASAP7_75t_R u_hold (
+    .A (stage2_n),
+    .B (stage3_n),
+    .Y (hold_n)
+  );
+
   // Let the tester drive reset directly in test mode
   // The bypass is built from kit cells, because synthesis otherwise adds a consensus term that leaves a path from
   // the raw reset to every flop in functional mode.
@@ -30,7 +42,7 @@
     .A1 (test_mode),
     .A2 (rst_in_n),
     .B1 (test_mode_n),
-    .B2 (stage2_n),
+    .B2 (hold_n),
     .Y  (rst_out_n)
   );
 
diff -ruN a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -33,7 +33,7 @@
   input  logic        busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4849_5A01;
+  localparam logic [31:0] ID_VALUE = 32'h4849_5A02;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
diff -ruN a/tb/euphorbia_hiz_tb.sv b/tb/euphorbia_hiz_tb.sv
--- a/tb/euphorbia_hiz_tb.sv
+++ b/tb/euphorbia_hiz_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_SURVIVOR_COUNT = 12'h014;
   localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h018;
   localparam logic [11:0] ADDR_SCRATCH = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h4849_5A01;
+  localparam logic [31:0] ID_VALUE = 32'h4849_5A02;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DROPPED = 2'b11;
@@ -120,12 +120,18 @@
   bit rready_hold = 1'b0;
 
   // Reset tracking
-  logic [1:0] core_sync = 2'b00;
-  logic [1:0] axi_sync = 2'b00;
+  // Each synchronizer holds its reset for two edges once its second stage has seen it, and releases it on the
+  // third edge after the input rises.
+  localparam int RELEASE_EDGES = 3;
+  logic [2:0] core_sync = 3'b000;
+  logic [2:0] axi_sync = 3'b000;
+  wire core_sync_done = core_sync[1] && core_sync[2];
+  wire axi_sync_done = axi_sync[1] && axi_sync[2];
   bit core_reset_active = 1'b1;
   bit axi_reset_active = 1'b1;
   bit core_low_seen = 1'b1;
   int core_rise_samples = 0;
+  int core_out_edges = 0;
   longint core_release_cycle = 0;
   longint last_progress = 0;
 
@@ -397,9 +403,11 @@
     bit disp_move;
     int bin_number;
 
-    reset_active = !core_sync[1];
-    core_sync <= {core_sync[0], rst_n};
+    reset_active = !core_sync_done;
+    core_sync <= {core_sync[1:0], rst_n};
     core_reset_active = reset_active;
+    if (reset_active) core_out_edges = 0;
+    else core_out_edges++;
 
     // Track the reset input
     if (!rst_n) begin
@@ -432,11 +440,11 @@
           if ($isunknown({bin_ready, disp_valid})) fail("bin_ready or disp_valid unknown");
           if (disp_valid && $isunknown(disp_data)) fail("disp_data unknown while valid");
         end
-        if (rst_n && core_rise_samples >= 1 && core_rise_samples <= 3 && bin_ready) fail("bin_ready high before the tiles leave reset");
-        if (rst_n && core_rise_samples == 9 && !bin_ready) fail("bin_ready still low eight edges after rst_n rose");
+        if (core_out_edges == 1 && bin_ready) fail("bin_ready high before the tiles leave reset");
+        if (rst_n && core_out_edges == 7 && !bin_ready) fail("bin_ready still low seven edges after the core reset ended");
 
         // Expect bin_ready while the word's record bank is free
-        if (rst_n && !reset_active && core_rise_samples > 10 && bin_valid && !bin_ready) begin
+        if (rst_n && !reset_active && core_out_edges > 8 && bin_valid && !bin_ready) begin
           bin_number = model.bins_closed;
           if (bin_number < 2) fail($sformatf("bin_ready low for bin %0d with both record banks free", bin_number));
           else if (closed_bins.exists(bin_number - 2) && closed_bins[bin_number - 2].first_word >= 0 &&
@@ -496,20 +504,20 @@
   end
 
   // No transfer while a domain is in reset
-  assert property (@(posedge clk) disable iff (test_hold || cycle < 4) !core_sync[1] |-> !bin_ready && !disp_valid)
+  assert property (@(posedge clk) disable iff (test_hold || cycle < 4) !core_sync_done |-> !bin_ready && !disp_valid)
     else fail("bin_ready or disp_valid high while the core is in reset");
   assert property (@(posedge axi_clk) disable iff (test_hold || axi_edge < 4)
-                   !axi_sync[1] |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
+                   !axi_sync_done |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
     else fail("AXI4-Lite ready or valid high while axi_rst_n is in effect");
 
   // Valid holds with stable data until the transfer
-  assert property (@(posedge clk) disable iff (test_hold || !rst_n || !core_sync[1]) disp_valid && !disp_ready |=> disp_valid && $stable(disp_data))
+  assert property (@(posedge clk) disable iff (test_hold || !rst_n || !core_sync_done) disp_valid && !disp_ready |=> disp_valid && $stable(disp_data))
     else fail("dispatch word withdrawn or changed before it moved");
   assert property (@(posedge clk) disable iff (test_hold || !rst_n) bin_valid && !bin_ready |=> bin_valid && $stable(bin_data))
     else fail("binner word withdrawn or changed before it moved");
-  assert property (@(posedge axi_clk) disable iff (test_hold || !axi_rst_n || !axi_sync[1]) s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
+  assert property (@(posedge axi_clk) disable iff (test_hold || !axi_rst_n || !axi_sync_done) s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
     else fail("write response withdrawn or changed before it was taken");
-  assert property (@(posedge axi_clk) disable iff (test_hold || !axi_rst_n || !axi_sync[1])
+  assert property (@(posedge axi_clk) disable iff (test_hold || !axi_rst_n || !axi_sync_done)
                    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rresp, s_axi_rdata}))
     else fail("read response withdrawn or changed before it was taken");
 
@@ -522,8 +530,8 @@
     bit ar_move;
     bit r_move;
 
-    reset_active = !axi_sync[1];
-    axi_sync <= {axi_sync[0], axi_rst_n};
+    reset_active = !axi_sync_done;
+    axi_sync <= {axi_sync[1:0], axi_rst_n};
     axi_reset_active = reset_active;
 
     if (!test_hold) begin
@@ -1503,10 +1511,11 @@
   endtask
 
   // Short core resets with full tile pipelines
-  // Hold rst_n low for two clk edges at least. After one edge the tiles leave reset a cycle after the broadcast and
-  // return a credit that it counts again.
+  // A pulse across one clk edge is a whole reset. Those rounds put that edge on a rising edge of axi_clk or
+  // between two, because the tiles' registered reset and the broadcast's credits must agree either way.
   task automatic full_pipeline_resets();
-    int low_edges[8] = '{2, 2, 3, 2, 2, 8, 2, 2};
+    int low_edges[8] = '{1, 1, 2, 1, 3, 1, 8, 2};
+    bit axi_rise[8] = '{1, 0, 1, 0, 0, 1, 0, 1};
     for (int round = 0; round < 8; round++) begin
       logic [303:0] records[$];
       int base = model.bins_closed;
@@ -1527,6 +1536,7 @@
 
       // Pulse rst_n across a few edges
       @(negedge clk);
+      while (axi_clk == axi_rise[round]) @(negedge clk);
       rst_n = 1'b0;
       bin_queue.delete();
       overflow_ref = 1'b0;
@@ -1534,7 +1544,8 @@
       repeat (low_edges[round]) @(posedge clk);
       @(negedge clk);
       rst_n = 1'b1;
-      $display("PROGRESS %0.3f ns: rst_n low at %0d edges with full tile pipelines", $realtime, low_edges[round]);
+      $display("PROGRESS %0.3f ns: rst_n low at %0d edges with full tile pipelines, first on %s of axi_clk", $realtime,
+               low_edges[round], axi_rise[round] ? "a rising edge" : "a falling edge");
 
       // Send fresh bins
       wait_cycles(12);
@@ -2101,20 +2112,27 @@
     check_counter(ADDR_PRIM_COUNT, "PRIM_COUNT after rst_n");
   endtask
 
-  task automatic pulse_axi_reset(input int kind);
+  // Reset AXI4-Lite with a write (kind 0), a read (1) or both (2) in progress, across low_edges edges of axi_clk
+  task automatic pulse_axi_reset(input int kind, input int low_edges);
     logic [31:0] data;
     logic [1:0] resp;
+    logic [1:0] read_resp;
     int release_edge;
+    string what = kind == 0 ? "a write" : kind == 1 ? "a read" : "a write and a read";
     set_bypass(1'b1);
     write_reg(ADDR_SCRATCH, 32'hCAFE_F00D);
 
     // Leave an access in progress
+    read_resp = RESP_DROPPED;
+    resp = RESP_DROPPED;
     fork
       begin
-        if (kind == 0) axi_write(ADDR_SCRATCH, 32'h1111_2222, 4'hF, 1, resp);
-        else begin
+        if (kind != 1) axi_write(ADDR_SCRATCH, 32'h1111_2222, 4'hF, 1, resp);
+      end
+      begin
+        if (kind != 0) begin
           rready_hold = 1'b1;
-          axi_read(ADDR_ID, data, resp);
+          axi_read(ADDR_ID, data, read_resp);
         end
       end
       begin
@@ -2123,26 +2141,91 @@
         #(period_ns / 2.0);
         axi_rst_n = 1'b0;
         record_bypass(1'b0);
-        if (kind == 0) $display("PROGRESS %0.3f ns: axi_rst_n low with a write in progress", $realtime);
-        else $display("PROGRESS %0.3f ns: axi_rst_n low with a read in progress", $realtime);
+        $display("PROGRESS %0.3f ns: axi_rst_n low across %0d edges with %s in progress", $realtime, low_edges, what);
+        repeat (low_edges) @(posedge axi_clk);
+        #(period_ns / 2.0);
+        axi_rst_n = 1'b1;
+        release_edge = axi_edge;
+        $display("PROGRESS %0.3f ns: axi_rst_n high", $realtime);
       end
     join
-    if (resp != RESP_DROPPED) fail("access in progress was not dropped by axi_rst_n");
+    if (kind != 1 && resp != RESP_DROPPED) fail("write in progress was not dropped by axi_rst_n");
+    if (kind != 0 && read_resp != RESP_DROPPED) fail("read in progress was not dropped by axi_rst_n");
     rready_hold = 1'b0;
-    step_off_edge();
-    repeat (6) @(posedge axi_clk);
-    #(period_ns / 2.0);
-    axi_rst_n = 1'b1;
-    release_edge = axi_edge;
-    $display("PROGRESS %0.3f ns: axi_rst_n high", $realtime);
 
-    // Read in the first cycle after the reset ends
+    // Read in the first cycle after the reset ends, raising arvalid after the first edge that sees the release
+    @(posedge axi_clk);
     axi_read(ADDR_CTRL, data, resp);
-    if (last_ar_edge != release_edge + 2) fail($sformatf("read after axi_rst_n taken %0d edges after release", last_ar_edge - release_edge + 1));
+    if (last_ar_edge != release_edge + RELEASE_EDGES)
+      fail($sformatf("read after axi_rst_n taken %0d edges after release", last_ar_edge - release_edge + 1));
     if (data != 0 || resp != RESP_OKAY) fail($sformatf("CTRL after axi_rst_n read %08h", data));
     expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after axi_rst_n");
   endtask
 
+  // Pulse both resets across one rising edge of clk and axi_clk with bins in flight, then use both at once
+  task automatic both_resets_one_edge();
+    logic [31:0] data;
+    logic [1:0] resp;
+    int release_edge;
+    write_reg(ADDR_SCRATCH, 32'h0BAD_CAFE);
+    for (int b = 0; b < 6; b++) random_bin(random_size() % 50, 14'h6F8 + b);
+    while (model.bins_closed < 2) @(posedge clk);
+    @(negedge clk);
+    while (axi_clk != 1'b0) @(negedge clk);
+    rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    bin_queue.delete();
+    overflow_ref = 1'b0;
+    overflow_change = cycle;
+    record_bypass(1'b0);
+    @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    release_edge = axi_edge;
+    $display("PROGRESS %0.3f ns: rst_n and axi_rst_n low across one edge with bins in flight", $realtime);
+
+    // Send a bin and read in the first cycle after the reset ends
+    random_bin(stimulus.range(10, 40), 14'h6FE);
+    @(posedge axi_clk);
+    axi_read(ADDR_SCRATCH, data, resp);
+    if (last_ar_edge != release_edge + RELEASE_EDGES)
+      fail($sformatf("read after both resets taken %0d edges after release", last_ar_edge - release_edge + 1));
+    if (data != 0 || resp != RESP_OKAY) fail($sformatf("SCRATCH after both resets across one edge read %08h", data));
+    wait_drain();
+    check_counters();
+  endtask
+
+  // Pulses that span no clock edge, which must change nothing
+  task automatic edgeless_resets();
+    logic [31:0] data;
+    logic [1:0] resp;
+    write_reg(ADDR_SCRATCH, 32'h600D_F00D);
+    for (int b = 0; b < 6; b++) random_bin(random_size() % 50, 14'h690 + b);
+    while (model.bins_closed < 1) @(posedge clk);
+    for (int kind = 0; kind < 3; kind++) begin
+      fork
+        axi_read(ADDR_SCRATCH, data, resp);
+        begin
+          @(negedge clk);
+          #(period_ns / 8.0);
+          if (kind != 1) rst_n = 1'b0;
+          if (kind != 0) axi_rst_n = 1'b0;
+          #(period_ns / 4.0);
+          rst_n = 1'b1;
+          axi_rst_n = 1'b1;
+          $display("PROGRESS %0.3f ns: %s low between two edges", $realtime,
+                   kind == 0 ? "rst_n" : kind == 1 ? "axi_rst_n" : "rst_n and axi_rst_n");
+        end
+      join
+      if (data != 32'h600D_F00D || resp != RESP_OKAY) fail($sformatf("SCRATCH read %08h across a reset between edges", data));
+      wait_cycles(5 + 3 * kind);
+    end
+    wait_drain();
+    check_counters();
+    expect_reg(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH after resets between edges");
+  endtask
+
   task automatic run_resets();
     disp_stall_percent = 20;
     bin_gap_percent = 10;
@@ -2165,11 +2248,11 @@
       set_bypass(1'b0);
     end
 
-    // Reset AXI4-Lite alone while the core keeps going
-    for (int kind = 0; kind < 2; kind++) begin
+    // Reset AXI4-Lite alone while the core keeps going, across six edges and across one
+    for (int round = 0; round < 5; round++) begin
       for (int b = 0; b < 8; b++) random_bin(random_size() % 50, 14'h6C0 + b);
       while (model.bins_closed < 2) @(posedge clk);
-      pulse_axi_reset(kind);
+      pulse_axi_reset(round % 3, round < 2 ? 6 : 1);
       axi_background = 1'b1;
       wait_drain();
       axi_background = 1'b0;
@@ -2192,6 +2275,12 @@
     wait_drain();
     expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after both resets");
 
+    // Reset both domains across one edge in mid-traffic
+    both_resets_one_edge();
+
+    // Pulse each reset, then both, between two clock edges
+    edgeless_resets();
+
     disp_stall_percent = 0;
     bin_gap_percent = 0;
     axi_ready_stall_percent = 0;
