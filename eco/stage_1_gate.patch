# ==============================================================================
# stage_1_gate.patch
# tmo_pq stage 1 gate enabled by enter, and its clock gate check
# ==============================================================================

diff --git a/rtl/tmo_pq.v b/rtl/tmo_pq.v
index 846bc46..b4dc9e3 100644
--- a/rtl/tmo_pq.v
+++ b/rtl/tmo_pq.v
@@ -152,7 +152,7 @@ module tmo_pq (
 
     tmo_clkgate u_stage_1_gate (
         .clk     (clk),
-        .en      ((advance & main_valid) | ~rst_n),
+        .en      (enter | ~rst_n),
         .test_en (test_en),
         .gclk    (stage_1_clk)
     );
diff --git a/tb/tmo_gate_checks.sv b/tb/tmo_gate_checks.sv
index 7f6ddc0..bfff467 100644
--- a/tb/tmo_gate_checks.sv
+++ b/tb/tmo_gate_checks.sv
@@ -673,7 +673,8 @@ module tmo_gate_checks;
                       tmo_tb.dut.u_pq.u_skid.in_valid, tmo_tb.dut.u_pq.u_skid.in_ready,
                       tmo_tb.dut.u_pq.u_skid.spare_valid,
                       tmo_tb.dut.u_pq.u_skid.main_valid, !tmo_tb.dut.u_pq.u_skid.main_take, "u_pq.u_skid");
-            stage_rule(tmo_tb.dut.u_pq.u_stage_1_gate.en, tmo_tb.dut.u_pq.main_valid && !pq_stall,
+            stage_rule(tmo_tb.dut.u_pq.u_stage_1_gate.en,
+                       tmo_tb.dut.u_pq.main_valid && !pq_stall && !tmo_tb.dut.u_pq.block,
                        "u_pq.u_stage_1_gate");
             stage_rule(tmo_tb.dut.u_pq.u_stage_2_gate.en,
                        tmo_tb.dut.u_pq.valid_1 && !pq_stall || tmo_tb.dut.u_pq.access_capture,
@@ -844,6 +845,50 @@ module tmo_gate_checks;
 
     end
 
+    // Waits of a first pixel at the PQ hold point
+    int unsigned pq_wait_cycles   = 0;
+    int unsigned pq_wait_edges    = 0;
+    bit          pq_waiting       = 1'b0;
+    realtime     pq_wait_began    = 0;
+    realtime     pq_longest_start = 0;
+    realtime     pq_longest_end   = 0;
+
+    // A wait spans the strobes before its own edges, so its interval ends at
+    // the first strobe that sees the hold point free
+    function automatic void close_pq_wait();
+        pq_waiting = 1'b0;
+        if ($realtime - pq_wait_began > pq_longest_end - pq_longest_start) begin
+            pq_longest_start = pq_wait_began;
+            pq_longest_end   = $realtime;
+        end
+    endfunction
+
+    always @(posedge tmo_tb.core_sample) begin
+        if (tmo_tb.rst_core_n && tmo_tb.dut.rst_n === 1'b1 && tmo_tb.dut.u_pq.block === 1'b1) begin
+            pq_wait_cycles = pq_wait_cycles + 1;
+            if (tmo_tb.dut.u_pq.u_stage_1_gate.en === 1'b1) begin
+                pq_wait_edges = pq_wait_edges + 1;
+            end
+            if (!pq_waiting) begin
+                pq_waiting    = 1'b1;
+                pq_wait_began = $realtime;
+            end
+        end else if (pq_waiting) begin
+            close_pq_wait();
+        end
+    end
+
+    // Printed after the bench verdict, since the bench ends every run itself
+    final begin
+        if (pq_waiting) begin
+            close_pq_wait();
+        end
+        $display("FIGURE pq_stage_1_wait_edges %0d", pq_wait_edges);
+        $display("FIGURE pq_wait_cycles %0d", pq_wait_cycles);
+        $display("FIGURE pq_wait_start_ns %0d", int'(pq_longest_start));
+        $display("FIGURE pq_wait_end_ns %0d", int'(pq_longest_end));
+    end
+
 endmodule
 
 bind tmo_tb tmo_gate_checks u_gate_checks ();
