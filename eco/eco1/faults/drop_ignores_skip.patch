Deliberate test bug: the drop ignores skip_empty, so every empty line is
dropped, also with control bit 12 at 0.

--- a/rtl/conilon_dbt.sv
+++ b/rtl/conilon_dbt.sv
@@ -266,7 +266,7 @@
   // with no byte in its mask is not written back. It was cleared at its issue
   // and counts as issued; the queue and the issue limit take back its credit.
   assign skip_empty  = core_control[12];
-  assign select_drop = select_valid && skip_empty && select_mask_empty;
+  assign select_drop = select_valid && select_mask_empty;
 
   // ---------------------------------------------------------------------------
   // Writeback queue and acknowledgments
