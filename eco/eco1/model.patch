--- a/model/dbt_ref.sv
+++ b/model/dbt_ref.sv
@@ -77,9 +77,11 @@
     bit [127:0] base_must [LINES];
     bit [127:0] base_may  [LINES];
     bit         base_touched [LINES];
+    bit         base_dirty [LINES];
     notice_t    hist [LINES][$];
     int         kmin [LINES];
     bit         must [LINES];
+    bit         dirty_start [LINES];
     bit         written [LINES];
     int         must_rank [LINES+1];
     int         written_list [$];
@@ -99,6 +101,8 @@
     longint first_wb_edge;
     bit     done_prev;
     int     release_writebacks;
+    bit     skip_on_seen;
+    bit     skip_off_seen;
 
     // Writeback port
     bit         wb_shown;
@@ -132,6 +136,8 @@
     real       ring_received_after;
     bit        ring_in_reset;
     real       ring_zero_until;
+    bit        skip_reset_on;
+    real       skip_unsure_until;
 
     // Reset
     bit         started;
@@ -161,6 +167,8 @@
       ambiguous_cuts     = 0;
       ring_in_reset      = 1'b0;
       ring_zero_until    = 0.0;
+      skip_reset_on      = 1'b0;
+      skip_unsure_until  = 0.0;
       core_received_after = 1.0e30;
       ring_received_after = 1.0e30;
       controls.delete();
@@ -205,9 +213,11 @@
         base_must[p]    = '0;
         base_may[p]     = '0;
         base_touched[p] = 1'b0;
+        base_dirty[p]   = 1'b0;
         hist[p].delete();
         kmin[p]         = 0;
         must[p]         = 1'b0;
+        dirty_start[p]  = 1'b0;
         written[p]      = 1'b0;
       end
       for (int p = 0; p <= LINES; p++) must_rank[p] = 0;
@@ -222,6 +232,8 @@
       first_wb_edge        = -1;
       done_prev            = 1'b0;
       release_writebacks   = 0;
+      skip_on_seen         = 1'b0;
+      skip_off_seen        = 1'b0;
       wb_shown             = 1'b0;
       wb_taken             = 1'b0;
       outstanding          = 0;
@@ -307,17 +319,47 @@
       return clear;
     endfunction
 
+    // Values of skip_empty (bit 12) that may be in force at time t. The core
+    // keeps its old copy through a ring reset and until the next transfer.
+    function void skip_range(real t, output bit may_on, output bit may_off);
+      may_on  = 1'b0;
+      may_off = 1'b0;
+      for (int i = 0; i < controls.size(); i++) begin
+        if (controls[i].t > t) break;
+        if (i + 1 < controls.size() && controls[i+1].t <= t &&
+            controls[i+1].t + transfer_ns() < t) continue;
+        if (controls[i].value[12]) may_on  = 1'b1;
+        else                       may_off = 1'b1;
+      end
+      if (ring_in_reset || t < skip_unsure_until) begin
+        may_on  |= skip_reset_on;
+        may_off  = 1'b1;
+      end
+    endfunction
+
+    // Which values a line of the running release may have met, from edge 1 on
+    function void note_skip();
+      bit may_on;
+      bit may_off;
+      skip_range(now, may_on, may_off);
+      skip_on_seen  |= may_on;
+      skip_off_seen |= may_off;
+    endfunction
+
     // -------------------------------------------------------------------------
     // Ring reset as seen by the core
     // -------------------------------------------------------------------------
 
     function void ring_reset_started(real t);
+      bit may_off;
+      skip_range(t, skip_reset_on, may_off);
       ring_in_reset = 1'b1;
       control_write(t, 16'h0000);
     endfunction
 
     function void ring_reset_released(real t);
       ring_in_reset       = 1'b0;
+      skip_unsure_until   = t + transfer_ns();
       ring_zero_until     = t + transfer_ns();
       ring_received_after = t + transfer_ns();
     endfunction
@@ -334,6 +376,9 @@
       first_wb_edge    = -1;
       releases_started++;
       release_writebacks = 0;
+      skip_on_seen       = 1'b0;
+      skip_off_seen      = 1'b0;
+      note_skip();
       rank = 0;
       for (int p = 0; p < LINES; p++) begin
         bit [127:0] bytes;
@@ -342,6 +387,7 @@
         for (int k = 0; k < hist[p].size(); k++) bytes |= hist[p][k].bytes;
         kmin[p] = hist[p].size();
         must[p] = (bytes != 0);
+        dirty_start[p] = (kmin[p] > 0) || base_dirty[p];
         if (must[p]) rank++;
       end
       must_rank[LINES] = rank;
@@ -360,13 +406,25 @@
         fail($sformatf("release_done raised at edge %0d while a writeback waits on the port", e));
       missing = 0;
       for (int p = 0; p < LINES; p++) begin
-        if (must[p] && !written[p]) begin
-          missing++;
-          if (missing <= 4)
-            fail($sformatf("release started at edge %0d finished at edge %0d without writing back %s, dirty bytes %h",
-                           edge1, e, pos_name(p), base_must[p] | prefix_bytes(p, kmin[p])));
+        if (!written[p]) begin
+          bit [127:0] held;
+          held = base_must[p] | prefix_bytes(p, kmin[p]);
+          if (held != 0) begin
+            missing++;
+            if (missing <= 4)
+              fail($sformatf("release started at edge %0d finished at edge %0d without writing back %s, dirty bytes %h",
+                             edge1, e, pos_name(p), held));
+          end
+          else if (dirty_start[p] && !skip_on_seen) begin
+            missing++;
+            if (missing <= 4)
+              fail($sformatf("release started at edge %0d finished at edge %0d without writing back dirty %s, whose bytes are all empty, while skip_empty is 0",
+                             edge1, e, pos_name(p)));
+          end
+          else settle_unwritten(p);
         end
-        must[p] = 1'b0;
+        must[p]        = 1'b0;
+        dirty_start[p] = 1'b0;
       end
       foreach (written_list[i]) written[written_list[i]] = 1'b0;
       written_list.delete();
@@ -379,6 +437,35 @@
       if (snaps.size() > 0) snaps[snaps.size()-1].dontcare |= 32'h0000_0007;
     endfunction
 
+    // A line that a release left unwritten was either clean when the scan
+    // passed it or, with skip_empty possibly 1, dropped with an empty mask.
+    // Either way it held no byte then, so its free bytes go, and the notices
+    // after the latest cut that leaves the mask empty stay pending.
+    function void settle_unwritten(int p);
+      int         m;
+      int         first_cut;
+      int         last_cut;
+      bit         clean_ok;
+      bit [127:0] bytes;
+      m         = hist[p].size();
+      clean_ok  = (kmin[p] == 0) && !base_dirty[p];
+      first_cut = (kmin[p] == 0 && !base_touched[p]) ? 1 : kmin[p];
+      last_cut  = kmin[p];
+      while (last_cut < m && hist[p][last_cut].bytes == 0) last_cut++;
+      base_may[p] = '0;
+      if (!skip_on_seen || first_cut > last_cut) begin
+        base_touched[p] = 1'b0;
+        return;
+      end
+      bytes = prefix_bytes(p, m);
+      base_must[p]    = bytes;
+      base_dirty[p]   = last_cut < m;
+      base_touched[p] = (first_cut < m) || (clean_ok && m > 0);
+      notices_checked += last_cut;
+      hist[p].delete();
+      kmin[p] = 0;
+    endfunction
+
     function bit [127:0] prefix_bytes(int p, int k);
       bit [127:0] bytes;
       bytes = '0;
@@ -437,6 +524,9 @@
         ka = m;
         kb = m;
       end
+      if (mask == 0 && !skip_off_seen)
+        fail($sformatf("writeback of %s visible after edge %0d has an empty mask while skip_empty is 1 (release from edge %0d)",
+                       pos_name(pos), e, edge1));
       if (ka != kb) ambiguous_cuts++;
       certain  = '0;
       possible = '0;
@@ -448,6 +538,7 @@
       base_must[pos]     = certain;
       base_may[pos]      = possible & ~certain;
       base_touched[pos]  = (m > ka);
+      base_dirty[pos]    = (m > kb);
       hist[pos].delete();
       kmin[pos]          = 0;
       written[pos]       = 1'b1;
@@ -603,13 +694,15 @@
             notices_accepted++;
             hist[pos].push_back('{at_edge: j, bytes: n_bytes[b]});
             // a dirty line far ahead of the writebacks seen cannot have been issued
-            if (busy && must[pos] && !written[pos] &&
+            if (busy && (must[pos] || dirty_start[pos]) && !written[pos] &&
                 must_rank[pos] - must_rank[last_pos + 1] >= ahead_margin)
               kmin[pos] = hist[pos].size();
           end
         end
       end
 
+      if (busy) note_skip();
+
       // sticky flags
       clear = clear_state();
       case (clear)
