# ===========================================================================
# issue_rule.patch - miss issue held to the head entry on few credits
# ===========================================================================

--- a/rtl/tmu_missq.sv
+++ b/rtl/tmu_missq.sv
@@ -262,13 +262,27 @@
   logic [ENTRIES-1:0] eligible;
   logic [3:0]         credits_next;
   logic               credit_ok;
+  logic               few_credits;
   logic               issue_valid_next;
   logic [ENTRY_W-1:0] issue_index_next;
 
+  // With two or fewer credits on the counter, only the entry that the head
+  // record waits on may be picked. The flag is the counter's decode loaded
+  // with the counter, so it equals credits <= 2 and the sixteen eligibility
+  // masks start from a flop rather than from the credit adder.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      few_credits <= 1'b0;
+    end else begin
+      few_credits <= (credits_next <= 4'd2);
+    end
+  end
+
   always_comb begin
     for (int e = 0; e < ENTRIES; e++) begin
       eligible[e] = valid[e] && !issued_next[e] && !filled[e]
-                 && (older_done[e] || (head_wait_unissued && (head_wait_entry == ENTRY_W'(e))));
+                 && ((older_done[e] && !few_credits)
+                  || (head_wait_unissued && (head_wait_entry == ENTRY_W'(e))));
     end
   end
 
--- a/tb/elnath_tmu_tb.sv
+++ b/tb/elnath_tmu_tb.sv
@@ -1952,8 +1952,12 @@
     end
     direct_phase("reset_core: sixteen misses after the reset");
     $display("reset_core: at most %0d requests in flight after the reset", u_l2.max_in_flight);
-    if (u_l2.max_in_flight != 8) begin
-      fail($sformatf("at most %0d requests in flight after the reset, expected 8", u_l2.max_in_flight));
+    // With the issue rule a request for any entry but the head record's
+    // needs three credits on the counter, and the head record's entry was
+    // the first requested. The counter lags by a cycle, so six credits are
+    // used, or seven when two such requests leave in consecutive cycles.
+    if (u_l2.max_in_flight < 6 || u_l2.max_in_flight > 7) begin
+      fail($sformatf("at most %0d requests in flight after the reset, expected 6 or 7", u_l2.max_in_flight));
     end
     u_l2.credit_after_fill = 1'b0;
     check_idle_registers("after the misses that follow the reset");
