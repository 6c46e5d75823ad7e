# ===========================================================================
# status_error.patch - sticky fill-error bit in STATUS
# ===========================================================================

--- a/rtl/tmu_regs.sv
+++ b/rtl/tmu_regs.sv
@@ -218,6 +218,7 @@
   // write_status is the registered status write strobe. It clears DROPPED
   // in place of the event of its cycle.
   logic [7:0]       dropped;
+  logic             fill_error;
   logic [3:0][31:0] count;
   logic [3:0][1:0]  increment;
 
@@ -234,6 +235,13 @@
     end
   end
 
+  // An error line in the cycle of a status write keeps FILL_ERROR set, so
+  // that an error between the read and the clearing write is not lost. A
+  // core reset clears it through the held write strobe.
+  always_ff @(posedge clk) begin
+    fill_error <= event_fill_error || (fill_error && !write_status);
+  end
+
   for (genvar n = 0; n < 4; n++) begin : g_count
     always_ff @(posedge clk) begin
       if (write_count[n]) begin
@@ -260,7 +268,7 @@
   end
 
   assign source[16]        = {31'd0, halt};
-  assign source[17]        = {16'd0, dropped, credits, invalidating, idle, sweep, 1'b0};
+  assign source[17]        = {16'd0, dropped, credits, invalidating, idle, sweep, fill_error};
   assign source_select[16] = select_control;
   assign source_select[17] = select_status;
 
