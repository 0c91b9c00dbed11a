// ============================================================================
// dbt_bitmap.sv : epoch bitmaps, group summary and race check
// ============================================================================

module dbt_bitmap (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic [7:0]      notice_valid,
  input  logic [7:0][7:0] notice_line,

  input  logic            active,
  input  logic            pick_valid,
  input  logic [10:0]     pick_pos,
  input  logic            issue_fire,
  input  logic            clear,
  input  logic [7:0]      ahead,
  input  logic            finish,
  input  logic            finish_window,
  input  logic [63:0]     fetch_select,

  output logic [7:0]      check_dirty,
  output logic [63:0]     summary,
  output logic [31:0]     fetch_bits
);

  // ---------------------------------------------------------------------------
  // Bitmaps
  // ---------------------------------------------------------------------------

  logic [63:0][31:0] cur;
  logic [63:0][31:0] nxt;

  // ---------------------------------------------------------------------------
  // Race check
  // ---------------------------------------------------------------------------

  logic [7:0][31:0]  offset_select;
  logic [7:0][7:0]   slot_select;
  logic [7:0][7:0]   cur_slot_bits;
  logic [7:0][7:0]   nxt_slot_bits;
  logic [7:0]        cur_bit;
  logic [7:0]        nxt_bit;
  logic [7:0]        at_pick;
  logic [7:0]        clean;
  logic [7:0]        set_cur;
  logic [7:0]        set_nxt;

  for (genvar b = 0; b < 8; b++) begin : g_check
    assign offset_select[b] = 32'(1) << notice_line[b][4:0];
    assign slot_select[b] = 8'(1) << notice_line[b][7:5];

    // Bit reads, offset first and group second
    for (genvar s = 0; s < 8; s++) begin : g_slot
      assign cur_slot_bits[b][s] = |(cur[8*b+s] & offset_select[b]);
      assign nxt_slot_bits[b][s] = |(nxt[8*b+s] & offset_select[b]);
    end

    assign cur_bit[b] = |(cur_slot_bits[b] & slot_select[b]);
    assign nxt_bit[b] = |(nxt_slot_bits[b] & slot_select[b]);

    // An issue at this edge makes the stored mask stale
    assign at_pick[b] = pick_pos == {3'(b), notice_line[b]};
    assign clean[b] = !cur_bit[b] || (issue_fire && at_pick[b]);

    // Epoch of the notice. A line ahead of the front that is already dirty
    // keeps its set bit, so the cur set needs no bit read.
    assign set_nxt[b] = notice_valid[b] && active && clean[b] && !ahead[b];
    assign set_cur[b] = notice_valid[b] && (!active || ahead[b]);

    // Stored mask kept
    assign check_dirty[b] = active ? (!clean[b] || (!ahead[b] && nxt_bit[b])) : cur_bit[b];
  end

  // ---------------------------------------------------------------------------
  // Set, clear and swap per group
  // ---------------------------------------------------------------------------

  logic [31:0] pick_select;

  assign pick_select = 32'(1) << pick_pos[4:0];

  for (genvar g = 0; g < 64; g++) begin : g_group
    localparam int BANK = g / 8;
    localparam int SLOT = g % 8;

    logic        notice_here;
    logic        pick_here;
    logic [31:0] set_cur_bits;
    logic [31:0] set_nxt_bits;
    logic [31:0] clear_bits;
    logic [31:0] cur_next;
    logic [31:0] nxt_next;
    logic        cur_any;
    logic        cur_rest_any;
    logic        nxt_any;
    logic        summary_next;
    logic        cur_enable;
    logic        nxt_enable;
    logic        cur_clk;
    logic        nxt_clk;
    logic [31:0] cur_bits;
    logic [31:0] nxt_bits;

    assign notice_here = notice_valid[BANK] && slot_select[BANK][SLOT];
    assign pick_here = pick_valid && pick_pos[10:5] == 6'(g);

    assign set_cur_bits = (notice_here && set_cur[BANK]) ? offset_select[BANK] : '0;
    assign set_nxt_bits = (notice_here && set_nxt[BANK]) ? offset_select[BANK] : '0;
    assign clear_bits = (pick_here && clear) ? pick_select : '0;

    // Next values
    always_comb begin
      if (reset)
        cur_next = '0;
      else if (finish)
        cur_next = nxt[g] | set_nxt_bits;
      else
        cur_next = (cur[g] | set_cur_bits) & ~clear_bits;
    end

    always_comb begin
      if (reset || finish)
        nxt_next = '0;
      else
        nxt_next = nxt[g] | set_nxt_bits;
    end

    // Summary of the next cur, built from registered parts
    assign cur_any = |cur[g];
    assign cur_rest_any = |(cur[g] & ~pick_select);
    assign nxt_any = |nxt[g];

    always_comb begin
      if (reset)
        summary_next = 1'b0;
      else if (finish)
        summary_next = nxt_any || (notice_here && set_nxt[BANK]);
      else if (pick_here && clear)
        summary_next = cur_rest_any || (notice_here && set_cur[BANK]);
      else
        summary_next = cur_any || (notice_here && set_cur[BANK]);
    end

    always_ff @(posedge clk)
      summary[g] <= summary_next;

    // Clock gates, enabled from registered state only
    assign cur_enable = reset || finish_window || notice_here || pick_here;
    assign nxt_enable = reset || finish_window || notice_here;

    dbt_clock_gate u_cur_gate (
      .clk         (clk),
      .enable      (cur_enable),
      .test_enable (scan_en),
      .gated_clk   (cur_clk)
    );

    dbt_clock_gate u_nxt_gate (
      .clk         (clk),
      .enable      (nxt_enable),
      .test_enable (scan_en),
      .gated_clk   (nxt_clk)
    );

    always_ff @(posedge cur_clk)
      cur_bits <= cur_next;

    always_ff @(posedge nxt_clk)
      nxt_bits <= nxt_next;

    assign cur[g] = cur_bits;
    assign nxt[g] = nxt_bits;
  end

  // ---------------------------------------------------------------------------
  // Group fetch for level one
  // ---------------------------------------------------------------------------

  always_comb begin
    fetch_bits = '0;
    for (int g = 0; g < 64; g++)
      fetch_bits = fetch_bits | (cur[g] & {32{fetch_select[g]}});
  end

endmodule
