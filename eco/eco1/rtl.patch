diff -ruN a/rtl/conilon_dbt.sv b/rtl/conilon_dbt.sv
--- a/rtl/conilon_dbt.sv
+++ b/rtl/conilon_dbt.sv
@@ -242,6 +242,11 @@
   logic [2:0]             select_bank;
   logic [7:0]             select_line;
   logic [127:0]           select_mask;
+  logic                   select_mask_empty;
+  logic                   select_drop;
+  logic                   skip_empty;
+  logic [15:0]            core_control;
+  logic                   core_control_valid;
 
   dbt_mask_select u_select (
     .clk        (clk),
@@ -253,9 +258,16 @@
     .valid      (select_valid),
     .bank       (select_bank),
     .line       (select_line),
-    .mask       (select_mask)
+    .mask       (select_mask),
+    .mask_empty (select_mask_empty)
   );
 
+  // ECO 1: with control bit 12 (skip_empty) set, a line that leaves the select
+  // with no byte in its mask is not written back. It was cleared at its issue
+  // and counts as issued; the queue and the issue limit take back its credit.
+  assign skip_empty  = core_control[12];
+  assign select_drop = select_valid && skip_empty && select_mask_empty;
+
   // ---------------------------------------------------------------------------
   // Writeback queue and acknowledgments
   // ---------------------------------------------------------------------------
@@ -270,6 +282,7 @@
     .space    (queue_space),
     .empty    (queue_empty),
     .in_valid (select_valid),
+    .drop     (select_drop),
     .in_bank  (select_bank),
     .in_line  (select_line),
     .in_mask  (select_mask),
@@ -283,8 +296,6 @@
   logic                   wb_accept;
   logic [11:0]            outstanding;
   logic                   ack_underflow;
-  logic [15:0]            core_control;
-  logic                   core_control_valid;
 
   assign wb_accept = wb_valid && wb_ready;
 
@@ -292,6 +303,7 @@
     .clk              (clk),
     .reset            (core_reset),
     .reserve          (reserve),
+    .drop             (select_drop),
     .accept           (wb_accept),
     .ack_valid        (ack_valid),
     .limit            (core_control[11:0]),
diff -ruN a/rtl/dbt_ack_counter.sv b/rtl/dbt_ack_counter.sv
--- a/rtl/dbt_ack_counter.sv
+++ b/rtl/dbt_ack_counter.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        reset,
   input  logic        reserve,
+  input  logic        drop,
   input  logic        accept,
   input  logic        ack_valid,
   input  logic [11:0] limit,
@@ -74,28 +75,48 @@
 
   // Total covers the reserved entries inside the block and the writebacks
   // outstanding at the memory side, so it is one bit wider than the latter.
-  // The three compares start from flops, and the late reserve only selects.
+  // A line dropped at the select (ECO 1) returns its credit in the cycle of
+  // the drop. A reserve, a drop and an acknowledgment can meet in one cycle,
+  // and the total moves by their exact sum. The four compares start from
+  // flops, the early decrements pick two of them, and the late reserve only
+  // selects between those two, so issue_ok stays one flop behind.
   logic [12:0] total;
   logic [12:0] total_up;
   logic [12:0] total_down;
+  logic [12:0] total_down2;
+  logic [1:0]  decrement;
   logic        below_up;
   logic        below_same;
   logic        below_down;
+  logic        below_down2;
+  logic        below_reserve;
+  logic        below_hold;
   logic        below_next;
+  logic [12:0] total_reserve;
+  logic [12:0] total_hold;
 
-  assign total_up   = total + 1'b1;
-  assign total_down = total - 1'b1;
-  assign below_up   = total_up < {1'b0, limit};
-  assign below_same = total < {1'b0, limit};
-  assign below_down = total_down < {1'b0, limit};
+  assign total_up    = total + 1'b1;
+  assign total_down  = total - 1'b1;
+  assign total_down2 = total - 13'd2;
+  assign below_up    = total_up < {1'b0, limit};
+  assign below_same  = total < {1'b0, limit};
+  assign below_down  = total_down < {1'b0, limit};
+  assign below_down2 = total_down2 < {1'b0, limit};
+
+  assign decrement = 2'(ack_counted) + 2'(drop);
 
   always_comb begin
-    if (reserve && !ack_counted)
-      below_next = below_up;
-    else if (!reserve && ack_counted)
-      below_next = below_down;
-    else
-      below_next = below_same;
+    case (decrement)
+      2'd0:    begin below_reserve = below_up;   below_hold = below_same;  end
+      2'd1:    begin below_reserve = below_same; below_hold = below_down;  end
+      default: begin below_reserve = below_down; below_hold = below_down2; end
+    endcase
+    case (decrement)
+      2'd0:    begin total_reserve = total_up;   total_hold = total;       end
+      2'd1:    begin total_reserve = total;      total_hold = total_down;  end
+      default: begin total_reserve = total_down; total_hold = total_down2; end
+    endcase
+    below_next = reserve ? below_reserve : below_hold;
   end
 
   always_ff @(posedge clk) begin
@@ -104,10 +125,7 @@
       issue_ok <= 1'b0;
     end
     else begin
-      if (reserve && !ack_counted)
-        total <= total_up;
-      else if (!reserve && ack_counted)
-        total <= total_down;
+      total    <= reserve ? total_reserve : total_hold;
       issue_ok <= limit_valid && (limit == '0 || below_next);
     end
   end
diff -ruN a/rtl/dbt_mask_select.sv b/rtl/dbt_mask_select.sv
--- a/rtl/dbt_mask_select.sv
+++ b/rtl/dbt_mask_select.sv
@@ -12,7 +12,8 @@
   output logic              valid,
   output logic [2:0]        bank,
   output logic [7:0]        line,
-  output logic [127:0]      mask
+  output logic [127:0]      mask,
+  output logic              mask_empty
 );
 
   // ---------------------------------------------------------------------------
@@ -81,4 +82,12 @@
     assign mask[32*s +: 32] = bits;
   end
 
+  // ---------------------------------------------------------------------------
+  // Zero test
+  // ---------------------------------------------------------------------------
+
+  // One reduction behind the register: the mask that the port would carry has
+  // no byte set.
+  assign mask_empty = mask == '0;
+
 endmodule
diff -ruN a/rtl/dbt_wb_queue.sv b/rtl/dbt_wb_queue.sv
--- a/rtl/dbt_wb_queue.sv
+++ b/rtl/dbt_wb_queue.sv
@@ -12,6 +12,7 @@
   output logic         space,
   output logic         empty,
   input  logic         in_valid,
+  input  logic         drop,
   input  logic [2:0]   in_bank,
   input  logic [7:0]   in_line,
   input  logic [127:0] in_mask,
@@ -30,20 +31,21 @@
   // ---------------------------------------------------------------------------
 
   // An entry is reserved at its issue and freed when the port accepts it, so
-  // the count also covers the read, select and output stages.
+  // the count also covers the read, select and output stages. A line dropped
+  // at the select (ECO 1) frees its reservation there and is never written.
+  // A reserve, an acceptance and a drop can meet in one cycle, and the count
+  // moves by their exact sum.
   logic                   accept;
+  logic                   write;
   logic [COUNT_WIDTH-1:0] reserved;
   logic [COUNT_WIDTH-1:0] reserved_next;
 
   assign accept = wb_valid && wb_ready;
+  assign write  = in_valid && !drop;
 
-  always_comb begin
-    reserved_next = reserved;
-    if (reserve && !accept)
-      reserved_next = reserved + 1'b1;
-    else if (!reserve && accept)
-      reserved_next = reserved - 1'b1;
-  end
+  always_comb
+    reserved_next = reserved + COUNT_WIDTH'(reserve) - COUNT_WIDTH'(accept)
+                             - COUNT_WIDTH'(drop);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -77,7 +79,7 @@
     entry_valid_next = entry_valid;
     if (output_load)
       entry_valid_next = entry_valid_next & ~read_select;
-    if (in_valid)
+    if (write)
       entry_valid_next = entry_valid_next | write_select;
   end
 
@@ -89,7 +91,7 @@
     end
     else begin
       entry_valid <= entry_valid_next;
-      if (in_valid)
+      if (write)
         write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
       if (output_load)
         read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
@@ -108,7 +110,7 @@
     logic        address_clk;
     logic [10:0] address;
 
-    assign entry_load = in_valid && write_select[e];
+    assign entry_load = write && write_select[e];
 
     dbt_clock_gate u_address_gate (
       .clk         (clk),
