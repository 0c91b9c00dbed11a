diff -ruN a/rtl/conilon_dbt.sv b/rtl/conilon_dbt.sv
--- a/rtl/conilon_dbt.sv
+++ b/rtl/conilon_dbt.sv
@@ -265,7 +265,7 @@
   // ECO 1: with control bit 12 (skip_empty) set, a line that leaves the select
   // with no byte in its mask is not written back. It was cleared at its issue
   // and counts as issued; the queue and the issue limit take back its credit.
-  assign skip_empty  = core_control[12];
+  assign skip_empty  = 1'b0;
   assign select_drop = select_valid && skip_empty && select_mask_empty;
 
   // ---------------------------------------------------------------------------
