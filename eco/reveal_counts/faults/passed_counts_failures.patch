deliberate test bug: PASSED counts the failed positions instead of the passed ones

--- a/rtl/key_output.sv
+++ b/rtl/key_output.sv
@@ -160,7 +160,7 @@
 
   always_ff @(posedge clk) begin
     count_rounds <= key_out_data[19:16];
-    count_passed <= !key_out_data[31];
+    count_passed <= key_out_data[31];
   end
 
   logic [3:0]  rounds_low;
