Deliberate test bug: the zero test of the select's mask is a NAND reduction
where a NOR is meant, so every mask with one byte clear counts as empty.
With skip_empty set nearly every line is dropped, non-empty ones included.

diff -U0 a/rtl/dbt_mask_select.sv b/rtl/dbt_mask_select.sv
--- a/rtl/dbt_mask_select.sv
+++ b/rtl/dbt_mask_select.sv
@@ -91 +91 @@
-  assign mask_empty = mask == '0;
+  assign mask_empty = ~&mask;
