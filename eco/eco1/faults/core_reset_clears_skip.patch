Deliberate test bug: a core reset, sampled on the ring clock, clears bit 12
of the control register in the ring node, so skip_empty does not survive a
core reset alone.

diff -U0 a/rtl/conilon_dbt.sv b/rtl/conilon_dbt.sv
--- a/rtl/conilon_dbt.sv
+++ b/rtl/conilon_dbt.sv
@@ -84,0 +85,5 @@
+  logic core_reset_ring;
+
+  always_ff @(posedge ring_clk)
+    core_reset_ring <= !rst_n;
+
@@ -396,0 +402 @@
+    .core_reset     (core_reset_ring),
diff -U0 a/rtl/dbt_ring_node.sv b/rtl/dbt_ring_node.sv
--- a/rtl/dbt_ring_node.sv
+++ b/rtl/dbt_ring_node.sv
@@ -7,0 +8 @@
+  input  logic        core_reset,
@@ -130,0 +132,2 @@
+    else if (core_reset)
+      control[12] <= 1'b0;
