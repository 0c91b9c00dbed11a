// ============================================================================
// dbt_ref.sv : reference model of the dirty-byte tracker
// ============================================================================

`timescale 1ns/1ps

package dbt_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LINES     = 2048;
  localparam int BANKS     = 8;
  localparam int UNLIMITED = 1 << 30;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct {
    longint     at_edge;
    bit [127:0] bytes;
  } notice_t;

  typedef struct {
    real       t;
    bit [31:0] status;
    bit [31:0] dontcare;
    bit [31:0] releases;
    bit [31:0] writebacks;
  } snapshot_t;

  typedef struct {
    real       t;
    bit [15:0] value;
  } control_t;

  typedef enum int {
    EDGE_RUN,
    EDGE_LOW_FIRST,
    EDGE_LOW,
    EDGE_RELEASE
  } edge_kind_e;

  typedef enum int {
    CLEAR_OFF,
    CLEAR_ON,
    CLEAR_MIXED
  } clear_e;

  typedef enum int {
    RING_FREE,
    RING_IDLE,
    RING_WORD,
    RING_READ_LOW,
    RING_READ_HIGH
  } ring_expect_e;

  // ===========================================================================
  // Core side: bitmaps, release, writeback port, counts and status
  // ===========================================================================

  class dbt_ref;

    // Configuration
    real clk_ns;
    real ring_ns;
    int  inflight_max;
    int  ahead_margin;
    bit  verbose;

    // Failures
    int  errors;

    // Line state
    bit [127:0] base_must [LINES];
    bit [127:0] base_may  [LINES];
    bit         base_touched [LINES];
    notice_t    hist [LINES][$];
    int         kmin [LINES];
    bit         must [LINES];
    bit         written [LINES];
    int         must_rank [LINES+1];
    int         written_list [$];
    int         ambiguous_cuts;

    // Release
    bit     busy;
    bit     pending;
    longint edge1;
    int     last_pos;
    int     releases_started;
    int     req_running;
    int     req_pending;
    longint requests_total;
    longint requests_answered;
    longint requests_cancelled;
    longint first_wb_edge;
    bit     done_prev;
    int     release_writebacks;

    // Writeback port
    bit         wb_shown;
    bit         wb_taken;
    bit [2:0]   wb_bank_q;
    bit [7:0]   wb_line_q;
    bit [127:0] wb_mask_q;
    bit         wb_new;
    int         wb_new_pos;
    bit [127:0] wb_new_mask;

    // Counts and sticky flags
    int        outstanding;
    bit [31:0] releases_count;
    bit [31:0] writebacks_count;
    int        releases_since_reset;
    bit        underflow;
    bit        underflow_x;
    bit [7:0]  overrun;
    bit [7:0]  overrun_x;
    longint    last_notice [BANKS];
    longint    notices_accepted;
    longint    notices_dropped;
    longint    notices_checked;

    // Control copy and limit
    control_t  controls [$];
    int        bound;
    bit        bound_open;
    real       core_received_after;
    real       ring_received_after;
    bit        ring_in_reset;
    real       ring_zero_until;

    // Reset
    bit         started;
    edge_kind_e last_kind;
    real        now;

    // Snapshots
    snapshot_t snaps [$];

    function new(real clk_period, real ring_period);
      clk_ns       = clk_period;
      ring_ns      = ring_period;
      inflight_max = 24;
      ahead_margin = 32;
      verbose      = 1'b0;
      errors       = 0;
      started      = 1'b0;
      last_kind    = EDGE_RUN;
      now          = 0.0;
      releases_started   = 0;
      requests_total     = 0;
      requests_answered  = 0;
      requests_cancelled = 0;
      notices_accepted   = 0;
      notices_dropped    = 0;
      notices_checked    = 0;
      ambiguous_cuts     = 0;
      ring_in_reset      = 1'b0;
      ring_zero_until    = 0.0;
      core_received_after = 1.0e30;
      ring_received_after = 1.0e30;
      controls.delete();
      controls.push_back('{t: 0.0, value: 16'h0000});
      snaps.delete();
      clear_core();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void fail(string msg);
      errors++;
      $error("CHECK FAILED at %0t: %s", $realtime, msg);
    endfunction

    function void note(string msg);
      if (verbose) $display("%0t ref: %s", $realtime, msg);
    endfunction

    static function string pos_name(int pos);
      return $sformatf("bank %0d line %0d (position %0d)", pos / 256, pos % 256, pos);
    endfunction

    // -------------------------------------------------------------------------
    // Time windows
    // -------------------------------------------------------------------------

    // Control transfer and snapshot age, with two core and one ring cycle of
    // slack for the edge on which a sample is taken.
    function real transfer_ns();
      return 42.0 * clk_ns + 11.0 * ring_ns;
    endfunction

    // -------------------------------------------------------------------------
    // Core reset state
    // -------------------------------------------------------------------------

    function void clear_core();
      for (int p = 0; p < LINES; p++) begin
        base_must[p]    = '0;
        base_may[p]     = '0;
        base_touched[p] = 1'b0;
        hist[p].delete();
        kmin[p]         = 0;
        must[p]         = 1'b0;
        written[p]      = 1'b0;
      end
      for (int p = 0; p <= LINES; p++) must_rank[p] = 0;
      written_list.delete();
      busy                 = 1'b0;
      pending              = 1'b0;
      edge1                = -1;
      last_pos             = -1;
      requests_cancelled  += req_running + req_pending;
      req_running          = 0;
      req_pending          = 0;
      first_wb_edge        = -1;
      done_prev            = 1'b0;
      release_writebacks   = 0;
      wb_shown             = 1'b0;
      wb_taken             = 1'b0;
      outstanding          = 0;
      releases_count       = '0;
      writebacks_count     = '0;
      releases_since_reset = 0;
      underflow            = 1'b0;
      underflow_x          = 1'b0;
      overrun              = '0;
      overrun_x            = '0;
      for (int b = 0; b < BANKS; b++) last_notice[b] = -10;
      reset_bound();
    endfunction

    // -------------------------------------------------------------------------
    // Control register as seen by the core
    // -------------------------------------------------------------------------

    function void control_write(real t, bit [15:0] value);
      controls.push_back('{t: t, value: value});
      while (controls.size() > 2 && controls[1].t + transfer_ns() < t - transfer_ns())
        void'(controls.pop_front());
    endfunction

    // Limits and clear bits that may be in force at time t
    function void control_range(real t, output int limit_max, output bit any_zero,
                                output clear_e clear);
      bit seen_on;
      bit seen_off;
      limit_max = 0;
      any_zero  = 1'b0;
      seen_on   = 1'b0;
      seen_off  = 1'b0;
      for (int i = 0; i < controls.size(); i++) begin
        if (controls[i].t > t) break;
        if (i + 1 < controls.size() && controls[i+1].t <= t &&
            controls[i+1].t + transfer_ns() < t) continue;
        if (controls[i].value[11:0] == 0) any_zero = 1'b1;
        if (int'(controls[i].value[11:0]) > limit_max) limit_max = controls[i].value[11:0];
        if (controls[i].value[15]) seen_on = 1'b1;
        else                       seen_off = 1'b1;
      end
      if (seen_on && seen_off) clear = CLEAR_MIXED;
      else if (seen_on)        clear = CLEAR_ON;
      else                     clear = CLEAR_OFF;
    endfunction

    function void reset_bound();
      int     limit_max;
      bit     any_zero;
      clear_e clear;
      control_range(now, limit_max, any_zero, clear);
      bound_open = any_zero;
      bound      = any_zero ? UNLIMITED : limit_max;
    endfunction

    // The bound follows the total of writebacks in the pipeline, the queue and
    // outstanding, which only an issue below the limit in force can raise.
    function void update_bound(int acks);
      int     limit_max;
      bit     any_zero;
      clear_e clear;
      control_range(now, limit_max, any_zero, clear);
      if (any_zero) begin
        bound_open = 1'b1;
        bound      = UNLIMITED;
      end
      else if (bound_open) begin
        bound_open = 1'b0;
        bound      = (outstanding + inflight_max > limit_max) ? outstanding + inflight_max : limit_max;
      end
      else begin
        bound = bound - acks;
        if (bound < limit_max) bound = limit_max;
      end
    endfunction

    function clear_e clear_state();
      int     limit_max;
      bit     any_zero;
      clear_e clear;
      control_range(now, limit_max, any_zero, clear);
      return clear;
    endfunction

    // -------------------------------------------------------------------------
    // Ring reset as seen by the core
    // -------------------------------------------------------------------------

    function void ring_reset_started(real t);
      ring_in_reset = 1'b1;
      control_write(t, 16'h0000);
    endfunction

    function void ring_reset_released(real t);
      ring_in_reset       = 1'b0;
      ring_zero_until     = t + transfer_ns();
      ring_received_after = t + transfer_ns();
    endfunction

    // -------------------------------------------------------------------------
    // Release start and done
    // -------------------------------------------------------------------------

    function void start_release(longint j);
      int rank;
      busy             = 1'b1;
      edge1            = j;
      last_pos         = -1;
      first_wb_edge    = -1;
      releases_started++;
      release_writebacks = 0;
      rank = 0;
      for (int p = 0; p < LINES; p++) begin
        bit [127:0] bytes;
        must_rank[p] = rank;
        bytes = base_must[p];
        for (int k = 0; k < hist[p].size(); k++) bytes |= hist[p][k].bytes;
        kmin[p] = hist[p].size();
        must[p] = (bytes != 0);
        if (must[p]) rank++;
      end
      must_rank[LINES] = rank;
      note($sformatf("release %0d starts at edge %0d with %0d dirty lines", releases_started, j, rank));
    endfunction

    function void finish_release(longint e, bit wb_valid);
      int missing;
      if (!busy) begin
        fail($sformatf("release_done raised at edge %0d with no release running", e));
        return;
      end
      if (outstanding != 0)
        fail($sformatf("release_done raised at edge %0d with %0d writebacks unacknowledged", e, outstanding));
      if (wb_valid)
        fail($sformatf("release_done raised at edge %0d while a writeback waits on the port", e));
      missing = 0;
      for (int p = 0; p < LINES; p++) begin
        if (must[p] && !written[p]) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("release started at edge %0d finished at edge %0d without writing back %s, dirty bytes %h",
                           edge1, e, pos_name(p), base_must[p] | prefix_bytes(p, kmin[p])));
        end
        must[p] = 1'b0;
      end
      foreach (written_list[i]) written[written_list[i]] = 1'b0;
      written_list.delete();
      releases_count++;
      releases_since_reset++;
      requests_answered += req_running;
      note($sformatf("release done at edge %0d answers %0d requests, %0d writebacks", e, req_running, release_writebacks));
      req_running = 0;
      busy        = 1'b0;
      if (snaps.size() > 0) snaps[snaps.size()-1].dontcare |= 32'h0000_0007;
    endfunction

    function bit [127:0] prefix_bytes(int p, int k);
      bit [127:0] bytes;
      bytes = '0;
      for (int i = 0; i < k && i < hist[p].size(); i++) bytes |= hist[p][i].bytes;
      return bytes;
    endfunction

    // -------------------------------------------------------------------------
    // Writeback check
    // -------------------------------------------------------------------------

    // The mask must hold every byte reported up to some cut in the line's
    // notices, none after it. The cut lies between the release's edge 1 (or a
    // notice that had to merge) and the edge after which the entry became
    // visible. Bytes whose earlier cut was ambiguous are free.
    function void check_writeback(int pos, bit [127:0] mask, longint e);
      int         m;
      int         ka;
      int         kb;
      bit [127:0] u;
      bit [127:0] free_bytes;
      bit [127:0] certain;
      bit [127:0] possible;
      if (!busy) begin
        fail($sformatf("writeback of %s visible after edge %0d with no release running", pos_name(pos), e));
        return;
      end
      if (written[pos]) fail($sformatf("%s written back twice in the release started at edge %0d", pos_name(pos), edge1));
      if (pos <= last_pos)
        fail($sformatf("writeback of %s after %s breaks increasing order", pos_name(pos), pos_name(last_pos)));
      if (first_wb_edge < 0) first_wb_edge = e;
      m  = hist[pos].size();
      ka = -1;
      kb = -1;
      u  = base_must[pos];
      for (int i = 0; i < kmin[pos] && i < m; i++) u |= hist[pos][i].bytes;
      for (int k = kmin[pos]; k <= m; k++) begin
        if (k > kmin[pos]) u |= hist[pos][k-1].bytes;
        free_bytes = base_may[pos] & ~u;
        if (((mask & ~free_bytes) == u) && (mask != 0 || k > 0 || base_touched[pos])) begin
          if (ka < 0) ka = k;
          kb = k;
        end
      end
      if (ka < 0) begin
        bit [127:0] lo;
        bit [127:0] hi;
        lo = base_must[pos] | prefix_bytes(pos, kmin[pos]);
        hi = base_must[pos] | prefix_bytes(pos, m);
        if (mask == 0 && hi == 0)
          fail($sformatf("writeback of clean %s with an empty mask", pos_name(pos)));
        else
          fail($sformatf("writeback of %s (release from edge %0d, visible after edge %0d) has mask %h; it must hold %h and may add only %h; missing %h, extra %h",
                         pos_name(pos), edge1, e, mask, lo, (hi | base_may[pos]) & ~lo,
                         lo & ~mask, mask & ~(hi | base_may[pos])));
        ka = m;
        kb = m;
      end
      if (ka != kb) ambiguous_cuts++;
      certain  = '0;
      possible = '0;
      for (int i = ka; i < m; i++) begin
        possible |= hist[pos][i].bytes;
        if (i >= kb) certain |= hist[pos][i].bytes;
      end
      notices_checked   += ka;
      base_must[pos]     = certain;
      base_may[pos]      = possible & ~certain;
      base_touched[pos]  = (m > ka);
      hist[pos].delete();
      kmin[pos]          = 0;
      written[pos]       = 1'b1;
      written_list.push_back(pos);
      last_pos           = pos;
      release_writebacks++;
    endfunction

    // -------------------------------------------------------------------------
    // Outputs visible after edge j-1
    // -------------------------------------------------------------------------

    function void observe(longint j, bit wb_valid, bit [2:0] wb_bank, bit [7:0] wb_line,
                          bit [127:0] wb_mask, bit done);
      longint e;
      e = j - 1;
      wb_new = 1'b0;
      if (!started) return;
      if (last_kind == EDGE_LOW_FIRST) begin
        wb_shown  = 1'b0;
        done_prev = 1'b0;
        return;
      end
      if (last_kind == EDGE_LOW || last_kind == EDGE_RELEASE) begin
        if (wb_valid) fail($sformatf("wb_valid high after edge %0d during core reset", e));
        if (done)     fail($sformatf("release_done high after edge %0d during core reset", e));
        wb_shown  = 1'b0;
        done_prev = 1'b0;
        return;
      end

      // writeback port
      if (wb_shown && !wb_taken) begin
        if (!wb_valid)
          fail($sformatf("wb_valid dropped after edge %0d before the writeback of %s was accepted",
                         e, pos_name({wb_bank_q, wb_line_q})));
        else if (wb_bank != wb_bank_q || wb_line != wb_line_q || wb_mask != wb_mask_q)
          fail($sformatf("writeback changed after edge %0d while waiting: %s mask %h became %s mask %h",
                         e, pos_name({wb_bank_q, wb_line_q}), wb_mask_q, pos_name({wb_bank, wb_line}), wb_mask));
      end
      else if (wb_valid) begin
        wb_new      = 1'b1;
        wb_new_pos  = {wb_bank, wb_line};
        wb_new_mask = wb_mask;
        check_writeback({wb_bank, wb_line}, wb_mask, e);
      end
      wb_shown  = wb_valid;
      wb_bank_q = wb_bank;
      wb_line_q = wb_line;
      wb_mask_q = wb_mask;

      // release-done
      if (done) begin
        if (done_prev) fail($sformatf("release_done high after two consecutive edges %0d and %0d", e - 1, e));
        finish_release(e, wb_valid);
        if (pending) begin
          pending     = 1'b0;
          req_running = req_pending;
          req_pending = 0;
          start_release(j);
        end
      end
      done_prev = done;
    endfunction

    // -------------------------------------------------------------------------
    // Inputs sampled at edge j
    // -------------------------------------------------------------------------

    function void sample(longint j, real t, bit rst_n, bit [7:0] n_valid, bit [7:0] n_line [BANKS],
                         bit [127:0] n_bytes [BANKS], bit wb_ready, bit ack, bit req);
      bit     accepted;
      int     acks;
      clear_e clear;
      bit     underflow_event;
      bit [7:0] overrun_event;
      now = t;

      // reset edges
      if (!rst_n) begin
        if (!started || last_kind == EDGE_RUN || last_kind == EDGE_RELEASE) begin
          snapshot_t old;
          old = current_snapshot(t);
          started   = 1'b1;
          last_kind = EDGE_LOW_FIRST;
          clear_core();
          snaps.push_back(old);
          push_snapshot(t, 1'b1);
        end
        else begin
          last_kind = EDGE_LOW;
          clear_core();
          push_snapshot(t, 1'b1);
        end
        return;
      end
      if (!started) return;
      if (last_kind == EDGE_LOW_FIRST || last_kind == EDGE_LOW) begin
        last_kind      = EDGE_RELEASE;
        core_received_after = t + transfer_ns();
        clear_core();
        push_snapshot(t, 1'b1);
        return;
      end
      last_kind = EDGE_RUN;

      // writeback accepted
      accepted = wb_shown && wb_ready;
      wb_taken = accepted;
      if (accepted) begin
        outstanding++;
        writebacks_count++;
      end

      // acknowledgment
      underflow_event = 1'b0;
      acks = 0;
      if (ack) begin
        if (accepted && outstanding == 1)
          fail($sformatf("bench fault: acknowledgment at edge %0d meets the only writeback's acceptance", j));
        if (outstanding == 0) underflow_event = 1'b1;
        else begin
          outstanding--;
          acks = 1;
        end
      end

      // release request
      if (req) begin
        requests_total++;
        if (busy) begin
          pending = 1'b1;
          req_pending++;
        end
        else begin
          req_running = 1;
          start_release(j);
        end
      end

      // notices
      overrun_event = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (n_valid[b]) begin
          if (last_notice[b] == j - 1) begin
            overrun_event[b] = 1'b1;
            notices_dropped++;
          end
          else begin
            int pos;
            pos = b * 256 + n_line[b];
            last_notice[b] = j;
            notices_accepted++;
            hist[pos].push_back('{at_edge: j, bytes: n_bytes[b]});
            // a dirty line far ahead of the writebacks seen cannot have been issued
            if (busy && must[pos] && !written[pos] &&
                must_rank[pos] - must_rank[last_pos + 1] >= ahead_margin)
              kmin[pos] = hist[pos].size();
          end
        end
      end

      // sticky flags
      clear = clear_state();
      case (clear)
        CLEAR_ON: begin
          underflow   = 1'b0;
          underflow_x = 1'b0;
          overrun     = '0;
          overrun_x   = '0;
        end
        CLEAR_MIXED: begin
          underflow_x |= underflow | underflow_event;
          overrun_x   |= overrun | overrun_event;
          underflow   |= underflow_event;
          overrun     |= overrun_event;
        end
        default: begin
          underflow |= underflow_event;
          overrun   |= overrun_event;
        end
      endcase

      // outstanding limit
      update_bound(acks);
      if (outstanding > bound)
        fail($sformatf("%0d writebacks unacknowledged after edge %0d, above the bound %0d of the limit in force",
                       outstanding, j, bound));

      push_snapshot(t, 1'b0);
    endfunction

    // -------------------------------------------------------------------------
    // Status snapshots
    // -------------------------------------------------------------------------

    function snapshot_t current_snapshot(real t);
      snapshot_t s;
      s.t          = t;
      s.status     = '0;
      s.status[0]  = busy;
      s.status[1]  = pending;
      s.status[2]  = releases_since_reset[0];
      s.status[3]  = 1'b1;
      s.status[4]  = underflow;
      s.status[15:8]  = overrun;
      s.status[27:16] = outstanding[11:0];
      s.dontcare   = '0;
      if (busy) s.dontcare[2] = 1'b1;
      if (ring_in_reset || t < core_received_after || t < ring_received_after || last_kind != EDGE_RUN) s.dontcare[3] = 1'b1;
      s.dontcare[4]    = underflow_x;
      s.dontcare[15:8] = overrun_x;
      s.releases   = releases_count;
      s.writebacks = writebacks_count;
      return s;
    endfunction

    function void push_snapshot(real t, bit in_reset);
      snapshot_t s;
      s = current_snapshot(t);
      if (in_reset) s.dontcare[3] = 1'b1;
      snaps.push_back(s);
      while (snaps.size() > 4 && snaps[1].t < t - 3.0 * transfer_ns() - 40.0 * ring_ns)
        void'(snaps.pop_front());
    endfunction

    // A read answers from one snapshot taken at most one transfer time before
    // the header. Right after a ring reset it may also read zero.
    function bit snapshot_match(int address, bit [31:0] value, real th);
      real lo;
      real hi;
      bit  in_force;
      real force_t;
      if (value == 0 && th <= ring_zero_until) return 1'b1;
      lo       = th - transfer_ns();
      hi       = th + clk_ns;
      in_force = 1'b0;
      force_t  = 0.0;
      for (int i = snaps.size() - 1; i >= 0; i--) begin
        bit hit;
        if (snaps[i].t > hi) continue;
        if (in_force && snaps[i].t != force_t) break;
        case (address)
          1:       hit = ((snaps[i].status ^ value) & ~snaps[i].dontcare) == 0;
          2:       hit = snaps[i].releases == value;
          default: hit = snaps[i].writebacks == value;
        endcase
        if (hit) return 1'b1;
        if (snaps[i].t < lo && !in_force) begin
          in_force = 1'b1;
          force_t  = snaps[i].t;
        end
      end
      return 1'b0;
    endfunction

    // Values around the header time, for the failure message
    function string snapshot_span(int address, real th);
      string text;
      bit [31:0] value;
      bit [31:0] shown_value;
      bit        any;
      text = "";
      any  = 1'b0;
      for (int i = 0; i < snaps.size(); i++) begin
        if (snaps[i].t < th - transfer_ns() - 2.0 * clk_ns || snaps[i].t > th + 8.0 * ring_ns) continue;
        case (address)
          1:       value = snaps[i].status;
          2:       value = snaps[i].releases;
          default: value = snaps[i].writebacks;
        endcase
        if (!any || value != shown_value)
          text = {text, $sformatf(" %0.1f:%h", snaps[i].t - th, value)};
        any         = 1'b1;
        shown_value = value;
      end
      return text;
    endfunction

    // -------------------------------------------------------------------------
    // Queries for the tests
    // -------------------------------------------------------------------------

    function longint requests_open();
      return requests_total - requests_answered - requests_cancelled;
    endfunction

    function bit idle();
      return !busy && !pending && requests_open() == 0;
    endfunction

    // Lines that still hold reported bytes
    function int pending_lines();
      int count;
      count = 0;
      for (int p = 0; p < LINES; p++)
        if ((base_must[p] | prefix_bytes(p, hist[p].size())) != 0) count++;
      return count;
    endfunction

  endclass

  // ===========================================================================
  // Ring node
  // ===========================================================================

  class dbt_ring_ref;

    dbt_ref core;
    bit [15:0] control;

    // Node state
    bit           started;
    bit           in_run;
    int           index;
    bit           target;
    bit           is_write;
    int           address;
    real          header_t;
    bit [15:0]    low_word;
    bit           need_idle;
    int           low_edges;

    // Expected output after the last edge
    ring_expect_e expect_kind;
    bit [15:0]    expect_word;
    bit [15:0]    read_low;
    bit [31:0]    last_answer;
    int           answers;

    function new(dbt_ref core_model);
      core        = core_model;
      control     = '0;
      started     = 1'b0;
      in_run      = 1'b0;
      index       = 0;
      target      = 1'b0;
      is_write    = 1'b0;
      address     = 0;
      header_t    = 0.0;
      low_word    = '0;
      need_idle   = 1'b1;
      low_edges   = 0;
      expect_kind = RING_FREE;
      expect_word = '0;
      read_low    = '0;
      last_answer = '0;
      answers     = 0;
    endfunction

    function bit [31:0] register_value(int addr);
      if (addr == 0) return {16'h0000, control};
      return '0;
    endfunction

    // Output visible after ring edge k-1
    function void observe(longint k, bit out_valid, bit [15:0] out_data);
      case (expect_kind)
        RING_IDLE:
          if (out_valid) core.fail($sformatf("ring_out_valid high after ring edge %0d, where no word may leave", k - 1));
        RING_WORD:
          if (!out_valid)
            core.fail($sformatf("ring word %h missing after ring edge %0d", expect_word, k - 1));
          else if (out_data != expect_word)
            core.fail($sformatf("ring word after ring edge %0d is %h, expected %h", k - 1, out_data, expect_word));
        RING_READ_LOW:
          if (!out_valid) core.fail($sformatf("ring read answer missing after ring edge %0d", k - 1));
          else read_low = out_data;
        RING_READ_HIGH:
          if (!out_valid) core.fail($sformatf("ring read answer missing after ring edge %0d", k - 1));
          else begin
            last_answer = {out_data, read_low};
            answers++;
            if (!core.snapshot_match(address, last_answer, header_t))
              core.fail($sformatf("ring read of register %0d returned %h, which no snapshot in the allowed window holds (ns from header:value%s)",
                                  address, last_answer, core.snapshot_span(address, header_t)));
          end
        default: ;
      endcase
    endfunction

    // Input sampled at ring edge k
    function void sample(longint k, real t, bit rst_n, bit in_valid, bit [15:0] in_data);
      if (!rst_n) begin
        started = 1'b1;
        low_edges++;
        in_run  = 1'b0;
        if (low_edges == 1) begin
          expect_kind = RING_FREE;
          need_idle   = 1'b1;
          control     = '0;
          core.ring_reset_started(t);
        end
        else expect_kind = RING_IDLE;
        if (!in_valid) need_idle = 1'b0;
        return;
      end
      if (!started) begin
        expect_kind = RING_FREE;
        return;
      end
      if (low_edges > 0) begin
        low_edges   = 0;
        in_run      = 1'b0;
        expect_kind = RING_IDLE;
        if (!in_valid) need_idle = 1'b0;
        core.ring_reset_released(t);
        return;
      end
      if (need_idle) begin
        expect_kind = RING_IDLE;
        if (!in_valid) need_idle = 1'b0;
        return;
      end
      if (!in_valid) begin
        in_run      = 1'b0;
        expect_kind = RING_IDLE;
        return;
      end

      // header
      if (!in_run) begin
        in_run   = 1'b1;
        index    = 1;
        target   = 1'b0;
        is_write = 1'b0;
        expect_kind = RING_WORD;
        if (in_data[7:0] != 0) expect_word = {in_data[15:8], in_data[7:0] - 8'd1};
        else if (in_data[15])  expect_word = in_data;
        else begin
          target      = 1'b1;
          is_write    = in_data[14];
          address     = in_data[13:11];
          header_t    = t;
          expect_word = in_data | 16'h8000;
        end
        return;
      end

      // data words
      expect_kind = RING_WORD;
      expect_word = in_data;
      if (target && index <= 2) begin
        if (is_write) begin
          if (index == 1) low_word = in_data;
          else if (address == 0) begin
            control = low_word;
            core.control_write(t, control);
          end
        end
        else if (address == 0 || address >= 4) begin
          bit [31:0] value;
          value       = register_value(address);
          expect_word = (index == 1) ? value[15:0] : value[31:16];
          if (index == 2) begin
            last_answer = value;
            answers++;
          end
        end
        else expect_kind = (index == 1) ? RING_READ_LOW : RING_READ_HIGH;
      end
      index++;
    endfunction

  endclass

endpackage
