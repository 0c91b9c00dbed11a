--- a/tb/conilon_dbt_tb.sv
+++ b/tb/conilon_dbt_tb.sv
@@ -2061,6 +2061,11 @@
     traffic_off();
     memory_normal();
 
+    // ECO 1: +skip_empty runs the whole workload with control bit 12 set,
+    // for the power figure of that setting
+    if ($test$plusargs("skip_empty"))
+      set_control(16'h1000);
+
     // release latency, uncontended
     worst = 0;
     foreach (positions[i]) begin
@@ -2121,6 +2126,612 @@
     $display("FIGURE intake_writes_per_cycle %0.3f", intake);
   endtask
 
+  // ===========================================================================
+  // ECO 1: lines with an empty mask under skip_empty (control bit 12)
+  // ===========================================================================
+
+  localparam bit [15:0] SKIP_EMPTY = 16'h1000;
+
+  // Cover points of the drop. The drop has no port of its own, so these peek
+  // into the instance, which the sign-off bench must not do. They are built
+  // only with DBT_COVER (make eco1_cover), count and never judge.
+  longint cover_drop             = 0;
+  longint cover_drop_ack         = 0;
+  longint cover_drop_ack_reserve = 0;
+  longint cover_drop_accept      = 0;
+  bit     cover_report           = 1'b0;
+
+`ifdef DBT_COVER
+  always @(posedge clk) begin
+    if (running && dut.select_drop === 1'b1) begin
+      cover_drop++;
+      if (dut.u_ack.ack_counted === 1'b1) cover_drop_ack++;
+      if (dut.u_ack.ack_counted === 1'b1 && dut.reserve === 1'b1) cover_drop_ack_reserve++;
+      if (dut.wb_accept === 1'b1) cover_drop_accept++;
+    end
+  end
+`endif
+
+  task automatic require_covers(string what);
+`ifdef DBT_COVER
+    check(cover_drop_ack > 0, $sformatf("%s: no drop met an acknowledgment", what));
+    check(cover_drop_ack_reserve > 0, $sformatf("%s: no drop met an acknowledgment and a reserve", what));
+    check(cover_drop_accept > 0, $sformatf("%s: no drop met an acceptance", what));
+`endif
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Tasks: empty lines
+  // ---------------------------------------------------------------------------
+
+  // One line made dirty by a notice with an empty or a non-empty byte enable
+  function automatic longint mark(int pos, bit empty, longint from);
+    bit [127:0] bytes;
+    bytes = nonzero_bytes();
+    if (empty) bytes = '0;
+    return notice_asap(pos / 256, pos % 256, bytes, from);
+  endfunction
+
+  // Distinct dirty lines in runs of one to six positions. A run is empty with
+  // the given chance, and a quarter of its lines differ from the run when the
+  // chance is strictly between 0 and 100. Returns the non-empty lines.
+  function automatic int mark_mixed(int count, int empty_pct, longint from);
+    bit taken [LINES];
+    int marked;
+    int nonempty;
+    foreach (taken[p]) taken[p] = 1'b0;
+    marked   = 0;
+    nonempty = 0;
+    while (marked < count) begin
+      int start;
+      int length;
+      bit run_empty;
+      start     = rnd(LINES);
+      length    = 1 + rnd(6);
+      run_empty = rnd(100) < empty_pct;
+      for (int i = 0; i < length && marked < count; i++) begin
+        int pos;
+        int draw;
+        bit empty;
+        pos   = (start + i) % LINES;
+        draw  = rnd(100);
+        empty = run_empty;
+        if (empty_pct > 0 && empty_pct < 100 && draw < 25) empty = !empty;
+        if (!taken[pos]) begin
+          void'(mark(pos, empty, from));
+          taken[pos] = 1'b1;
+          marked++;
+          if (!empty) nonempty++;
+        end
+      end
+    end
+    return nonempty;
+  endfunction
+
+  // Every line of the slice dirty at the peak rate, empty where the position
+  // is a multiple of 'step'. Returns the non-empty lines.
+  function automatic int fill_empty(int step, longint from);
+    int nonempty;
+    nonempty = 0;
+    for (int line = 0; line < 256; line++)
+      for (int b = 0; b < BANKS; b++) begin
+        bit empty;
+        empty = ((b * 256 + line) % step) == 0;
+        void'(mark(b * 256 + line, empty, from + 2 * line + (b % 2)));
+        if (!empty) nonempty++;
+      end
+    return nonempty;
+  endfunction
+
+  // One release from idle, with its done and its writebacks counted
+  task automatic counted_release(int expected, string what);
+    longint accepts_before;
+    longint done_before;
+    wait_scripted();
+    wait_cycles(2);
+    accepts_before = accepts_total;
+    done_before    = done_count;
+    release_and_wait(20000, what);
+    check(done_count - done_before == 1,
+          $sformatf("%s: %0d dones for one release", what, done_count - done_before));
+    check(accepts_total - accepts_before == expected,
+          $sformatf("%s: %0d writebacks accepted, expected %0d", what, accepts_total - accepts_before, expected));
+  endtask
+
+  // ===========================================================================
+  // eco_empty: releases over some, all and no empty lines
+  // ===========================================================================
+
+  task automatic test_eco_empty();
+    bit [31:0] value;
+    int        expected;
+    int        count;
+    int        percents [] = '{0, 50, 100};
+    traffic_off();
+    memory_normal();
+    cover_report = 1'b1;
+    set_control(SKIP_EMPTY);
+    read_reg(0, value);
+    check(value == 32'h0000_1000, $sformatf("control reads %h after writing skip_empty alone", value));
+
+    // none, some and all of the lines empty
+    foreach (percents[i])
+      for (int r = 0; r < 3; r++) begin
+        expected = mark_mixed(20 + rnd(60), percents[i], cyc + 1);
+        counted_release(expected, $sformatf("skip_empty with %0d%% of the lines empty", percents[i]));
+      end
+
+    // empty lines at the first and the last dirty position
+    void'(mark(0, 1'b1, cyc + 1));
+    void'(mark(300, 1'b0, cyc + 1));
+    void'(mark(1200, 1'b0, cyc + 1));
+    void'(mark(2047, 1'b1, cyc + 1));
+    counted_release(2, "empty first and last lines");
+    void'(mark(2047, 1'b1, cyc + 1));
+    counted_release(0, "the last line alone, empty");
+
+    // every line empty: done once the scan has passed, with no writeback
+    void'(fill_empty(1, cyc + 1));
+    wait_scripted();
+    wait_cycles(10);
+    counted_release(0, "every line empty");
+    $display("every line empty: done raised %0d edges after edge 1", last_done_edge - ref_model.edge1);
+
+    // every other line empty, with stalls and slow acknowledgments
+    expected = fill_empty(2, cyc + 1);
+    wait_scripted();
+    ready_mode   = READY_RANDOM;
+    ready_pct    = 70;
+    ack_max      = 40;
+    counted_release(expected, "every other line empty, with stalls");
+    ready_mode = READY_HIGH;
+    memory_normal();
+
+    // skip_empty at 0: every dirty line is written back
+    set_control(16'h0000);
+    foreach (percents[i]) begin
+      count = 20 + rnd(40);
+      void'(mark_mixed(count, percents[i], cyc + 1));
+      counted_release(count, $sformatf("skip_empty 0 with %0d%% of the lines empty", percents[i]));
+    end
+    void'(mark(0, 1'b1, cyc + 1));
+    void'(mark(2047, 1'b1, cyc + 1));
+    counted_release(2, "skip_empty 0, empty first and last lines");
+
+    // counters and status once idle
+    wait_snapshot();
+    read_reg(3, value);
+    check(value == ref_model.writebacks_count,
+          $sformatf("writebacks counter reads %0d, %0d accepted", value, ref_model.writebacks_count));
+    expect_status(32'h0fff_0013, 32'h0000_0000, "idle after the empty-line releases");
+    flush("empty lines");
+  endtask
+
+  // ===========================================================================
+  // eco_latency: leading empty lines and the first writeback
+  // ===========================================================================
+
+  task automatic test_eco_latency();
+    int latency;
+    int bases [] = '{0, 3 * 256 + 40};
+    int spread [] = '{5, 700, 1300};
+    traffic_off();
+    memory_normal();
+    cover_report = 1'b1;
+    set_control(SKIP_EMPTY);
+
+    // n empty lines right ahead of the first non-empty one
+    foreach (bases[i])
+      for (int n = 0; n <= 5; n++) begin
+        for (int k = 0; k < n; k++) void'(mark(bases[i] + k, 1'b1, cyc + 1));
+        void'(mark(bases[i] + n, 1'b0, cyc + 1));
+        void'(mark(bases[i] + n + 2 + rnd(40), 1'b0, cyc + 1));
+        wait_scripted();
+        wait_cycles(30);
+        counted_release(2, $sformatf("%0d leading empty lines", n));
+        latency = int'(ref_model.first_wb_edge + 1 - ref_model.edge1);
+        $display("release latency with %0d leading empty lines from position %0d: %0d cycles", n, bases[i], latency);
+        check(latency <= 6 + n,
+              $sformatf("%0d leading empty lines: first writeback sampled %0d cycles after the request, above %0d",
+                        n, latency, 6 + n));
+      end
+
+    // leading empty lines far apart, in other banks
+    foreach (spread[i]) void'(mark(spread[i], 1'b1, cyc + 1));
+    void'(mark(1900, 1'b0, cyc + 1));
+    wait_scripted();
+    wait_cycles(30);
+    counted_release(1, "leading empty lines far apart");
+    latency = int'(ref_model.first_wb_edge + 1 - ref_model.edge1);
+    $display("release latency with %0d leading empty lines far apart: %0d cycles", spread.size(), latency);
+    check(latency <= 6 + spread.size(),
+          $sformatf("%0d leading empty lines far apart: first writeback sampled %0d cycles after the request",
+                    spread.size(), latency));
+
+    // skip_empty at 0: an empty first line is written back at the usual latency
+    set_control(16'h0000);
+    void'(mark(0, 1'b1, cyc + 1));
+    void'(mark(10, 1'b0, cyc + 1));
+    wait_scripted();
+    wait_cycles(30);
+    counted_release(2, "skip_empty 0, empty first line");
+    latency = int'(ref_model.first_wb_edge + 1 - ref_model.edge1);
+    $display("release latency with skip_empty 0 and an empty first line: %0d cycles", latency);
+    check(latency <= 6, $sformatf("skip_empty 0: first writeback sampled %0d cycles after the request", latency));
+    flush("leading empty lines");
+  endtask
+
+  // ===========================================================================
+  // eco_race: notices to the waiting line, the issued line and a line ahead
+  // ===========================================================================
+
+  task automatic test_eco_race();
+    traffic_off();
+    memory_normal();
+    cover_report = 1'b1;
+    waiting_line_empty();
+    issue_cycle_empty();
+    ahead_line_empty();
+    set_control(16'h0000);
+    flush("empty lines in races");
+  endtask
+
+  // The waiting line is dirty with no byte, and one notice reaches it while
+  // the scan waits: it is that line's issue, so the next release has nothing
+  task automatic waiting_line_empty();
+    longint     at;
+    int         pos;
+    int         writes_before;
+    bit [127:0] bytes;
+    pos = 2 * 256 + 7;
+    for (int v = 0; v < 4; v++) begin
+      bit skip;
+      bit empty;
+      skip  = v < 2;
+      empty = v % 2 == 0;
+      set_control(skip ? SKIP_EMPTY : 16'h0000);
+      void'(mark(pos, 1'b1, cyc + 1));
+      void'(dirty_range(2, 20, 140, cyc + 3));
+      void'(dirty_range(5, 0, 15, cyc + 1));
+      wait_scripted();
+      bank_mode[2]  = BANK_PEAK;
+      line_mode[2]  = LINES_SEQUENTIAL;
+      bank_phase[2] = 0;
+      bank_first[2] = 20;
+      bank_last[2]  = 140;
+      bank_next[2]  = 20;
+      wait_cycles(10);
+      writes_before = line_writes[pos];
+      void'(request(cyc));
+      wait_cycles(24);
+      at = cyc + 4;
+      if (at % 2 != 0) at++;
+      bytes = sparse(8);
+      if (empty) bytes = '0;
+      notice_raw(2, 7, bytes, at);
+      wait_cycles(300);
+      bank_mode[2] = BANK_OFF;
+      wait_idle(5000, "notice to the waiting line");
+      check(line_writes[pos] - writes_before == ((skip && empty) ? 0 : 1),
+            $sformatf("waiting line, skip_empty %0b, %s byte enable: written back %0d times by its release",
+                      skip, empty ? "an empty" : "a non-empty", line_writes[pos] - writes_before));
+      writes_before = line_writes[pos];
+      release_and_wait(5000, "notice to the waiting line, next release");
+      check(line_writes[pos] == writes_before,
+            $sformatf("waiting line, skip_empty %0b, %s byte enable: written back again by the next release",
+                      skip, empty ? "an empty" : "a non-empty"));
+    end
+  endtask
+
+  // A notice swept over the edges around the issue of bank 2 line 5, with
+  // the line and the notice each empty or not, and other banks writing too
+  task automatic issue_cycle_empty();
+    longint     e1;
+    int         pos;
+    int         writes_before;
+    bit [127:0] old_bytes;
+    bit [127:0] new_bytes;
+    bit [127:0] other;
+    string      which;
+    pos = 2 * 256 + 5;
+    for (int v = 0; v < 4; v++) begin
+      bit old_empty;
+      bit new_empty;
+      old_empty = v != 2;
+      new_empty = v != 0;
+      set_control(v == 3 ? 16'h0000 : SKIP_EMPTY);
+      which = "";
+      for (int d = -2; d < 14; d++) begin
+        old_bytes = sparse(12);
+        if (old_empty) old_bytes = '0;
+        void'(notice(2, 5, old_bytes, cyc + 1));
+        void'(notice(0, 200, nonzero_bytes(), cyc + 1));
+        void'(mark(5 * 256 + 3, d % 2 == 0, cyc + 1));
+        wait_scripted();
+        wait_cycles(2);
+        e1 = request(cyc + 4);
+        new_bytes = sparse(10);
+        if (new_empty) new_bytes = '0;
+        notice_raw(2, 5, new_bytes, e1 + d);
+        other = sparse(5);
+        if (d % 3 == 0) other = '0;
+        notice_raw(0, 200, other, e1 + d);
+        notice_raw(1, 17, sparse(5), e1 + d);
+        notice_raw(5, 3, other, e1 + d);
+        notice_raw(7, 255, sparse(5), e1 + d);
+        for (int b = 0; b < BANKS; b++) if (b != 3 && b != 4 && b != 6) bank_sent[b] = e1 + d;
+        while (cyc <= e1 || cyc <= e1 + d) @(cycle_done);
+        wait_idle(5000, "empty line in the issue cycle");
+        writes_before = line_writes[pos];
+        release_and_wait(5000, "empty line in the issue cycle, second release");
+        which = {which, $sformatf("%0d", line_writes[pos] - writes_before)};
+      end
+      $display("issue cycle, line %s, notice %s, skip_empty %0b: writebacks of the line by the next release, notice -2 to 13 edges from the request: %s",
+               old_empty ? "empty" : "non-empty", new_empty ? "empty" : "non-empty", v != 3, which);
+    end
+  endtask
+
+  // A dirty empty line far ahead of the scan, held back by the limit, takes a
+  // notice: its bytes join this release
+  task automatic ahead_line_empty();
+    int pos;
+    int writes_before;
+    pos = 6 * 256 + 100;
+    for (int v = 0; v < 2; v++) begin
+      bit         empty;
+      bit [127:0] bytes;
+      empty = v == 1;
+      set_control(SKIP_EMPTY | 16'd4);
+      void'(dirty_range(0, 0, 63, cyc + 1));
+      void'(mark(pos, 1'b1, cyc + 1));
+      wait_scripted();
+      ack_min = 60;
+      ack_max = 80;
+      writes_before = line_writes[pos];
+      void'(request(cyc));
+      wait_cycles(60);
+      check(ref_model.busy && ref_model.last_pos < 20,
+            $sformatf("bench fault: scan at position %0d when the notice ahead is sent", ref_model.last_pos));
+      bytes = sparse(6);
+      if (empty) bytes = '0;
+      void'(notice_asap(6, 100, bytes, cyc + 1));
+      wait_idle(20000, "notice to an empty line ahead of the scan");
+      check(line_writes[pos] - writes_before == (empty ? 0 : 1),
+            $sformatf("empty line ahead of the scan, %s notice: written back %0d times by its release",
+                      empty ? "an empty" : "a non-empty", line_writes[pos] - writes_before));
+      memory_normal();
+      writes_before = line_writes[pos];
+      release_and_wait(5000, "notice to an empty line ahead of the scan, next release");
+      check(line_writes[pos] == writes_before, "empty line ahead of the scan: written back again by the next release");
+    end
+  endtask
+
+  // ===========================================================================
+  // eco_credit: drops against acknowledgments, reserves and acceptances
+  // ===========================================================================
+
+  task automatic test_eco_credit();
+    int    expected;
+    int    peak;
+    string hits;
+    traffic_off();
+    memory_normal();
+    cover_report = 1'b1;
+
+    // limit 2, position 0 non-empty, positions 1 and 2 empty, every delay
+    set_control(SKIP_EMPTY | 16'd2);
+    hits = "";
+    for (int d = 1; d <= 8; d++) begin
+      longint base;
+      base    = cover_drop_ack;
+      ack_min = d;
+      ack_max = d;
+      for (int r = 0; r < 3; r++) begin
+        void'(mark(0, 1'b0, cyc + 1));
+        void'(mark(1, 1'b1, cyc + 1));
+        void'(mark(2, 1'b1, cyc + 1));
+        counted_release(1, $sformatf("limit 2, positions 1 and 2 empty, acknowledgment delay %0d", d));
+      end
+      hits = {hits, (cover_drop_ack != base) ? "1" : "0"};
+
+      // a credit lost to a drop and an acknowledgment in one cycle lowers the peak
+      limit_probe(5, peak);
+      check(peak == 2, $sformatf("limit 2 after drops at acknowledgment delay %0d: peak of %0d outstanding", d, peak));
+    end
+`ifdef DBT_COVER
+    $display("limit 2, positions 1 and 2 empty: drop met an acknowledgment at delays 1 to 8: %s", hits);
+    check(hits != "00000000", "limit 2, positions 1 and 2 empty: no drop met an acknowledgment");
+`endif
+
+    // limits 1 to 4, every delay, wb_ready low at times on every other delay
+    for (int limit = 1; limit <= 4; limit++) begin
+      set_control(SKIP_EMPTY | limit[15:0]);
+      for (int d = 1; d <= 8; d++) begin
+        ack_min    = d;
+        ack_max    = d;
+        ready_mode = (d % 2 == 0) ? READY_RANDOM : READY_HIGH;
+        ready_pct  = 70;
+        expected = mark_mixed(30, 50, cyc + 1);
+        counted_release(expected, $sformatf("limit %0d, acknowledgment delay %0d", limit, d));
+      end
+      ready_mode = READY_HIGH;
+      memory_normal();
+      void'(mark_mixed(30, 100, cyc + 1));
+      counted_release(0, $sformatf("limit %0d, every line empty", limit));
+
+      // both counts back at zero: nothing outstanding and the full limit again
+      wait_snapshot();
+      expect_status(32'h0fff_0013, 32'h0000_0000, $sformatf("idle after the drops at limit %0d", limit));
+      limit_probe(2 * limit + 3, peak);
+      check(peak == limit, $sformatf("limit %0d after the drops: peak of %0d outstanding", limit, peak));
+    end
+    set_control(16'h0000);
+    flush("drops against acknowledgments");
+    require_covers("drops against acknowledgments");
+  endtask
+
+  // ===========================================================================
+  // eco_random: traffic with many empty notices, skip_empty on and off
+  // ===========================================================================
+
+  bit empty_writer_on = 1'b0;
+
+  // Notices with an empty byte enable to random lines, among the traffic
+  task automatic empty_writer();
+    while (empty_writer_on) begin
+      void'(notice_asap(rnd(BANKS), rnd(256), '0, cyc + 2));
+      wait_cycles(1 + rnd(6));
+    end
+  endtask
+
+  task automatic test_eco_random();
+    int cycles;
+    int peak;
+    cycles = 18000;
+    cover_report = 1'b1;
+    set_control(SKIP_EMPTY | 16'd6);
+
+    traffic_random(14);
+    sparse_bytes = 1'b1;
+    ready_mode   = READY_RANDOM;
+    ready_pct    = 75;
+    req_per_10k  = 30;
+    xbar_pct     = 20;
+    ack_min      = 1;
+    ack_max      = 40;
+    ack_skip_pct = 15;
+    ring_reader_on  = 1'b1;
+    empty_writer_on = 1'b1;
+    fork
+      ring_reader();
+      empty_writer();
+    join_none
+
+    // skip_empty and the limit changed in mid-traffic
+    wait_cycles(cycles / 3);
+    write_reg(0, 16'd3);
+    wait_cycles(cycles / 6);
+    write_reg(0, SKIP_EMPTY);
+    wait_cycles(cycles / 6);
+    write_reg(0, SKIP_EMPTY | 16'd2);
+    wait_cycles(cycles / 3);
+
+    ring_reader_on  = 1'b0;
+    empty_writer_on = 1'b0;
+    ready_mode      = READY_HIGH;
+    flush("random traffic with empty lines");
+    wait_snapshot();
+    expect_status(32'h0fff_ff13, 32'h0000_0000, "idle after random traffic with empty lines");
+    limit_probe(7, peak);
+    check(peak == 2, $sformatf("limit 2 after random traffic with empty lines: peak of %0d outstanding", peak));
+    set_control(16'h0000);
+  endtask
+
+  // ===========================================================================
+  // eco_control: skip_empty changed in mid-release, and each reset alone
+  // ===========================================================================
+
+  // A long release over mixed lines with the stall and delay settings below
+  task automatic long_release_start(bit [15:0] control, output int nonempty, output int count);
+    set_control(control);
+    count    = 400;
+    nonempty = mark_mixed(count, 50, cyc + 1);
+    wait_scripted();
+    wait_cycles(2);
+    ack_min    = 10;
+    ack_max    = 40;
+    ready_mode = READY_RANDOM;
+    ready_pct  = 60;
+    void'(request(cyc));
+    @(cycle_done);
+  endtask
+
+  task automatic long_release_end(int nonempty, int count, longint accepts_before, string what);
+    wait_idle(40000, what);
+    $display("%s: %0d writebacks of %0d lines, %0d of them non-empty",
+             what, accepts_total - accepts_before, count, nonempty);
+    check(accepts_total - accepts_before >= nonempty && accepts_total - accepts_before <= count,
+          $sformatf("%s: %0d writebacks of %0d lines, %0d of them non-empty",
+                    what, accepts_total - accepts_before, count, nonempty));
+    ready_mode = READY_HIGH;
+    memory_normal();
+  endtask
+
+  task automatic test_eco_control();
+    bit [31:0] value;
+    int        nonempty;
+    int        count;
+    int        expected;
+    longint    accepts_before;
+    traffic_off();
+    memory_normal();
+    cover_report = 1'b1;
+
+    // 0, 1 and back to 0 in one release, then exact again
+    accepts_before = accepts_total;
+    long_release_start(16'd4, nonempty, count);
+    wait_cycles(200);
+    write_reg(0, SKIP_EMPTY | 16'd4);
+    wait_cycles(300);
+    write_reg(0, 16'd4);
+    check(ref_model.busy, "bench fault: release over before skip_empty went back to 0");
+    long_release_end(nonempty, count, accepts_before, "skip_empty 0, 1, 0 in mid-release");
+    wait_transfer();
+    count = 40;
+    void'(mark_mixed(count, 50, cyc + 1));
+    counted_release(count, "skip_empty 0 after a release that changed it");
+
+    // 1, 0 and back to 1 in one release
+    accepts_before = accepts_total;
+    long_release_start(SKIP_EMPTY | 16'd4, nonempty, count);
+    wait_cycles(200);
+    write_reg(0, 16'd4);
+    wait_cycles(300);
+    write_reg(0, SKIP_EMPTY | 16'd4);
+    check(ref_model.busy, "bench fault: release over before skip_empty went back to 1");
+    long_release_end(nonempty, count, accepts_before, "skip_empty 1, 0, 1 in mid-release");
+    wait_transfer();
+    expected = mark_mixed(40, 50, cyc + 1);
+    counted_release(expected, "skip_empty 1 after a release that changed it");
+
+    // ring reset alone in mid-release: control returns to 0
+    accepts_before = accepts_total;
+    long_release_start(SKIP_EMPTY | 16'd4, nonempty, count);
+    wait_cycles(200);
+    ring_reset(0);
+    after_ring_reset();
+    check(ref_model.busy, "bench fault: release over before the ring reset");
+    long_release_end(nonempty, count, accepts_before, "ring reset in mid-release with skip_empty 1");
+    wait_transfer();
+    count = 40;
+    void'(mark_mixed(count, 50, cyc + 1));
+    counted_release(count, "skip_empty 0 after a ring reset");
+
+    // core reset alone in mid-release: control keeps skip_empty
+    for (int i = 0; i < 3; i++) begin
+      long_release_start(SKIP_EMPTY | 16'd4, nonempty, count);
+      wait_cycles(100 + 150 * i);
+      check(ref_model.busy, "bench fault: release over before the core reset");
+      core_reset(i);
+      ready_mode = READY_HIGH;
+      memory_normal();
+      read_reg(0, value);
+      check(value == (SKIP_EMPTY | 16'd4), $sformatf("control reads %h after a core reset alone", value));
+
+      // lines and a request from R + 1, then whatever raced that release
+      void'(mark_mixed(40, 50, cyc));
+      void'(request(cyc));
+      @(cycle_done);
+      wait_idle(5000, "release right after a core reset with skip_empty 1");
+      wait_scripted();
+      release_and_wait(5000, "lines that raced the release after a core reset");
+      expected = mark_mixed(40, 50, cyc + 1);
+      counted_release(expected, "skip_empty 1 after a core reset");
+    end
+    set_control(16'h0000);
+    flush("skip_empty changes and resets");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
@@ -2222,6 +2833,22 @@
       "ring":        test_ring();
       "directed":    test_directed();
       "workload":    test_workload();
+      "eco_empty":   test_eco_empty();
+      "eco_latency": test_eco_latency();
+      "eco_race":    test_eco_race();
+      "eco_credit":  test_eco_credit();
+      "eco_control": test_eco_control();
+      "eco_random":  test_eco_random();
+      "eco_lines":   begin
+                       test_eco_empty();
+                       test_eco_latency();
+                       test_eco_race();
+                       test_eco_credit();
+                     end
+      "eco_traffic": begin
+                       test_eco_control();
+                       test_eco_random();
+                     end
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2240,6 +2867,9 @@
              cyc, ref_model.notices_accepted, ref_model.notices_dropped, ref_model.notices_checked,
              accepts_total, done_count, core_resets, ring_resets, xb_words_out, ring_model.answers,
              ref_model.ambiguous_cuts);
+    if (cover_report)
+      $display("COVER drop %0d, with an acknowledgment %0d, with an acknowledgment and a reserve %0d, with an acceptance %0d",
+               cover_drop, cover_drop_ack, cover_drop_ack_reserve, cover_drop_accept);
     if (ref_model.errors == 0) $display("BENCH PASS");
     else                       $display("BENCH FAIL %0d checks failed", ref_model.errors);
     $finish;
