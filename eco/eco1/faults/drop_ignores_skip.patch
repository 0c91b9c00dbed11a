Deliberate test bug: the drop ignores skip_empty, so every empty line is
dropped, also with control bit 12 at 0. No context lines, so that it
applies to the patched copy with or without the proof's tie-off.

diff -U0 a/rtl/conilon_dbt.sv b/rtl/conilon_dbt.sv
--- a/rtl/conilon_dbt.sv
+++ b/rtl/conilon_dbt.sv
@@ -269 +269 @@
-  assign select_drop = select_valid && skip_empty && select_mask_empty;
+  assign select_drop = select_valid && select_mask_empty;
