Deliberate test bug: the ring read of the control register returns bit 12
as 0. skip_empty is still stored and acts, but never reads back as written.

diff -U0 a/rtl/dbt_ring_node.sv b/rtl/dbt_ring_node.sv
--- a/rtl/dbt_ring_node.sv
+++ b/rtl/dbt_ring_node.sv
@@ -100 +100 @@
-      ADDRESS_CONTROL:    read_value = {16'd0, control};
+      ADDRESS_CONTROL:    read_value = {16'd0, control[15:13], 1'b0, control[11:0]};
