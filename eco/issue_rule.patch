# ===========================================================================
# issue_rule.patch - miss issue held to the head entry on few credits
# ===========================================================================

--- a/rtl/tmu_missq.sv
+++ b/rtl/tmu_missq.sv
@@ -257,13 +257,19 @@ module tmu_missq
   logic [ENTRIES-1:0] eligible;
   logic [3:0]         credits_next;
   logic               credit_ok;
+  logic               few_credits;
   logic               issue_valid_next;
   logic [ENTRY_W-1:0] issue_index_next;
 
+  // With two or fewer credits left at the request, only the entry that the
+  // head record waits on may be picked, so the last credits stay free for it.
+  assign few_credits = (credits_next <= 4'd2);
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
@@ -1753,8 +1753,10 @@ module elnath_tmu_tb;
     end
     direct_phase("reset_core: sixteen misses after the reset");
     $display("reset_core: at most %0d requests in flight after the reset", u_l2.max_in_flight);
-    if (u_l2.max_in_flight != 8) begin
-      fail($sformatf("at most %0d requests in flight after the reset, expected 8", u_l2.max_in_flight));
+    // With the issue rule the last two credits wait for the head record's entry, which is already
+    // in flight, so six of the eight credits are used
+    if (u_l2.max_in_flight != 6) begin
+      fail($sformatf("at most %0d requests in flight after the reset, expected 6", u_l2.max_in_flight));
     end
     u_l2.credit_after_fill = 1'b0;
     check_idle_registers("after the misses that follow the reset");
