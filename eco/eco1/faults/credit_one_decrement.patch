Deliberate test bug: the issue limit counts only one of a drop and an
acknowledgment that meet in one cycle, so the total leaks a credit.

--- a/rtl/dbt_ack_counter.sv
+++ b/rtl/dbt_ack_counter.sv
@@ -103,7 +103,7 @@
   assign below_down  = total_down < {1'b0, limit};
   assign below_down2 = total_down2 < {1'b0, limit};
 
-  assign decrement = 2'(ack_counted) + 2'(drop);
+  assign decrement = 2'(ack_counted | drop);
 
   always_comb begin
     case (decrement)
