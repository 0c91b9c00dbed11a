// ============================================================================
// conilon_dbt_tb.sv : self-checking testbench of the dirty-byte tracker
// ============================================================================

`timescale 1ns/1ps

module conilon_dbt_tb;

  import dbt_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string test_name     = "random";
  int    seed          = 1;
  real   clk_ns        = 1.176;
  real   ring_ns       = 5.0;
  real   ring_phase_ns = 0.001;
  real   watchdog_us   = 400.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b1;
  logic         ring_clk      = 1'b1;
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [7:0]   n_valid       = '0;
  logic [7:0]   n_line  [8]   = '{default: '0};
  logic [127:0] n_bytes [8]   = '{default: '0};
  logic         wb_ready      = 1'b0;
  logic         ack_valid     = 1'b0;
  logic         release_req   = 1'b0;
  logic         xbar_in_valid = 1'b0;
  logic [575:0] xbar_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;

  wire          wb_valid;
  wire  [2:0]   wb_bank;
  wire  [7:0]   wb_line;
  wire  [127:0] wb_mask;
  wire          release_done;
  wire          xbar_out_valid;
  wire  [575:0] xbar_out_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [15:0]  scan_out;

  conilon_dbt dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .notice0_valid       (n_valid[0]),
    .notice0_line        (n_line[0]),
    .notice0_byte_enable (n_bytes[0]),
    .notice1_valid       (n_valid[1]),
    .notice1_line        (n_line[1]),
    .notice1_byte_enable (n_bytes[1]),
    .notice2_valid       (n_valid[2]),
    .notice2_line        (n_line[2]),
    .notice2_byte_enable (n_bytes[2]),
    .notice3_valid       (n_valid[3]),
    .notice3_line        (n_line[3]),
    .notice3_byte_enable (n_bytes[3]),
    .notice4_valid       (n_valid[4]),
    .notice4_line        (n_line[4]),
    .notice4_byte_enable (n_bytes[4]),
    .notice5_valid       (n_valid[5]),
    .notice5_line        (n_line[5]),
    .notice5_byte_enable (n_bytes[5]),
    .notice6_valid       (n_valid[6]),
    .notice6_line        (n_line[6]),
    .notice6_byte_enable (n_bytes[6]),
    .notice7_valid       (n_valid[7]),
    .notice7_line        (n_line[7]),
    .notice7_byte_enable (n_bytes[7]),
    .wb_valid            (wb_valid),
    .wb_bank             (wb_bank),
    .wb_line             (wb_line),
    .wb_mask             (wb_mask),
    .wb_ready            (wb_ready),
    .ack_valid           (ack_valid),
    .release_req         (release_req),
    .release_done        (release_done),
    .xbar_in_valid       (xbar_in_valid),
    .xbar_in_data        (xbar_in_data),
    .xbar_out_valid      (xbar_out_valid),
    .xbar_out_data       (xbar_out_data),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------------------

  dbt_ref      ref_model;
  dbt_ring_ref ring_model;
  bit          log_ports = 1'b0;

  function automatic void fail(string msg);
    ref_model.fail(msg);
  endfunction

  function automatic void check(bit ok, string msg);
    if (!ok) ref_model.fail(msg);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Draws go through class methods: Verilator may move calls of module
  // functions that change module variables, which reorders the stream.
  class xorshift;
    longint unsigned state;
    function new(longint unsigned start);
      state = start;
    endfunction
    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction
    function int below(int n);
      int unsigned value;
      value = next();
      if (n <= 1) return 0;
      return int'(value % n);
    endfunction
  endclass

  xorshift stimulus_rng;
  xorshift reader_rng;

  function automatic int unsigned rnd32();
    return stimulus_rng.next();
  endfunction

  function automatic int rnd(int n);
    return stimulus_rng.below(n);
  endfunction

  function automatic int reader_rnd(int n);
    return reader_rng.below(n);
  endfunction

  function automatic bit [127:0] rnd128();
    bit [127:0] value;
    value[31:0]   = rnd32();
    value[63:32]  = rnd32();
    value[95:64]  = rnd32();
    value[127:96] = rnd32();
    return value;
  endfunction

  function automatic bit [575:0] rnd576();
    bit [575:0] value;
    for (int i = 0; i < 18; i++) value[32 * i +: 32] = rnd32();
    return value;
  endfunction

  // Byte enables: 3% none, 3% all, 24% a few bytes, the rest random. Draws
  // stay out of indices, shifts and the arms of an if that writes one wide
  // target: Verilator can turn those into expressions that run both arms.
  function automatic bit [127:0] random_bytes(bit sparse_mode);
    int         kind;
    int         count;
    int         position;
    bit [127:0] bytes;
    kind = rnd(100);
    if (!sparse_mode) kind = 99;
    bytes = '0;
    if (kind < 3) return bytes;
    if (kind < 6) return '1;
    if (kind < 30) begin
      count = 1 + rnd(8);
      repeat (count) begin
        position        = rnd(128);
        bytes[position] = 1'b1;
      end
      return bytes;
    end
    bytes = rnd128();
    if (bytes == 0) begin
      position        = rnd(128);
      bytes[position] = 1'b1;
    end
    return bytes;
  endfunction

  function automatic bit [127:0] nonzero_bytes();
    bit [127:0] bytes;
    int         position;
    bytes = rnd128();
    if (bytes == 0) begin
      position        = rnd(128);
      bytes[position] = 1'b1;
    end
    return bytes;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side stimulus settings
  // ---------------------------------------------------------------------------

  typedef enum int { BANK_OFF, BANK_RANDOM, BANK_PEAK } bank_mode_e;
  typedef enum int { LINES_UNIFORM, LINES_HOT, LINES_SEQUENTIAL, LINES_FIXED, LINES_MIXED } line_mode_e;
  typedef enum int { READY_LOW, READY_HIGH, READY_RANDOM } ready_mode_e;

  typedef struct {
    bit [7:0]   line;
    bit [127:0] bytes;
  } scripted_notice_t;

  bank_mode_e  bank_mode  [8];
  line_mode_e  line_mode  [8];
  int          bank_pct   [8];
  int          bank_phase [8];
  int          bank_next  [8];
  int          bank_first [8];
  int          bank_last  [8];
  longint      bank_sent  [8];
  bit [7:0]    hot_lines  [8][8];
  bit          sparse_bytes;

  scripted_notice_t notice_at [8][longint];
  bit          req_at   [longint];
  bit          ack_at   [longint];
  bit          ready_at [longint];
  bit [575:0]  xbar_at  [longint];

  ready_mode_e ready_mode;
  int          ready_pct;
  bit          ready_state;
  int          req_per_10k;
  int          xbar_pct;

  // memory side
  longint      ack_due [$];
  int          ack_min;
  int          ack_max;
  int          ack_skip_pct;
  bit          ack_freeze;
  int          ack_in_reset;

  // ---------------------------------------------------------------------------
  // Reset control
  // ---------------------------------------------------------------------------

  int     core_rst_phase     = 1;
  int     core_rst_extra     = 0;
  int     core_rst_clk_low   = 0;
  int     core_rst_ring_low  = 0;
  longint core_rst_first     = -1;
  longint core_rst_release   = -1;
  int     core_resets        = 0;

  int     ring_rst_phase     = 1;
  int     ring_rst_extra     = 0;
  int     ring_rst_ring_low  = 0;
  int     ring_rst_clk_low   = 0;
  longint ring_rst_release   = -1;
  int     ring_resets        = 0;

  always @(posedge ring_clk) if (core_rst_phase == 1 && !rst_n) core_rst_ring_low++;
  always @(posedge clk)      if (ring_rst_phase == 1 && !ring_rst_n) ring_rst_clk_low++;

  // ---------------------------------------------------------------------------
  // Core cycle
  // ---------------------------------------------------------------------------

  longint cyc     = 0;
  longint rcyc    = 0;
  bit     running = 1'b0;
  event   cycle_done;
  event   ring_done;

  // through bus
  bit         xb_in_valid [8];
  bit [575:0] xb_in_data  [8];
  bit         xb_rst_low  [8];
  bit [575:0] xb_hold;
  bit         xb_hold_known;
  bit         xb_after_reset;
  bit [575:0] xb_cands [$];
  longint     xb_words_in;
  longint     xb_words_out;

  // counters for the tests
  int         line_writes [LINES];
  int         probe_peak;
  int         wb_forbid_from;
  bit         done_forbidden;
  longint     accepts_total;
  longint     last_accept;
  longint     done_count;
  longint     last_done_edge;

  always @(negedge clk) if (running) core_step();

  function automatic void xbar_observe(longint j);
    longint e;
    bit     low_e;
    bit     low_prev;
    bit     expected;
    e        = j - 1;
    low_e    = xb_rst_low[e & 7];
    low_prev = xb_rst_low[(e - 1) & 7];
    if (low_e || low_prev) begin
      // edges L1 to R
      if (!xb_after_reset) begin
        xb_after_reset = 1'b1;
        xb_cands.delete();
        if (xb_hold_known) xb_cands.push_back(xb_hold);
        xb_hold_known = 1'b0;
      end
      if (xb_in_valid[(e - 1) & 7]) xb_cands.push_back(xb_in_data[(e - 1) & 7]);
      if (low_e && !low_prev) return;
      if (xbar_out_valid) fail($sformatf("xbar_out_valid high after edge %0d during core reset", e));
      return;
    end
    expected = xb_in_valid[(e - 1) & 7] && !xb_rst_low[(e - 1) & 7] && !xb_rst_low[(e - 2) & 7];
    if (xb_after_reset && xb_in_valid[(e - 1) & 7] && !expected) xb_cands.push_back(xb_in_data[(e - 1) & 7]);
    if (xbar_out_valid !== expected)
      fail($sformatf("xbar_out_valid is %b after edge %0d, expected %b", xbar_out_valid, e, expected));
    if (expected) begin
      xb_words_out++;
      if (xbar_out_data !== xb_in_data[(e - 1) & 7])
        fail($sformatf("xbar word after edge %0d differs from the word sampled at edge %0d", e, e - 1));
      xb_hold        = xb_in_data[(e - 1) & 7];
      xb_hold_known  = 1'b1;
      xb_after_reset = 1'b0;
    end
    else if (xb_hold_known) begin
      if (xbar_out_data !== xb_hold)
        fail($sformatf("xbar_out_data changed after edge %0d while xbar_out_valid is low", e));
    end
    else if (xb_after_reset) begin
      bit found;
      found = (xb_cands.size() == 0);
      foreach (xb_cands[i]) if (xbar_out_data === xb_cands[i]) found = 1'b1;
      if (!found) fail($sformatf("xbar_out_data after the core reset at edge %0d is not a word that passed", e));
      if (xb_cands.size() != 0) begin
        xb_hold       = xbar_out_data;
        xb_hold_known = 1'b1;
      end
      xb_after_reset = 1'b0;
    end
  endfunction

  function automatic bit drive_core_reset(longint j);
    if (core_rst_phase == 0) return 1'b1;
    if (core_rst_phase == 2) begin
      core_rst_phase    = 1;
      core_rst_clk_low  = 0;
      core_rst_ring_low = 0;
      core_rst_first    = j;
      core_resets++;
    end
    if (core_rst_clk_low >= 4 + core_rst_extra && core_rst_ring_low >= 3) begin
      core_rst_phase   = 0;
      core_rst_release = j;
      return 1'b1;
    end
    core_rst_clk_low++;
    return 1'b0;
  endfunction

  function automatic int pick_line(int b);
    int mode;
    int line;
    int slot;
    mode = line_mode[b];
    if (mode == LINES_MIXED) begin
      int r;
      r = rnd(100);
      mode = (r < 45) ? LINES_UNIFORM : (r < 90) ? LINES_HOT : LINES_SEQUENTIAL;
    end
    case (mode)
      LINES_UNIFORM: line = rnd(256);
      LINES_HOT: begin
        slot = rnd(8);
        line = hot_lines[b][slot];
      end
      LINES_FIXED:   line = bank_next[b];
      default: begin
        line = bank_next[b];
        bank_next[b] = (bank_next[b] >= bank_last[b]) ? bank_first[b] : bank_next[b] + 1;
      end
    endcase
    return line;
  endfunction

  task automatic core_step();
    longint     j;
    bit         rst_v;
    bit [7:0]   nv;
    bit [7:0]   nl [BANKS];
    bit [127:0] nb [BANKS];
    bit         ready_v;
    bit         ack_v;
    bit         req_v;
    bit         xv;
    bit [575:0] xd;
    int         draw;
    j = cyc;

    // outputs visible after edge j-1
    if (ref_model.started && ref_model.last_kind == EDGE_RUN) begin
      if ($isunknown({wb_valid, release_done, xbar_out_valid}))
        fail($sformatf("unknown value on wb_valid, release_done or xbar_out_valid after edge %0d", j - 1));
      if (wb_valid === 1'b1 && $isunknown({wb_bank, wb_line, wb_mask}))
        fail($sformatf("unknown writeback fields after edge %0d", j - 1));
    end
    ref_model.observe(j, wb_valid === 1'b1, wb_bank, wb_line, wb_mask, release_done === 1'b1);
    if (ref_model.wb_new) begin
      if (log_ports) $display("log %0d wb %0d %h", j - 1, ref_model.wb_new_pos, ref_model.wb_new_mask);
      line_writes[ref_model.wb_new_pos]++;
      if (ref_model.wb_new_pos >= wb_forbid_from)
        fail($sformatf("writeback of %s after edge %0d while the scan must wait before position %0d",
                       dbt_ref::pos_name(ref_model.wb_new_pos), j - 1, wb_forbid_from));
    end
    if (release_done === 1'b1 && ref_model.last_kind == EDGE_RUN) begin
      if (log_ports) $display("log %0d done", j - 1);
      done_count++;
      last_done_edge = j - 1;
      if (done_forbidden) fail($sformatf("release_done after edge %0d while the scan must still wait", j - 1));
    end
    if (ref_model.started) xbar_observe(j);

    // reset
    rst_v = drive_core_reset(j);
    xb_rst_low[j & 7] = !rst_v;
    if (!rst_v && j == core_rst_first) ack_due.delete();

    // notices
    nv = '0;
    for (int b = 0; b < BANKS; b++) begin
      nl[b] = rnd(256);
      nb[b] = rnd128();
      if (notice_at[b].exists(j)) begin
        nv[b] = 1'b1;
        nl[b] = notice_at[b][j].line;
        nb[b] = notice_at[b][j].bytes;
        notice_at[b].delete(j);
      end
      else if (bank_sent[b] != j - 1 && !notice_at[b].exists(j + 1)) begin
        case (bank_mode[b])
          BANK_RANDOM: nv[b] = (rnd(100) < bank_pct[b]);
          BANK_PEAK:   nv[b] = ((j + bank_phase[b]) % 2 == 0);
          default:     nv[b] = 1'b0;
        endcase
        if (nv[b]) begin
          nl[b] = pick_line(b);
          nb[b] = random_bytes(sparse_bytes);
        end
      end
      if (nv[b]) bank_sent[b] = j;
    end

    // writeback ready
    case (ready_mode)
      READY_HIGH: ready_v = 1'b1;
      READY_LOW:  ready_v = 1'b0;
      default: begin
        if (rnd(100) < 12) ready_state = (rnd(100) < ready_pct);
        ready_v = ready_state;
      end
    endcase
    if (ready_at.exists(j)) begin
      ready_v = ready_at[j];
      ready_at.delete(j);
    end
    if (!rst_v && ready_mode != READY_LOW) ready_v = rnd(2);

    // acknowledgments
    ack_v = 1'b0;
    draw  = rnd(100);
    if (!rst_v) ack_v = (ack_in_reset == 2) || (ack_in_reset == 1 && draw < 50);
    else if (!ack_freeze && ack_due.size() != 0 && ack_due[0] <= j && draw >= ack_skip_pct) begin
      ack_v = 1'b1;
      void'(ack_due.pop_front());
    end
    if (ack_at.exists(j)) begin
      ack_v = ack_at[j];
      ack_at.delete(j);
    end

    // release request
    draw  = rnd(10000);
    req_v = (req_per_10k > 0) && (draw < req_per_10k);
    if (req_at.exists(j)) begin
      req_v = 1'b1;
      req_at.delete(j);
    end

    // through bus
    xv = (rnd(100) < xbar_pct);
    xd = rnd576();
    if (xbar_at.exists(j)) begin
      xv = 1'b1;
      xd = xbar_at[j];
      xbar_at.delete(j);
    end
    xb_in_valid[j & 7] = xv;
    xb_in_data[j & 7]  = xd;
    if (xv && rst_v) xb_words_in++;

    if (log_ports && req_v) $display("log %0d request", j);

    // reference model
    ref_model.sample(j, $realtime + clk_ns / 2.0, rst_v, nv, nl, nb, ready_v, ack_v, req_v);
    if (ref_model.outstanding > probe_peak) probe_peak = ref_model.outstanding;
    if (ref_model.wb_taken) begin
      longint due;
      int     at;
      due = j + ack_min + rnd(ack_max - ack_min + 1);
      at  = ack_due.size();
      while (at > 0 && ack_due[at - 1] > due) at--;
      ack_due.insert(at, due);
      accepts_total++;
      last_accept = j;
    end

    // drive
    rst_n         = rst_v;
    n_valid       = nv;
    for (int b = 0; b < BANKS; b++) begin
      n_line[b]  = nl[b];
      n_bytes[b] = nb[b];
    end
    wb_ready      = ready_v;
    ack_valid     = ack_v;
    release_req   = req_v;
    xbar_in_valid = xv;
    xbar_in_data  = xd;

    cyc++;
    if (ref_model.verbose && cyc % 2000 == 0)
      $display("%0t cycle %0d: busy %b pending %b outstanding %0d open %0d accepts %0d dones %0d ack_due %0d",
               $realtime, cyc, ref_model.busy, ref_model.pending, ref_model.outstanding, ref_model.requests_open(),
               accepts_total, done_count, ack_due.size());
    -> cycle_done;
  endtask

  // ---------------------------------------------------------------------------
  // Ring cycle
  // ---------------------------------------------------------------------------

  class ring_frame;
    bit [15:0] words [$];
    bit [15:0] outs  [$];
    bit        outs_valid [$];
    bit        hold;
    bit        done;
    bit        aborted;
    function new();
      hold    = 1'b0;
      done    = 1'b0;
      aborted = 1'b0;
    endfunction
  endclass

  ring_frame frames [$];
  ring_frame cur_frame;
  ring_frame last_frame;
  int        cur_index;
  int        last_index;
  bit        last_in_valid = 1'b0;

  always @(negedge ring_clk) if (running) ring_step();

  function automatic bit drive_ring_reset(longint k, output bit release_now);
    release_now = 1'b0;
    if (ring_rst_phase == 0) return 1'b1;
    if (ring_rst_phase == 2) begin
      ring_rst_phase    = 1;
      ring_rst_ring_low = 0;
      ring_rst_clk_low  = 0;
      ring_resets++;
    end
    if (ring_rst_ring_low >= 3 + ring_rst_extra && ring_rst_clk_low >= 4) begin
      ring_rst_phase   = 0;
      ring_rst_release = k;
      release_now      = 1'b1;
      return 1'b1;
    end
    ring_rst_ring_low++;
    return 1'b0;
  endfunction

  task automatic ring_step();
    longint    k;
    bit        rst_v;
    bit        release_now;
    bit        v;
    bit [15:0] d;
    k = rcyc;

    // output visible after ring edge k-1
    if (ring_model.started && ring_model.expect_kind != RING_FREE && $isunknown(ring_out_valid))
      fail($sformatf("unknown ring_out_valid after ring edge %0d", k - 1));
    ring_model.observe(k, ring_out_valid === 1'b1, ring_out_data);
    if (log_ports && ring_out_valid === 1'b1) $display("log ring %0d %h", k - 1, ring_out_data);
    if (last_frame != null) begin
      last_frame.outs.push_back(ring_out_data);
      last_frame.outs_valid.push_back(ring_out_valid === 1'b1);
      if (last_index == last_frame.words.size() - 1) last_frame.done = 1'b1;
      last_frame = null;
    end

    // reset
    rst_v = drive_ring_reset(k, release_now);

    // frames
    v = 1'b0;
    d = rnd32();
    if (cur_frame == null && frames.size() != 0 && !last_in_valid && rst_v && !release_now) begin
      cur_frame = frames.pop_front();
      cur_index = 0;
    end
    if (cur_frame != null) begin
      if (!rst_v && !cur_frame.hold) begin
        cur_frame.aborted = 1'b1;
        cur_frame.done    = 1'b1;
        cur_frame         = null;
      end
      else begin
        v          = 1'b1;
        d          = cur_frame.words[cur_index];
        last_frame = cur_frame;
        last_index = cur_index;
        cur_index++;
        if (cur_index == cur_frame.words.size()) cur_frame = null;
      end
    end

    ring_model.sample(k, $realtime + ring_ns / 2.0, rst_v, v, d);
    ring_rst_n    = rst_v;
    ring_in_valid = v;
    ring_in_data  = d;
    last_in_valid = v;
    rcyc++;
    -> ring_done;
  endtask

  // ---------------------------------------------------------------------------
  // Tasks: time
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(ring_done);
  endtask

  function automatic int transfer_cycles();
    return int'(ref_model.transfer_ns() / clk_ns) + 4;
  endfunction

  task automatic wait_transfer();
    wait_cycles(transfer_cycles());
  endtask

  // Snapshot refresh: one transfer for the value and one more for the read
  task automatic wait_snapshot();
    wait_cycles(2 * transfer_cycles());
  endtask

  // ---------------------------------------------------------------------------
  // Tasks: stimulus
  // ---------------------------------------------------------------------------

  task automatic traffic_off();
    for (int b = 0; b < BANKS; b++) bank_mode[b] = BANK_OFF;
    req_per_10k = 0;
    xbar_pct    = 0;
  endtask

  task automatic traffic_random(int pct);
    for (int b = 0; b < BANKS; b++) begin
      bank_mode[b] = BANK_RANDOM;
      line_mode[b] = LINES_MIXED;
      bank_pct[b]  = pct / 2 + rnd(pct);
      for (int h = 0; h < 8; h++) hot_lines[b][h] = rnd(256);
      bank_first[b] = 0;
      bank_last[b]  = 255;
      bank_next[b]  = rnd(256);
    end
  endtask

  task automatic memory_normal();
    ack_min      = 1;
    ack_max      = 24;
    ack_skip_pct = 0;
    ack_freeze   = 1'b0;
    ack_in_reset = 0;
  endtask

  // Next edge at or after 'from' at which bank b may send a scripted notice
  function automatic longint free_edge(int b, longint from);
    longint e;
    e = from;
    if (e < cyc) e = cyc;
    if (e < bank_sent[b] + 2) e = bank_sent[b] + 2;
    while (notice_at[b].exists(e - 1) || notice_at[b].exists(e) || notice_at[b].exists(e + 1)) e++;
    return e;
  endfunction

  function automatic longint notice(int b, int line, bit [127:0] bytes, longint at);
    longint e;
    e = free_edge(b, at);
    if (e != at && at >= cyc) begin
      // a directed notice that cannot keep its edge is a bench fault
      fail($sformatf("bench fault: notice to bank %0d line %0d cannot be placed at edge %0d", b, line, at));
    end
    notice_at[b][e] = '{line: line[7:0], bytes: bytes};
    return e;
  endfunction

  function automatic longint notice_asap(int b, int line, bit [127:0] bytes, longint from);
    longint e;
    e = free_edge(b, from);
    notice_at[b][e] = '{line: line[7:0], bytes: bytes};
    return e;
  endfunction

  function automatic longint last_scripted_edge();
    longint last;
    longint e;
    last = -1;
    for (int b = 0; b < BANKS; b++)
      if (notice_at[b].last(e) && e > last) last = e;
    foreach (req_at[r]) if (r > last) last = r;
    foreach (ack_at[a]) if (a > last) last = a;
    return last;
  endfunction

  // Every line of the slice dirty, eight banks at their peak rate
  function automatic longint fill_slice(longint from);
    longint last;
    longint e;
    last = from;
    for (int line = 0; line < 256; line++)
      for (int b = 0; b < BANKS; b++) begin
        e = notice_asap(b, line, nonzero_bytes(), from + 2 * line + (b % 2));
        if (e > last) last = e;
      end
    return last;
  endfunction

  task automatic wait_scripted();
    while (cyc <= last_scripted_edge()) @(cycle_done);
  endtask

  function automatic longint request(longint at);
    longint e;
    e = (at < cyc) ? cyc : at;
    req_at[e] = 1'b1;
    return e;
  endfunction

  task automatic wait_idle(int max_cycles, string what);
    int waited;
    waited = 0;
    while (!(ref_model.idle() && cyc > 0)) begin
      @(cycle_done);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: release not done after %0d cycles (%0d requests open, busy %b, pending %b, %0d outstanding)",
                       what, max_cycles, ref_model.requests_open(), ref_model.busy, ref_model.pending,
                       ref_model.outstanding));
        return;
      end
    end
  endtask

  task automatic release_and_wait(int max_cycles, string what);
    void'(request(cyc));
    @(cycle_done);
    wait_idle(max_cycles, what);
  endtask

  // Two releases with the intake idle leave nothing pending
  task automatic flush(string what);
    traffic_off();
    wait_scripted();
    wait_cycles(4);
    wait_idle(40000, what);
    release_and_wait(40000, what);
    release_and_wait(40000, what);
    check(ref_model.pending_lines() == 0,
          $sformatf("%s: %0d lines still hold reported bytes after two releases", what, ref_model.pending_lines()));
  endtask

  // Accepted writebacks stop growing: the limit in force holds issue
  task automatic wait_settled(int quiet, int max_cycles);
    int     waited;
    longint seen;
    waited = 0;
    seen   = accepts_total;
    while (waited < max_cycles) begin
      int still;
      still = 0;
      while (still < quiet && waited < max_cycles) begin
        @(cycle_done);
        waited++;
        if (accepts_total != seen) break;
        still++;
      end
      if (still >= quiet) return;
      seen = accepts_total;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tasks: resets
  // ---------------------------------------------------------------------------

  task automatic core_reset_start(int extra);
    core_rst_extra = extra;
    core_rst_phase = 2;
  endtask

  task automatic core_reset_wait();
    while (core_rst_phase != 0) @(cycle_done);
  endtask

  task automatic core_reset(int extra);
    core_reset_start(extra);
    @(cycle_done);
    core_reset_wait();
  endtask

  task automatic ring_reset_start(int extra);
    ring_rst_extra = extra;
    ring_rst_phase = 2;
  endtask

  task automatic ring_reset_wait();
    while (ring_rst_phase != 0) @(ring_done);
  endtask

  task automatic ring_reset(int extra);
    ring_reset_start(extra);
    @(ring_done);
    ring_reset_wait();
  endtask

  // ---------------------------------------------------------------------------
  // Tasks: ring frames
  // ---------------------------------------------------------------------------

  function automatic bit [15:0] header(bit write, int address, int hops);
    return {1'b0, write, address[2:0], 3'b000, hops[7:0]};
  endfunction

  task automatic ring_send(ring_frame f);
    frames.push_back(f);
    while (!f.done) @(ring_done);
  endtask

  task automatic ring_access(bit write, int address, bit [31:0] data, int hops,
                             output bit [31:0] value, output bit ok);
    ring_frame f;
    f = new();
    f.words.push_back(header(write, address, hops));
    f.words.push_back(data[15:0]);
    f.words.push_back(data[31:16]);
    ring_send(f);
    ok    = !f.aborted && f.outs_valid.size() == 3 && f.outs_valid[0] && f.outs_valid[1] && f.outs_valid[2];
    value = ok ? {f.outs[2], f.outs[1]} : '0;
  endtask

  task automatic read_reg(int address, output bit [31:0] value);
    bit ok;
    ring_access(1'b0, address, {rnd32()}, 0, value, ok);
    check(ok, $sformatf("ring read of register %0d got no answer", address));
  endtask

  task automatic write_reg(int address, bit [31:0] value);
    bit [31:0] echo;
    bit        ok;
    ring_access(1'b1, address, value, 0, echo, ok);
    check(ok, $sformatf("ring write of register %0d got no answer", address));
  endtask

  task automatic set_control(bit [15:0] value);
    write_reg(0, {16'h0000, value});
    wait_transfer();
  endtask

  task automatic expect_status(bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] status;
    read_reg(1, status);
    check((status & mask) == (value & mask),
          $sformatf("%s: status reads %h, expected %h under mask %h", what, status, value, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Background ring reads
  // ---------------------------------------------------------------------------

  bit ring_reader_on = 1'b0;

  task automatic ring_reader();
    while (ring_reader_on) begin
      ring_frame f;
      int        kind;
      bit        write;
      int        address;
      int        hops;
      f    = new();
      kind    = reader_rnd(100);
      write   = reader_rnd(2);
      address = reader_rnd(8);
      hops    = 1 + reader_rnd(255);
      if (kind < 70)      f.words.push_back(header(1'b0, address, 0));
      else if (kind < 85) f.words.push_back(header(write, address, hops));
      else if (kind < 92) f.words.push_back(header(write, address, 0) | 16'h8000);
      else                f.words.push_back(header(1'b1, (address == 0) ? 1 : address, 0));
      f.words.push_back(reader_rnd(65536));
      f.words.push_back(reader_rnd(65536));
      ring_send(f);
      wait_ring_cycles(reader_rnd(6));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Tasks: directed stimulus
  // ---------------------------------------------------------------------------

  // A notice placed at its edge whatever the bank's spacing, for overrun and
  // reset cases
  function automatic void notice_raw(int b, int line, bit [127:0] bytes, longint at);
    notice_at[b][at] = '{line: line[7:0], bytes: bytes};
  endfunction

  function automatic bit [127:0] sparse(int count);
    bit [127:0] bytes;
    int         position;
    bytes = '0;
    repeat (count) begin
      position        = rnd(128);
      bytes[position] = 1'b1;
    end
    return bytes;
  endfunction

  // Dirty 'count' lines spread over the banks, lines from 'first' on
  function automatic longint dirty_spread(int count, int first, longint from);
    longint last;
    longint e;
    last = from;
    for (int i = 0; i < count; i++) begin
      e = notice_asap(i % BANKS, (first + i / BANKS) % 256, nonzero_bytes(), from);
      if (e > last) last = e;
    end
    return last;
  endfunction

  // Dirty lines first..last of one bank
  function automatic longint dirty_range(int b, int first, int last_line, longint from);
    longint last;
    longint e;
    last = from;
    for (int line = first; line <= last_line; line++) begin
      e = notice_asap(b, line, nonzero_bytes(), from);
      if (e > last) last = e;
    end
    return last;
  endfunction

  task automatic wait_outstanding(int count, int max_cycles, string what);
    int waited;
    waited = 0;
    while (ref_model.outstanding < count) begin
      @(cycle_done);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: only %0d writebacks outstanding after %0d cycles, expected %0d",
                       what, ref_model.outstanding, max_cycles, count));
        return;
      end
    end
  endtask

  // Peak outstanding count of one release of 'count' dirty lines with slow
  // acknowledgments: the limit in force, or 'count' without a limit
  task automatic limit_probe(int count, output int peak);
    longint e;
    memory_normal();
    ack_min = 100;
    ack_max = 140;
    e = dirty_spread(count, rnd(200), cyc + 1);
    wait_scripted();
    wait_cycles(2);
    probe_peak = 0;
    release_and_wait(20000, "limit probe");
    peak = probe_peak;
    memory_normal();
  endtask

  task automatic measure_drain(string what, output int cycles);
    longint e1;
    longint base;
    int     waited;
    e1     = request(cyc);
    base   = accepts_total;
    waited = 0;
    while (accepts_total - base < 2048 && waited < 6000) begin
      @(cycle_done);
      waited++;
    end
    check(accepts_total - base >= 2048,
          $sformatf("%s: only %0d writebacks accepted in %0d cycles", what, accepts_total - base, waited));
    cycles = int'(last_accept - e1);
    wait_idle(10000, what);
  endtask

  // ===========================================================================
  // random: traffic on every bank with releases, stalls and slow acks
  // ===========================================================================

  task automatic test_random();
    int limit;
    int cycles;
    limit  = (seed % 2 == 0) ? 6 : 0;
    cycles = 20000;
    set_control(limit);

    traffic_random(14);
    sparse_bytes = 1'b1;
    ready_mode   = READY_RANDOM;
    ready_pct    = 75;
    req_per_10k  = 25;
    xbar_pct     = 40;
    ack_min      = 1;
    ack_max      = 60;
    ack_skip_pct = 15;
    if (seed % 3 == 0) begin
      // long stalls and slow acknowledgments
      ready_pct    = 40;
      ack_min      = 20;
      ack_max      = 200;
      ack_skip_pct = 40;
      req_per_10k  = 60;
    end
    ring_reader_on = 1'b1;
    fork
      ring_reader();
    join_none

    // limit changes in mid-traffic
    wait_cycles(cycles / 2);
    write_reg(0, (seed % 2 == 0) ? 3 : 9);
    wait_cycles(cycles / 4);
    write_reg(0, (seed % 2 == 0) ? 0 : 24);
    wait_cycles(cycles / 4);

    ring_reader_on = 1'b0;
    ready_mode     = READY_HIGH;
    flush("random traffic");
    wait_snapshot();
    expect_status(32'h0fff_ff13, 32'h0000_0000, "idle after random traffic");
  endtask

  // ===========================================================================
  // drain: fully dirty slice, back-to-back and pending releases
  // ===========================================================================

  task automatic test_drain();
    int     cycles;
    int     base_done;
    longint e1;
    int     empty_done;

    // fully dirty, ready high
    traffic_off();
    memory_normal();
    void'(fill_slice(cyc + 1));
    wait_scripted();
    wait_cycles(10);
    measure_drain("fully dirty drain", cycles);
    $display("fully dirty drain: 2,048th writeback accepted %0d cycles after edge 1", cycles);
    check(cycles <= 2059, $sformatf("fully dirty drain took %0d cycles after edge 1, above 2,059", cycles));

    // fully dirty again, with stalls, slow acks and notices racing the release
    void'(fill_slice(cyc + 1));
    wait_scripted();
    traffic_random(10);
    ready_mode   = READY_RANDOM;
    ready_pct    = 60;
    ack_max      = 80;
    ack_skip_pct = 20;
    release_and_wait(30000, "fully dirty drain with stalls");
    traffic_off();
    ready_mode = READY_HIGH;
    memory_normal();
    flush("drain with stalls");

    // done time of an empty release
    e1 = request(cyc + 2);
    wait_cycles(3);
    wait_idle(5000, "empty release");
    empty_done = int'(last_done_edge - e1);
    $display("empty release: done raised %0d edges after edge 1", empty_done);

    // a second request at every offset up to past the done edge
    for (int d = 1; d <= empty_done + 4; d++) begin
      base_done = done_count;
      e1 = request(cyc + 2);
      void'(request(e1 + d));
      wait_cycles(d + 3);
      wait_idle(5000, $sformatf("second request %0d edges after the first", d));
      check(done_count - base_done == 2,
            $sformatf("requests %0d edges apart answered by %0d dones, expected 2", d, done_count - base_done));
    end

    // a third request merges into the pending one
    for (int d = 1; d <= empty_done + 2; d += 3) begin
      base_done = done_count;
      e1 = request(cyc + 2);
      void'(request(e1 + 1));
      void'(request(e1 + 1 + d));
      wait_cycles(d + 4);
      wait_idle(5000, "merged request");
      check(done_count - base_done >= 2 && done_count - base_done <= 3,
            $sformatf("three requests answered by %0d dones", done_count - base_done));
    end

    // request held high for several cycles: one release and one merged pending
    base_done = done_count;
    e1 = request(cyc + 2);
    for (int i = 1; i < 6; i++) void'(request(e1 + i));
    wait_cycles(8);
    wait_idle(5000, "request held high");
    if (empty_done >= 6)
      check(done_count - base_done == 2,
            $sformatf("six consecutive requests answered by %0d dones, expected 2", done_count - base_done));

    // with dirty lines and notices on most edges, done edges included
    for (int b = 0; b < BANKS; b++) begin
      bank_mode[b] = BANK_RANDOM;
      line_mode[b] = LINES_UNIFORM;
      bank_pct[b]  = 14;
    end
    for (int d = 1; d <= 60; d += 2) begin
      void'(dirty_spread(6, rnd(256), cyc + 1));
      wait_scripted();
      e1 = request(cyc + 1);
      void'(request(e1 + d));
      if (d % 3 == 0) void'(request(e1 + d + 1));
      wait_cycles(d + 4);
      wait_idle(5000, "requests with notices");
    end
    traffic_off();
    flush("back-to-back releases");
  endtask

  // ===========================================================================
  // errors: notice overrun, acknowledgment underflow, sticky flags
  // ===========================================================================

  task automatic overrun_burst(int b, int length, longint at);
    bit [127:0] taken;
    bit [127:0] bytes;
    taken = '0;
    for (int i = 0; i < length; i++) begin
      bytes = rnd128();
      if (i % 2 == 0) begin
        bytes = sparse(6);
        taken |= bytes;
      end
      else bytes &= ~taken;
      notice_raw(b, 100 + b, bytes, at + i);
      bank_sent[b] = at + i;
    end
  endtask

  task automatic test_errors();
    longint at;
    traffic_off();
    memory_normal();

    // overrun: three valids in a row on every bank, four and five on two
    at = cyc + 4;
    for (int b = 0; b < BANKS; b++) overrun_burst(b, (b == 0) ? 4 : (b == 1) ? 5 : 3, at + 8 * b);
    wait_scripted();
    check(ref_model.notices_dropped == 1 + 2 + 1 + 1 + 1 + 1 + 1 + 2,
          $sformatf("bench fault: %0d notices dropped", ref_model.notices_dropped));
    wait_snapshot();
    expect_status(32'h0000_ff10, 32'h0000_ff00, "overrun on every bank");
    release_and_wait(5000, "overrun bytes");

    // underflow: acknowledgment with nothing outstanding
    ack_at[cyc + 1] = 1'b1;
    ack_at[cyc + 3] = 1'b1;
    ack_at[cyc + 4] = 1'b1;
    wait_cycles(6);
    wait_snapshot();
    expect_status(32'h0fff_0010, 32'h0000_0010, "underflow");

    // the count stays at zero: a release of six lines finishes
    void'(dirty_spread(6, 30, cyc + 1));
    wait_scripted();
    release_and_wait(5000, "release after underflow");
    wait_snapshot();
    expect_status(32'h0fff_0013, 32'h0000_0010, "idle after underflow");

    // clear errors
    set_control(16'h8000);
    wait_snapshot();
    expect_status(32'h0000_ff10, 32'h0000_0000, "flags while clear is set");

    // errors while clear is set leave the flags clear
    overrun_burst(2, 3, cyc + 2);
    ack_at[cyc + 3] = 1'b1;
    wait_scripted();
    wait_snapshot();
    expect_status(32'h0000_ff10, 32'h0000_0000, "errors while clear is set");

    set_control(16'h0000);
    wait_snapshot();
    expect_status(32'h0000_ff10, 32'h0000_0000, "flags after clear returns to 0");

    // new errors set them again
    overrun_burst(6, 3, cyc + 2);
    ack_at[cyc + 6] = 1'b1;
    wait_scripted();
    wait_cycles(4);
    wait_snapshot();
    expect_status(32'h0000_ff10, 32'h0000_4010, "new errors after clear");

    // outstanding count in status while acknowledgments are held
    release_and_wait(5000, "lines left by the error cases");
    void'(dirty_spread(9, 60, cyc + 1));
    wait_scripted();
    ack_freeze = 1'b1;
    void'(request(cyc));
    wait_outstanding(9, 200, "held acknowledgments");
    wait_snapshot();
    expect_status(32'h0fff_0003, 32'h0009_0001, "nine writebacks outstanding");
    ack_freeze = 1'b0;
    wait_idle(2000, "held acknowledgments");

    steady_outstanding();
    flush("error cases");
  endtask

  // One acceptance and one acknowledgment at every edge hold the count at
  // the acknowledgment delay, which status must then read.
  task automatic steady_outstanding();
    bit [31:0] status;
    int        low;
    int        high;
    bit        reading;
    memory_normal();
    ack_min = 20;
    ack_max = 20;
    void'(dirty_spread(800, 0, cyc + 1));
    wait_scripted();
    void'(request(cyc));
    wait_cycles(60);
    for (int i = 0; i < 4; i++) begin
      low  = ref_model.outstanding;
      high = ref_model.outstanding;
      reading = 1'b1;
      fork
        begin
          read_reg(1, status);
          reading = 1'b0;
        end
        while (reading) begin
          @(cycle_done);
          if (ref_model.outstanding < low)  low  = ref_model.outstanding;
          if (ref_model.outstanding > high) high = ref_model.outstanding;
        end
      join
      if (low == high)
        check(status[27:16] == low,
              $sformatf("status reads %0d outstanding while the count stays at %0d", status[27:16], low));
      else $display("steady outstanding: count moved between %0d and %0d, read %0d", low, high, status[27:16]);
    end
    wait_idle(4000, "steady outstanding");
    memory_normal();
  endtask

  // ===========================================================================
  // resets: each alone in mid-traffic, both together, accesses right after
  // ===========================================================================

  // Accesses at R+1: notice, acknowledgment, request and through-bus word
  task automatic after_core_reset(bit with_ack);
    longint at;
    at = cyc;
    notice_raw(3, 9, nonzero_bytes(), at);
    bank_sent[3] = at;
    req_at[at]  = 1'b1;
    xbar_at[at] = rnd576();
    if (with_ack) ack_at[at] = 1'b1;
    else          ack_at[at] = 1'b0;
  endtask

  task automatic after_ring_reset();
    bit [31:0] value;
    bit        ok;
    ring_access(1'b0, 0, 32'h5a5a_a5a5, 0, value, ok);
    check(ok, "frame right after the ring reset got no answer");
    check(value == 0, $sformatf("control reads %h right after a ring reset", value));
  endtask

  task automatic test_resets();
    bit [31:0] value;
    int        peak;
    int        extra;

    traffic_random(12);
    ready_mode   = READY_RANDOM;
    ready_pct    = 80;
    req_per_10k  = 40;
    xbar_pct     = 50;
    ack_min      = 1;
    ack_max      = 40;
    ack_skip_pct = 10;
    ack_in_reset = 1;
    set_control(16'd12);
    ring_reader_on = 1'b1;
    fork
      ring_reader();
    join_none

    // core reset alone, minimum length first
    for (int i = 0; i < 6; i++) begin
      wait_cycles(300 + rnd(600));
      extra = rnd(5);
      core_reset(i == 0 ? 0 : extra);
      after_core_reset(i % 2);
      wait_cycles(2);
    end

    // ring reset alone in mid-traffic, a frame right after
    ring_reader_on = 1'b0;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(200 + rnd(300));
      fork
        ring_reader();
      join_none
      ring_reader_on = 1'b1;
      wait_ring_cycles(rnd(7));
      ring_reader_on = 1'b0;
      extra = rnd(3);
      ring_reset(i == 0 ? 0 : extra);
      after_ring_reset();
      write_reg(0, 16'd12);
    end

    // both resets: same edge, core inside ring, ring inside core, staggered
    for (int i = 0; i < 4; i++) begin
      wait_cycles(300 + rnd(300));
      case (i)
        0: begin
          core_reset_start(0);
          ring_reset_start(0);
        end
        1: begin
          ring_reset_start(8);
          wait_ring_cycles(3);
          core_reset_start(0);
        end
        2: begin
          core_reset_start(40);
          wait_cycles(6);
          ring_reset_start(0);
        end
        default: begin
          core_reset_start(0);
          wait_cycles(5);
          ring_reset_start(0);
        end
      endcase
      fork
        begin
          @(cycle_done);
          core_reset_wait();
          after_core_reset(i == 2);
        end
        begin
          @(ring_done);
          ring_reset_wait();
          after_ring_reset();
        end
      join
      write_reg(0, 16'd12);
    end

    // the control value after each reset alone
    traffic_off();
    flush("resets in traffic");
    set_control(16'd5);
    core_reset(0);
    read_reg(0, value);
    check(value == 5, $sformatf("control reads %h after a core reset alone, expected 5", value));
    limit_probe(24, peak);
    check(peak == 5, $sformatf("peak of %0d outstanding after a core reset with limit 5", peak));
    ring_reset(0);
    read_reg(0, value);
    check(value == 0, $sformatf("control reads %h after a ring reset alone, expected 0", value));
    wait_transfer();
    limit_probe(24, peak);
    check(peak == 24, $sformatf("peak of %0d outstanding after a ring reset, expected 24 without a limit", peak));

    // acknowledgments across a core reset
    acks_across_reset();
    flush("resets");
  endtask

  // The memory side drops its acknowledgments with the reset; acknowledgments
  // sampled while rst_n is low or at R are ignored.
  task automatic acks_across_reset();
    traffic_off();
    memory_normal();
    void'(dirty_spread(12, 140, cyc + 1));
    wait_scripted();
    ack_freeze = 1'b1;
    void'(request(cyc));
    wait_outstanding(12, 400, "acknowledgments across a core reset");
    ack_in_reset = 2;
    core_reset(0);
    ack_in_reset = 0;
    ack_freeze   = 1'b0;
    wait_snapshot();
    expect_status(32'h0fff_0013, 32'h0000_0000, "after a core reset with acknowledgments held");
    void'(dirty_spread(6, 150, cyc + 1));
    wait_scripted();
    release_and_wait(3000, "release after a core reset");
    wait_snapshot();
    expect_status(32'h0fff_0013, 32'h0000_0000, "acknowledgments counted after a core reset");
  endtask

  // ===========================================================================
  // reset_sweep: each reset in every cycle of the control transfer
  // ===========================================================================

  task automatic test_reset_sweep();
    bit [31:0] value;
    int        limit;
    int        old_limit;
    int        low;
    int        high;
    longint    reset_end;
    int        window;
    memory_normal();
    window    = transfer_cycles();
    old_limit = 0;

    // core reset at every offset from a control write
    for (int d = 0; d < window + 12; d++) begin
      limit = (d % 2 == 0) ? 6 : 4;
      write_reg(0, limit);
      wait_cycles(d);
      core_reset(0);
      reset_end = cyc - 1;
      after_core_reset(1'b0);

      // sixteen lines with slow acknowledgments, issued under the limit
      ack_min = 60;
      ack_max = 80;
      void'(dirty_spread(16, (d * 7) % 200, cyc + 2));
      void'(request(cyc + 30));
      wait_cycles(window);
      probe_peak = ref_model.outstanding;
      wait_idle(20000, $sformatf("core reset %0d cycles after a control write", d));
      read_reg(0, value);
      check(value == limit, $sformatf("control reads %h after a core reset, expected %0d", value, limit));
      low  = (old_limit == 0 || limit < old_limit) ? limit : old_limit;
      high = (old_limit == 0 || limit > old_limit) ? limit : old_limit;
      if (d >= window || old_limit == 0 || limit > old_limit)
        check(probe_peak == limit,
              $sformatf("core reset %0d cycles after writing limit %0d: peak of %0d outstanding", d, limit, probe_peak));
      else
        check(probe_peak >= low && probe_peak <= high,
              $sformatf("core reset %0d cycles after writing limit %0d over %0d: peak of %0d outstanding",
                        d, limit, old_limit, probe_peak));
      memory_normal();
      old_limit = limit;
    end

    // ring reset at every ring cycle from a control write
    for (int d = 0; d < 24; d++) begin
      int peak;
      write_reg(0, 16'd3);
      wait_ring_cycles(d);
      ring_reset(0);
      after_ring_reset();
      wait_transfer();
      limit_probe(24, peak);
      check(peak == 24, $sformatf("ring reset %0d ring cycles after a control write: peak %0d, expected 24", d, peak));
    end

    // both together at every offset
    for (int d = 0; d < 12; d++) begin
      int peak;
      write_reg(0, 16'd5);
      wait_cycles(3 * d);
      core_reset_start(0);
      wait_cycles(d % 4);
      ring_reset_start(0);
      fork
        begin
          @(cycle_done);
          core_reset_wait();
          after_core_reset(1'b0);
        end
        begin
          @(ring_done);
          ring_reset_wait();
          after_ring_reset();
        end
      join
      wait_idle(5000, "both resets");
      release_and_wait(5000, "line noticed right after both resets");
      wait_transfer();
      limit_probe(24, peak);
      check(peak == 24, $sformatf("both resets at offset %0d: peak %0d, expected 24", d, peak));
    end
    flush("reset sweep");
  endtask

  // ===========================================================================
  // ring: registers, hops, counters, limits and ring resets
  // ===========================================================================

  task automatic frame_words(bit [15:0] words [$], bit hold, output ring_frame f);
    f = new();
    foreach (words[i]) f.words.push_back(words[i]);
    f.hold = hold;
    ring_send(f);
  endtask

  int hop_list [] = '{1, 2, 3, 17, 128, 254, 255};

  task automatic test_ring();
    bit [31:0] value;
    bit        ok;
    int        peak;
    ring_frame f;
    bit [15:0] words [$];
    memory_normal();
    traffic_off();

    // every register after reset
    for (int a = 0; a < 8; a++) begin
      read_reg(a, value);
      if (a == 0 || a >= 4) check(value == 0, $sformatf("register %0d reads %h after reset", a, value));
    end

    // writes to read-only addresses are answered and change nothing
    for (int a = 1; a < 8; a++) write_reg(a, rnd32());
    for (int a = 0; a < 8; a++) begin
      read_reg(a, value);
      if (a == 0 || a >= 4) check(value == 0, $sformatf("register %0d reads %h after a write to it", a, value));
    end

    // hop counts: passed with the count reduced, data unchanged, nothing written
    foreach (hop_list[i]) begin
      ring_access(1'b1, 0, 32'h0000_0777, hop_list[i], value, ok);
      check(ok, "forwarded write got no words");
      value = rnd32();
      ring_access(1'b0, 1 + rnd(3), value, hop_list[i], value, ok);
      check(ok, "forwarded read got no words");
    end
    read_reg(0, value);
    check(value == 0, $sformatf("control reads %h after frames for other nodes", value));

    // answered headers pass unchanged and write nothing
    words = '{header(1'b1, 0, 0) | 16'h8000, 16'h0123, 16'h0000};
    frame_words(words, 1'b0, f);
    words = '{header(1'b0, 2, 7) | 16'h8000, 16'h1111, 16'h2222};
    frame_words(words, 1'b0, f);
    read_reg(0, value);
    check(value == 0, $sformatf("control reads %h after an answered write", value));

    // long runs: the write lands on the third word, the rest passes
    words = '{header(1'b1, 0, 0), 16'h0042, 16'h0000, 16'hdead, 16'hbeef, 16'h0001};
    frame_words(words, 1'b0, f);
    read_reg(0, value);
    check(value == 32'h0000_0042, $sformatf("control reads %h after a six-word write", value));
    words = '{header(1'b0, 3, 0), 16'h0000, 16'h0000, 16'h1234, 16'h5678};
    frame_words(words, 1'b0, f);

    // short runs write nothing
    words = '{header(1'b1, 0, 0)};
    frame_words(words, 1'b0, f);
    words = '{header(1'b1, 0, 0), 16'h0011};
    frame_words(words, 1'b0, f);
    read_reg(0, value);
    check(value == 32'h0000_0042, $sformatf("control reads %h after short write runs", value));

    // no limit, then a limit of five
    set_control(16'd0);
    limit_probe(40, peak);
    check(peak == 40, $sformatf("limit 0: peak of %0d outstanding, expected 40", peak));
    set_control(16'd5);
    limit_probe(40, peak);
    check(peak == 5, $sformatf("limit 5: peak of %0d outstanding, expected 5", peak));
    set_control(16'd1);
    limit_probe(10, peak);
    check(peak == 1, $sformatf("limit 1: peak of %0d outstanding, expected 1", peak));

    limit_in_mid_release();
    counter_carry();
    ring_reset_in_frame();

    // control after a core reset alone and after a ring reset alone
    set_control(16'd7);
    core_reset(0);
    read_reg(0, value);
    check(value == 7, $sformatf("control reads %h after a core reset alone, expected 7", value));
    limit_probe(24, peak);
    check(peak == 7, $sformatf("limit 7 after a core reset: peak of %0d outstanding", peak));
    wait_snapshot();
    expect_status(32'h0000_0008, 32'h0000_0008, "control received after a core reset");
    ring_reset(0);
    read_reg(0, value);
    check(value == 0, $sformatf("control reads %h after a ring reset alone, expected 0", value));
    wait_transfer();
    limit_probe(24, peak);
    check(peak == 24, $sformatf("after a ring reset: peak of %0d outstanding, expected 24", peak));
    wait_snapshot();
    expect_status(32'h0000_0008, 32'h0000_0008, "control received after a ring reset");
    flush("ring registers");

    // control bits: the fields, the spare bits read back, zeros above
    write_reg(0, 32'hffff_ffff);
    read_reg(0, value);
    check(value == 32'h0000_ffff, $sformatf("control reads %h after writing all ones", value));
    write_reg(0, 32'h1234_7abc);
    read_reg(0, value);
    check(value == 32'h0000_7abc, $sformatf("control reads %h after writing 12347abc", value));
    write_reg(0, 32'h0000_0000);
  endtask

  task automatic limit_in_mid_release();
    int held;
    int previous;
    bit below;
    set_control(16'd0);
    void'(dirty_spread(400, 0, cyc + 1));
    wait_scripted();
    ack_freeze = 1'b1;
    void'(request(cyc));
    wait_outstanding(30, 500, "limit in mid-release");
    write_reg(0, 16'd8);
    wait_transfer();
    wait_cycles(150);
    held = ref_model.outstanding;
    wait_cycles(150);
    check(ref_model.outstanding == held,
          $sformatf("issue not held by a limit of 8: outstanding went from %0d to %0d", held, ref_model.outstanding));
    check(held >= 8 && held < 400, $sformatf("limit written in mid-release: %0d outstanding when held", held));

    // acknowledgments bring the count under the new limit, which then holds
    ack_freeze = 1'b0;
    ack_min    = 4;
    ack_max    = 12;
    below      = 1'b0;
    previous   = ref_model.outstanding;
    while (ref_model.busy) begin
      @(cycle_done);
      if (!below && ref_model.outstanding > previous)
        fail($sformatf("limit 8 written in mid-release: a writeback accepted with %0d outstanding", previous));
      if (ref_model.outstanding < 8) below = 1'b1;
      if (below && ref_model.outstanding > 8)
        fail($sformatf("limit 8 written in mid-release: %0d outstanding after the count fell below it",
                       ref_model.outstanding));
      previous = ref_model.outstanding;
    end
    wait_idle(3000, "limit in mid-release");

    // a raised limit in mid-release
    void'(dirty_spread(200, 10, cyc + 1));
    wait_scripted();
    ack_freeze = 1'b1;
    void'(request(cyc));
    wait_outstanding(8, 500, "raised limit");
    wait_cycles(60);
    check(ref_model.outstanding == 8, $sformatf("limit 8: %0d outstanding", ref_model.outstanding));
    write_reg(0, 16'd20);
    wait_transfer();
    wait_cycles(60);
    check(ref_model.outstanding == 20,
          $sformatf("limit raised to 20 in mid-release: %0d outstanding", ref_model.outstanding));
    ack_freeze = 1'b0;
    wait_idle(5000, "raised limit");
    memory_normal();
    set_control(16'd0);
  endtask

  // The writeback counter passes 65,535 during a fully dirty drain
  task automatic counter_carry();
    bit [31:0] value;
    bit        seen_low;
    bit        after;
    int        reads;
    memory_normal();
    ack_max = 8;
    while (ref_model.writebacks_count + 2048 < 65536 - 200) begin
      void'(fill_slice(cyc + 1));
      wait_scripted();
      release_and_wait(6000, "counter fill");
    end
    void'(fill_slice(cyc + 1));
    wait_scripted();
    if (ref_model.writebacks_count + 2048 < 65536 + 300) begin
      void'(fill_slice(cyc + 1));
      wait_scripted();
    end
    void'(request(cyc));
    while (ref_model.writebacks_count < 65536 - 150) @(cycle_done);
    seen_low = 1'b0;
    after  = 1'b0;
    reads  = 0;
    while (ref_model.writebacks_count < 65536 + 200 && ref_model.busy) begin
      read_reg(3, value);
      reads++;
      if (value < 32'h0001_0000) seen_low = 1'b1;
      else                       after  = 1'b1;
    end
    check(seen_low && after, $sformatf("%0d counter reads did not straddle the 16-bit carry", reads));
    wait_idle(6000, "counter carry");
    $display("writeback counter: %0d reads across the carry, count now %0d", reads, ref_model.writebacks_count);
  endtask

  task automatic ring_reset_in_frame();
    bit [31:0] value;
    bit        ok;
    ring_frame f;

    // cut after each word of a read and of a write: the node drops the rest
    for (int w = 1; w < 3; w++) begin
      for (int write = 0; write < 2; write++) begin
        set_control(16'h0033);
        f = new();
        f.words.push_back(header(write[0], 0, 0));
        f.words.push_back(16'h0044);
        f.words.push_back(16'h0000);
        frames.push_back(f);
        while (!(cur_frame == f && cur_index == w) && !f.done) @(ring_done);
        check(!f.done, "bench fault: frame ended before its cut");
        ring_reset_start(0);
        while (!f.done) @(ring_done);
        ring_reset_wait();
        after_ring_reset();
      end
    end

    // a long frame held through the reset is dropped whole
    for (int w = 1; w < 5; w++) begin
      f = new();
      f.hold = 1'b1;
      f.words.push_back(header(1'b1, 0, 0));
      f.words.push_back(16'h0055);
      for (int i = 0; i < 14; i++) f.words.push_back(16'h0000);
      frames.push_back(f);
      while (!(cur_frame == f && cur_index == w + 1)) @(ring_done);
      ring_reset_start(0);
      @(ring_done);
      ring_reset_wait();
      while (!f.done) @(ring_done);
      after_ring_reset();
    end
  endtask

  // ===========================================================================
  // directed: cases of the design review, at the ports
  // ===========================================================================

  task automatic test_directed();
    traffic_off();
    memory_normal();
    set_control(16'd0);
    clean_line_writes();
    lookahead_skip();
    issue_cycle_notice();
    write_before_pick();
    busy_bank();
    twice_on_waiting_line();
    waiting_line_after_limit();
    acks_across_reset();
    core_reset(0);
    clean_line_writes();
    flush("directed cases");
  endtask

  // (6) the mask SRAM starts with random contents and keeps stale masks over
  // a core reset: a first write to a clean line returns exactly its bytes
  task automatic clean_line_writes();
    longint last;
    longint e;
    last = cyc;
    for (int line = 0; line < 256; line++)
      for (int b = 0; b < BANKS; b++) begin
        e = notice_asap(b, line, sparse(1 + rnd(3)), cyc + 1 + 2 * line + (b % 2));
        if (e > last) last = e;
      end
    wait_scripted();
    release_and_wait(6000, "clean-line writes");
    void'(fill_slice(cyc + 1));
    wait_scripted();
    core_reset(0);
    last = cyc;
    for (int line = 0; line < 256; line++)
      for (int b = 0; b < BANKS; b++)
        e = notice_asap(b, line, sparse(2), cyc + 1 + 2 * line + (b % 2));
    wait_scripted();
    release_and_wait(6000, "clean-line writes after a core reset");
  endtask

  // (1) positions 0 and 96 dirty, a notice to 40 right after the request
  task automatic lookahead_skip();
    longint e1;
    int     writes_before;
    string  which;
    which = "";
    for (int d = 0; d < 10; d++) begin
      void'(notice(0, 0, nonzero_bytes(), cyc + 1));
      void'(notice(0, 96, nonzero_bytes(), cyc + 3));
      wait_scripted();
      wait_cycles(2);
      writes_before = line_writes[40];
      e1 = request(cyc + 2);
      notice_raw(0, 40, nonzero_bytes(), e1 + d);
      bank_sent[0] = e1 + d;
      wait_cycles(d + 3);
      wait_idle(5000, "lookahead skip");
      which = {which, (line_writes[40] != writes_before) ? "1" : "2"};
      release_and_wait(5000, "lookahead skip, second release");
      check(line_writes[40] - writes_before == 1,
            $sformatf("line 40 noticed %0d edges after the request written back %0d times", d, line_writes[40] - writes_before));
    end
    $display("lookahead skip: release that wrote line 40, notice 0 to 9 edges after the request: %s", which);
  endtask

  // (2) a notice swept over the edges around the first line's issue, with
  // other banks writing in the same cycle
  task automatic issue_cycle_notice();
    longint     e1;
    bit [127:0] old_bytes;
    bit [127:0] new_bytes;
    int         writes_before;
    string      which;
    which = "";
    for (int d = -2; d < 14; d++) begin
      old_bytes = sparse(12);
      void'(notice(2, 5, old_bytes, cyc + 1));
      void'(notice(0, 200, nonzero_bytes(), cyc + 1));
      void'(notice(5, 3, nonzero_bytes(), cyc + 1));
      wait_scripted();
      wait_cycles(2);
      e1 = request(cyc + 4);
      new_bytes = old_bytes & rnd128();
      new_bytes |= sparse(10);
      notice_raw(2, 5, new_bytes, e1 + d);
      notice_raw(0, 200, sparse(5), e1 + d);
      notice_raw(1, 17, sparse(5), e1 + d);
      notice_raw(5, 3, sparse(5), e1 + d);
      notice_raw(7, 255, sparse(5), e1 + d);
      for (int b = 0; b < BANKS; b++) if (b != 3 && b != 4 && b != 6) bank_sent[b] = e1 + d;
      while (cyc <= e1 || cyc <= e1 + d) @(cycle_done);
      wait_idle(5000, "notice in the issue cycle");
      writes_before = line_writes[2 * 256 + 5];
      release_and_wait(5000, "notice in the issue cycle, second release");
      which = {which, (line_writes[2 * 256 + 5] != writes_before) ? "2" : "1"};
    end
    $display("issue-cycle notice: release that took the new bytes of bank 2 line 5, notice -2 to 13 edges from the request: %s", which);
  endtask

  // (3) lines 10 and 20 dirty, a notice to 15 at each offset
  task automatic write_before_pick();
    longint e1;
    int     writes_before;
    string  which;
    which = "";
    for (int d = 0; d < 14; d++) begin
      void'(notice(0, 10, nonzero_bytes(), cyc + 1));
      void'(notice(0, 20, nonzero_bytes(), cyc + 3));
      wait_scripted();
      wait_cycles(2);
      writes_before = line_writes[15];
      e1 = request(cyc + 2);
      notice_raw(0, 15, nonzero_bytes(), e1 + d);
      bank_sent[0] = e1 + d;
      wait_cycles(d + 3);
      wait_idle(5000, "write before the pick");
      which = {which, (line_writes[15] != writes_before) ? "1" : "2"};
      release_and_wait(5000, "write before the pick, second release");
      check(line_writes[15] - writes_before == 1,
            $sformatf("line 15 noticed %0d edges after the request written back %0d times", d, line_writes[15] - writes_before));
    end
    $display("write before the pick: release that wrote line 15, notice 0 to 13 edges after the request: %s", which);
  endtask

  // (4) a bank at its peak rate holds the scan at its first dirty line
  task automatic busy_bank();
    longint e1;
    int     base_done;
    int     waited;

    // distinct dirty lines: the release finishes after the stream stops
    void'(dirty_range(1, 0, 31, cyc + 1));
    void'(dirty_range(3, 0, 255, cyc + 1));
    void'(dirty_range(6, 0, 31, cyc + 1));
    wait_scripted();
    bank_mode[3]  = BANK_PEAK;
    line_mode[3]  = LINES_SEQUENTIAL;
    bank_phase[3] = 0;
    bank_first[3] = 1;
    bank_last[3]  = 255;
    bank_next[3]  = 1;
    wait_cycles(20);
    base_done = done_count;
    e1 = request(cyc);
    wb_forbid_from = 3 * 256;
    done_forbidden = 1'b1;
    wait_cycles(1500);
    bank_mode[3]   = BANK_OFF;
    wb_forbid_from = LINES;
    done_forbidden = 1'b0;
    e1 = cyc;
    wait_idle(5000, "release after a busy bank stops");
    check(done_count - base_done == 1, "release held by a busy bank did not finish after the stream");
    $display("busy bank, distinct dirty lines: no bank 3 to 7 writeback in 1,500 stream cycles, done %0d cycles after the stream stopped",
             last_done_edge - e1);
    flush("busy bank, distinct lines");

    // one line, the one at which the scan waits: the release finishes during it
    void'(dirty_range(3, 0, 100, cyc + 1));
    void'(dirty_range(6, 0, 31, cyc + 1));
    wait_scripted();
    bank_mode[3]  = BANK_PEAK;
    line_mode[3]  = LINES_FIXED;
    bank_phase[3] = 0;
    bank_next[3]  = 0;
    wait_cycles(20);
    base_done = done_count;
    e1 = request(cyc);
    waited = 0;
    while (done_count == base_done && waited < 3000) begin
      @(cycle_done);
      waited++;
    end
    check(done_count > base_done,
          $sformatf("release not done after %0d cycles of a stream on the waiting line", waited));
    $display("busy bank, stream on the waiting line: release done %0d cycles after the request, during the stream", waited);
    bank_mode[3] = BANK_OFF;
    flush("busy bank, one line");
  endtask

  // (7) the waiting line written twice, two cycles apart, while the scan waits
  task automatic twice_on_waiting_line();
    longint e1;
    longint at;
    for (int v = 0; v < 4; v++) begin
      void'(notice(2, 7, sparse(8), cyc + 1));
      void'(dirty_range(2, 20, 140, cyc + 3));
      void'(dirty_range(5, 0, 15, cyc + 1));
      wait_scripted();
      bank_mode[2]  = BANK_PEAK;
      line_mode[2]  = LINES_SEQUENTIAL;
      bank_phase[2] = 0;
      bank_first[2] = 20;
      bank_last[2]  = 140;
      bank_next[2]  = 20;
      wait_cycles(10);
      e1 = request(cyc);
      wait_cycles(20 + 16 * v);
      at = cyc + 4;
      if (at % 2 != 0) at++;
      notice_raw(2, 7, sparse(8), at);
      notice_raw(2, 7, sparse(8), at + 2);
      wait_cycles(300);
      bank_mode[2] = BANK_OFF;
      wait_idle(5000, "line written twice while the scan waits");
      release_and_wait(5000, "line written twice, second release");
    end
  endtask

  // (8) the waiting line held by the limit and written twice, two cycles
  // apart, with one acknowledgment swept around the second notice. Line 9 is
  // written after line 7, so the first notice reads before it writes and the
  // bank's port is still busy when the second one arrives.
  task automatic waiting_line_after_limit();
    longint at;
    int     writes_before;
    string  which;
    which = "";
    set_control(16'd2);
    for (int d = -4; d < 2; d++) begin
      void'(dirty_range(0, 30, 31, cyc + 1));
      void'(notice(2, 7, sparse(8), cyc + 1));
      void'(notice(2, 9, sparse(8), cyc + 3));
      wait_scripted();
      wait_cycles(2);
      ack_freeze = 1'b1;
      void'(request(cyc));
      wait_outstanding(2, 200, "waiting line after the limit");
      wait_cycles(10);

      // one acknowledgment d edges from the second notice
      at = cyc + 6;
      void'(notice(2, 7, sparse(8), at - 2));
      void'(notice(2, 7, sparse(8), at));
      ack_at[at + d] = 1'b1;
      void'(ack_due.pop_front());
      wait_scripted();
      ack_freeze = 1'b0;
      wait_idle(5000, $sformatf("waiting line after the limit, acknowledgment %0d edges from the notice", d));
      writes_before = line_writes[2 * 256 + 7];
      release_and_wait(5000, "waiting line after the limit, second release");
      which = {which, (line_writes[2 * 256 + 7] != writes_before) ? "2" : "1"};
    end
    $display("waiting line after the limit: release that took the second notice, acknowledgment -4 to 1 edges from it: %s", which);
    set_control(16'd0);
  endtask

  // ===========================================================================
  // workload: latency, drain and intake figures, then sustained traffic
  // ===========================================================================

  task automatic test_workload();
    int     latency;
    int     worst;
    int     drain;
    longint checked_before;
    longint accepted_before;
    longint start;
    int     window;
    real    intake;
    int     positions [] = '{0, 1, 700, 1500, 2047};

    traffic_off();
    memory_normal();

    // release latency, uncontended
    worst = 0;
    foreach (positions[i]) begin
      void'(notice(positions[i] / 256, positions[i] % 256, nonzero_bytes(), cyc + 1));
      wait_scripted();
      wait_cycles(30);
      release_and_wait(5000, "latency");
      latency = int'(ref_model.first_wb_edge + 1 - ref_model.edge1);
      $display("release latency to position %0d: %0d cycles", positions[i], latency);
      check(latency <= 6, $sformatf("first writeback sampled %0d cycles after the request, above 6", latency));
      if (latency > worst) worst = latency;
    end

    // fully dirty drain
    void'(fill_slice(cyc + 1));
    wait_scripted();
    wait_cycles(20);
    measure_drain("workload drain", drain);
    check(drain <= 2059, $sformatf("fully dirty drain took %0d cycles after edge 1, above 2,059", drain));

    // intake with all eight banks at their peak rate
    for (int b = 0; b < BANKS; b++) begin
      bank_mode[b]  = BANK_PEAK;
      line_mode[b]  = LINES_UNIFORM;
      bank_phase[b] = b % 2;
    end
    sparse_bytes    = 1'b0;
    checked_before  = ref_model.notices_checked;
    accepted_before = ref_model.notices_accepted;
    window          = 1200;
    wait_cycles(window);
    traffic_off();
    check(ref_model.notices_accepted - accepted_before == 4 * window,
          $sformatf("%0d notices accepted in %0d cycles at peak rate", ref_model.notices_accepted - accepted_before, window));
    release_and_wait(6000, "intake drain");
    intake = real'(ref_model.notices_checked - checked_before) / real'(window);
    check(intake >= 4.0, $sformatf("intake of %0.3f notices checked per cycle, below 4.0", intake));

    // sustained mixed traffic
    sparse_bytes = 1'b1;
    traffic_random(16);
    ready_mode   = READY_RANDOM;
    ready_pct    = 85;
    req_per_10k  = 20;
    xbar_pct     = 50;
    ack_max      = 40;
    ring_reader_on = 1'b1;
    fork
      ring_reader();
    join_none
    wait_cycles(6000);
    ring_reader_on = 1'b0;
    ready_mode     = READY_HIGH;
    flush("sustained workload");

    $display("FIGURE drain_cycles %0d", drain);
    $display("FIGURE release_latency_cycles %0d", worst);
    $display("FIGURE intake_writes_per_cycle %0.3f", intake);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    int phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_ns));
    if (clk_ns <= 0.0) clk_ns = 1.176;
    stimulus_rng = new(64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0001_0000_01b3));
    reader_rng   = new(64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h0000_0100_0000_01b3));
    repeat (4) void'(rnd32());

    // An odd phase in picoseconds keeps every ring edge off the core edges.
    phase_ps      = 1 + 2 * ((seed * 7919 + 1237) % 2500);
    ring_phase_ns = phase_ps / 1000.0;

    ref_model  = new(clk_ns, ring_ns);
    ring_model = new(ref_model);
    ref_model.verbose = $test$plusargs("verbose");
    log_ports         = $test$plusargs("log");

    for (int b = 0; b < BANKS; b++) begin
      bank_mode[b]  = BANK_OFF;
      line_mode[b]  = LINES_UNIFORM;
      bank_pct[b]   = 0;
      bank_phase[b] = b % 2;
      bank_next[b]  = 0;
      bank_first[b] = 0;
      bank_last[b]  = 255;
      bank_sent[b]  = -10;
      for (int h = 0; h < 8; h++) hot_lines[b][h] = h;
    end
    for (int p = 0; p < LINES; p++) line_writes[p] = 0;
    for (int i = 0; i < 8; i++) begin
      xb_in_valid[i] = 1'b0;
      xb_in_data[i]  = '0;
      xb_rst_low[i]  = 1'b0;
    end
    xb_hold        = '0;
    xb_hold_known  = 1'b0;
    xb_after_reset = 1'b1;
    xb_words_in    = 0;
    xb_words_out   = 0;
    sparse_bytes   = 1'b1;
    ready_mode     = READY_HIGH;
    ready_pct      = 100;
    ready_state    = 1'b1;
    req_per_10k    = 0;
    xbar_pct       = 0;
    accepts_total  = 0;
    last_accept    = -1;
    done_count     = 0;
    last_done_edge = -1;
    probe_peak     = 0;
    wb_forbid_from = LINES;
    done_forbidden = 1'b0;
    cur_frame      = null;
    last_frame     = null;
    cur_index      = 0;
    last_index     = 0;
    memory_normal();

    $display("conilon_dbt_tb: test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns",
             test_name, seed, clk_ns, ring_ns, ring_phase_ns);

    // clocks
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    running = 1'b1;

    // watchdog
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $realtime);
        $error("watchdog expired");
        $finish;
      end
    join_none

    // both resets from the start, at their minimum lengths
    core_reset_wait();
    ring_reset_wait();
    wait_transfer();

    case (test_name)
      "random":      test_random();
      "drain":       test_drain();
      "errors":      test_errors();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "ring":        test_ring();
      "directed":    test_directed();
      "workload":    test_workload();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // closing checks
    traffic_off();
    ring_reader_on = 1'b0;
    wait_cycles(8);
    for (int a = 1; a < 4; a++) begin
      bit [31:0] value;
      read_reg(a, value);
    end
    check(ref_model.requests_open() == 0,
          $sformatf("%0d release requests never answered", ref_model.requests_open()));
    check(ring_model.answers > 0, "no register was read over the ring");
    $display("conilon_dbt_tb: %0d edges, %0d notices accepted, %0d dropped, %0d checked, %0d writebacks, %0d releases, %0d core and %0d ring resets, %0d through-bus words, %0d ring answers, %0d ambiguous cuts",
             cyc, ref_model.notices_accepted, ref_model.notices_dropped, ref_model.notices_checked,
             accepts_total, done_count, core_resets, ring_resets, xb_words_out, ring_model.answers,
             ref_model.ambiguous_cuts);
    if (ref_model.errors == 0) $display("BENCH PASS");
    else                       $display("BENCH FAIL %0d checks failed", ref_model.errors);
    $finish;
  end

endmodule
