deliberate test bug: a carry out of the low four bits of REVEAL_ROUNDS is lost

--- a/rtl/key_output.sv
+++ b/rtl/key_output.sv
@@ -183,7 +183,7 @@
     end else if (count_pending) begin
       rounds_low <= rounds_low_sum[3:0];
       if (rounds_low_sum[4]) begin
-        rounds_high <= rounds_high_next;
+        rounds_high <= rounds_high;
       end
       positions_passed <= positions_passed + 16'(count_passed);
     end
