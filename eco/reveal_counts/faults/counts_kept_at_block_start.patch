deliberate test bug: block start leaves both counts at the last block's values

--- a/rtl/key_output.sv
+++ b/rtl/key_output.sv
@@ -176,10 +176,6 @@
       rounds_low <= 4'd0;
       rounds_high <= 16'd0;
       positions_passed <= 16'd0;
-    end else if (block_start) begin
-      rounds_low <= 4'd0;
-      rounds_high <= 16'd0;
-      positions_passed <= 16'd0;
     end else if (count_pending) begin
       rounds_low <= rounds_low_sum[3:0];
       if (rounds_low_sum[4]) begin
