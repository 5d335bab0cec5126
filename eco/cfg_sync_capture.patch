# ======================================================================
# cfg_sync_capture.patch: handshake capture held off in the main reset
# ======================================================================

--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -114,8 +114,11 @@
     .q   (req_sync)
   );
 
-  // Capture a new request, apply it at the next edge, then acknowledge
-  assign capture = req_sync && !ack && !pending;
+  // Capture a new request, apply it at the next edge, then acknowledge.
+  // Capture is held off in reset, because the reset clears ack while
+  // req_sync can still be high, and a capture would then load held_data
+  // over a count that the APB half has yet to take.
+  assign capture = req_sync && !ack && !pending && clk_rst_n;
 
   always_ff @(posedge clk) begin
     if (!clk_rst_n) begin
--- a/tb/array/test_resets.svh
+++ b/tb/array/test_resets.svh
@@ -250,6 +250,7 @@
 
   static int sweep_last_okay   = 0;
   static int sweep_first_error = 0;
+  static int sweep_late_reads  = 0;
 
   // Rising edges of pclk after a time, up to the current edge. Times are
   // copied to reals first because Verilator truncates $realtime inside an
@@ -269,14 +270,18 @@
     int              answer_edge;
     int              transfer_edges;
     real             start_ns;
-    bit              in_window;
+    bit              late;
+    bit              count_known;
     longint unsigned count_start;
+    longint unsigned count_spread;
     logic [63:0]     value;
 
-    stage       = 7;
-    epoch       = main_reset_epoch;
-    start_ns    = $realtime;
-    count_start = count_model[VERDICT_TX];
+    stage        = 7;
+    epoch        = main_reset_epoch;
+    start_ns     = $realtime;
+    count_start  = count_model[VERDICT_TX];
+    count_spread = count_slack[VERDICT_TX];
+    count_known  = !count_unknown[VERDICT_TX];
     case (kind)
       SWEEP_INSN_COMMIT:  apb_access(1'b1, insn_hi_address(stage), word[63:32], result);
       SWEEP_COUNT_COMMIT: apb_access(1'b1, count_hi_address(VERDICT_TX), word[63:32], result);
@@ -290,12 +295,12 @@
     end
 
     // Answer of a transfer whose setup phase came before the fall of rst_n
-    in_window = 1'b0;
+    late = 1'b0;
     if (!result.cut && epoch != main_reset_epoch) begin
       answer_edge    = pclk_edges_since(main_fall_ns);
       transfer_edges = pclk_edges_since(start_ns);
-      in_window      = answer_edge > 1;
       if (answer_edge < transfer_edges) begin
+        late = 1'b1;
         if (!result.slverr && answer_edge > SWEEP_OKAY_EDGE) begin
           fail($sformatf("transfer kind %0d waiting while rst_n fell ended with OKAY at pclk edge %0d", kind,
                          answer_edge));
@@ -311,16 +316,18 @@
       end
     end
 
-    // A read answered before the reset returns the count. One answered in
-    // the window may return another word, and only its freezing is checked.
+    // A read that ends with OKAY returns the count, also when it is answered
+    // after rst_n fell, and COUNT_HI then holds the high word of that count.
     frozen      = 1'b0;
     frozen_high = '0;
     if (kind == SWEEP_COUNT_READ && which == SWEEP_MAIN && !result.slverr) begin
       apb_read_word(count_hi_address(VERDICT_TX), frozen_high, 1'b0, "COUNT_HI after a swept COUNT_LO");
       value  = {frozen_high, result.rdata};
       frozen = 1'b1;
-      if (!in_window && !count_unknown[VERDICT_TX] && value - count_start > count_slack[VERDICT_TX]) begin
-        fail($sformatf("swept COUNT_LO and COUNT_HI read %016h, expected %016h", value, count_start));
+      if (late) sweep_late_reads++;
+      if (count_known && value - count_start > count_spread) begin
+        fail($sformatf("swept COUNT_LO and COUNT_HI read %016h, expected %016h%s", value, count_start,
+                       late ? $sformatf(" (answered at pclk edge %0d after rst_n fell)", answer_edge) : ""));
       end
     end
     unfrozen = kind == SWEEP_COUNT_READ && (result.slverr || result.cut);
@@ -398,4 +405,6 @@
     end
     $display("answers after rst_n fell: last OKAY at pclk edge %0d, first PSLVERR at edge %0d", sweep_last_okay,
              sweep_first_error);
+    $display("COUNT_LO reads answered with OKAY after rst_n fell: %0d, each checked against the count",
+             sweep_late_reads);
   endtask
