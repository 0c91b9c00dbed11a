// ============================================================================
// dbt_scanner.sv : release control, find-first scan and issue
// ============================================================================

module dbt_scanner (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            release_req,
  input  logic [7:0]      notice_valid,
  input  logic [7:0][7:0] notice_line,
  input  logic [7:0]      port_busy,
  input  logic            queue_space,
  input  logic            queue_empty,
  input  logic            issue_ok,
  input  logic            outstanding_zero,

  input  logic [63:0]     summary,
  input  logic [31:0]     fetch_bits,

  output logic            active,
  output logic            pick_valid,
  output logic [10:0]     pick_pos,
  output logic            issue_fire,
  output logic            reserve,
  output logic [7:0]      notice_take,
  output logic [7:0]      ahead,
  output logic            finish,
  output logic            finish_window,
  output logic [63:0]     fetch_select,

  output logic            busy,
  output logic            pending,
  output logic            done,
  output logic            epoch
);

  // Inclusive prefix OR toward higher indexes, in log2 stages
  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 1; step < 64; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  // Index of a one-hot vector
  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 64; i++)
      result = result | (one_hot[i] ? 6'(i) : 6'd0);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        draining;
  logic        notice_issue_last;
  logic [31:0] group_bits;
  logic        look_valid;
  logic [5:0]  look_group;
  logic [31:0] look_bits;
  logic [63:1] search_mask;

  // ---------------------------------------------------------------------------
  // Notice positions
  // ---------------------------------------------------------------------------

  logic [7:0][5:0]  notice_group;
  logic [7:0][31:0] offset_select;
  logic [7:0][7:0]  slot_select;
  logic [63:0]      notice_groups;

  for (genvar b = 0; b < 8; b++) begin : g_position
    assign notice_group[b] = {3'(b), notice_line[b][7:5]};
    assign offset_select[b] = 32'(1) << notice_line[b][4:0];
    assign slot_select[b] = 8'(1) << notice_line[b][7:5];
    assign notice_groups[8*b +: 8] = notice_valid[b] ? slot_select[b] : 8'd0;
  end

  // ---------------------------------------------------------------------------
  // Issue and the picked-line rule
  // ---------------------------------------------------------------------------

  logic [2:0]  pick_bank;
  logic [7:0]  pick_line;
  logic [5:0]  pick_group;
  logic [4:0]  pick_offset;
  logic [7:0]  hit;
  logic        notice_issue;
  logic        advance;

  assign pick_bank   = pick_pos[10:8];
  assign pick_line   = pick_pos[7:0];
  assign pick_group  = pick_pos[10:5];
  assign pick_offset = pick_pos[4:0];

  assign issue_fire = active && pick_valid && !port_busy[pick_bank] && queue_space && issue_ok && !notice_issue_last;

  for (genvar b = 0; b < 8; b++) begin : g_hit
    assign hit[b] = notice_valid[b] && active && pick_valid && !issue_fire && pick_bank == 3'(b) && notice_line[b] == pick_line;
  end

  assign notice_issue = (|hit) && queue_space && issue_ok;
  assign notice_take = notice_issue ? hit : 8'd0;
  assign reserve = issue_fire || notice_issue;
  assign advance = reserve || !pick_valid;

  // ---------------------------------------------------------------------------
  // Level two: next line in the pick group, or the first of the look group
  // ---------------------------------------------------------------------------

  logic [31:0] pick_above;
  logic [31:0] candidates;
  logic [31:0] candidates_beyond;
  logic [31:0] step_first;
  logic        found;
  logic [4:0]  step_offset;
  logic [31:0] look_beyond;
  logic [31:0] look_first;
  logic [4:0]  look_offset;
  logic        consume;

  assign pick_above = 32'hffff_fffe << pick_offset;
  assign candidates = pick_valid ? group_bits : 32'd0;
  assign found = |candidates;
  assign candidates_beyond = 32'(prefix_or(64'(candidates)) << 1);
  assign step_first = candidates & ~candidates_beyond;
  assign step_offset = 5'(encode(64'(step_first)));

  assign look_beyond = 32'(prefix_or(64'(look_bits)) << 1);
  assign look_first = look_bits & ~look_beyond;
  assign look_offset = 5'(encode(64'(look_first)));

  assign consume = active && advance && !found && look_valid;

  // ---------------------------------------------------------------------------
  // Level one: first group at or above the search mask, with the bypass
  // ---------------------------------------------------------------------------

  // While no scan runs every notice goes to cur, so its group joins the search
  logic [63:0] search_vector;
  logic [63:0] search_through;
  logic        search_found;
  logic [5:0]  search_group;

  assign search_vector = active ? summary & {search_mask, 1'b0} : summary | notice_groups;
  assign search_through = prefix_or(search_vector);
  assign search_found = search_through[63];
  assign fetch_select = search_through & ~(search_through << 1);
  assign search_group = encode(fetch_select);

  // ---------------------------------------------------------------------------
  // Folding of this cycle's notices into the group registers
  // ---------------------------------------------------------------------------

  logic [31:0] fold_pick;
  logic [31:0] fold_look;
  logic [31:0] fold_search;

  always_comb begin
    fold_pick   = '0;
    fold_look   = '0;
    fold_search = '0;
    for (int b = 0; b < 8; b++) begin
      if (notice_valid[b] && notice_group[b] == pick_group)
        fold_pick = fold_pick | offset_select[b];
      if (notice_valid[b] && notice_group[b] == look_group)
        fold_look = fold_look | offset_select[b];
      if (notice_valid[b] && |(fetch_select[8*b +: 8] & slot_select[b]))
        fold_search = fold_search | offset_select[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Scan front seen by the race check
  // ---------------------------------------------------------------------------

  logic [7:0] above_pick;
  logic [7:0] above_step;
  logic [7:0] above_look_first;
  logic [7:0] beyond_look;
  logic [7:0] beyond_search;

  for (genvar b = 0; b < 8; b++) begin : g_front
    assign above_pick[b] = pick_valid && notice_group[b] == pick_group && |(pick_above & offset_select[b]);
    assign above_step[b] = notice_group[b] == pick_group && |(candidates_beyond & offset_select[b]);
    assign above_look_first[b] = look_valid && notice_group[b] == look_group && |(look_beyond & offset_select[b]);
    assign beyond_look[b] = look_valid && notice_group[b] >= look_group;
    assign beyond_search[b] = look_valid && |(search_through[8*b +: 8] & slot_select[b]);
  end

  always_comb begin
    if (!advance)
      ahead = above_pick | beyond_look;
    else if (found)
      ahead = above_step | beyond_look;
    else
      ahead = above_look_first | beyond_search;
  end

  // ---------------------------------------------------------------------------
  // Release control
  // ---------------------------------------------------------------------------

  logic start;
  logic done_now;

  assign start         = (release_req || pending) && !busy;
  assign finish_window = active && !look_valid && !found;
  assign finish        = finish_window && advance;
  assign done_now      = draining && queue_empty && outstanding_zero && !done;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy              <= 1'b0;
      active            <= 1'b0;
      draining          <= 1'b0;
      pending           <= 1'b0;
      done              <= 1'b0;
      epoch             <= 1'b0;
      notice_issue_last <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (done_now)
        busy <= 1'b0;

      if (start)
        active <= 1'b1;
      else if (finish)
        active <= 1'b0;

      if (finish)
        draining <= 1'b1;
      else if (done_now)
        draining <= 1'b0;

      if (start)
        pending <= 1'b0;
      else if (release_req && busy)
        pending <= 1'b1;

      done <= done_now;

      if (finish)
        epoch <= !epoch;

      notice_issue_last <= notice_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan state
  // ---------------------------------------------------------------------------

  logic search_load;

  assign search_load = start || consume;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid  <= 1'b0;
      look_valid  <= 1'b0;
      search_mask <= '0;
    end else begin
      pick_valid <= active && (!advance || found || look_valid);

      if (search_load) begin
        look_valid  <= search_found;
        search_mask <= search_through[62:0];
      end
    end
  end

  // Pick
  logic        pick_enable;
  logic        pick_clk;
  logic [10:0] pick_next;

  assign pick_enable = active && advance;
  assign pick_next = found ? {pick_group, step_offset} : {look_group, look_offset};

  dbt_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_enable),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk)
    pick_pos <= pick_next;

  // Pick group bits, kept only above the pick so that level two needs no offset mask
  logic        group_clk;
  logic [31:0] group_next;

  always_comb begin
    if (consume)
      group_next = (look_bits | fold_look) & look_beyond;
    else if (advance)
      group_next = (group_bits | fold_pick) & candidates_beyond;
    else
      group_next = group_bits | (fold_pick & pick_above);
  end

  dbt_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk)
    group_bits <= group_next;

  // Look group and its bits, loaded at the start edge and while a scan runs
  logic        look_enable;
  logic        look_group_clk;
  logic        look_bits_clk;
  logic        look_fetch;
  logic [5:0]  look_group_next;
  logic [31:0] look_bits_next;

  assign look_enable = active || start;
  assign look_fetch = !active || consume;
  assign look_group_next = look_fetch ? search_group : look_group;
  assign look_bits_next = look_fetch ? fetch_bits | fold_search : look_bits | fold_look;

  dbt_clock_gate u_look_group_gate (
    .clk         (clk),
    .enable      (look_enable),
    .test_enable (scan_en),
    .gated_clk   (look_group_clk)
  );

  dbt_clock_gate u_look_bits_gate (
    .clk         (clk),
    .enable      (look_enable),
    .test_enable (scan_en),
    .gated_clk   (look_bits_clk)
  );

  always_ff @(posedge look_group_clk)
    look_group <= look_group_next;

  always_ff @(posedge look_bits_clk)
    look_bits <= look_bits_next;

endmodule
