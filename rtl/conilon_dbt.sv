// ============================================================================
// conilon_dbt.sv : dirty-byte tracker of one L2 slice, top level
// ============================================================================

module conilon_dbt #(
  parameter int WB_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         notice0_valid,
  input  logic [7:0]   notice0_line,
  input  logic [127:0] notice0_byte_enable,

  input  logic         notice1_valid,
  input  logic [7:0]   notice1_line,
  input  logic [127:0] notice1_byte_enable,

  input  logic         notice2_valid,
  input  logic [7:0]   notice2_line,
  input  logic [127:0] notice2_byte_enable,

  input  logic         notice3_valid,
  input  logic [7:0]   notice3_line,
  input  logic [127:0] notice3_byte_enable,

  input  logic         notice4_valid,
  input  logic [7:0]   notice4_line,
  input  logic [127:0] notice4_byte_enable,

  input  logic         notice5_valid,
  input  logic [7:0]   notice5_line,
  input  logic [127:0] notice5_byte_enable,

  input  logic         notice6_valid,
  input  logic [7:0]   notice6_line,
  input  logic [127:0] notice6_byte_enable,

  input  logic         notice7_valid,
  input  logic [7:0]   notice7_line,
  input  logic [127:0] notice7_byte_enable,

  output logic         wb_valid,
  output logic [2:0]   wb_bank,
  output logic [7:0]   wb_line,
  output logic [127:0] wb_mask,
  input  logic         wb_ready,

  input  logic         ack_valid,

  input  logic         release_req,
  output logic         release_done,

  input  logic         xbar_in_valid,
  input  logic [575:0] xbar_in_data,
  output logic         xbar_out_valid,
  output logic [575:0] xbar_out_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets arrive synchronous to their clocks and are registered once here.
  logic core_reset;
  logic ring_reset;

  always_ff @(posedge clk)
    core_reset <= !rst_n;

  always_ff @(posedge ring_clk)
    ring_reset <= !ring_rst_n;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Notice stages
  // ---------------------------------------------------------------------------

  logic [7:0]             notice_in_valid;
  logic [7:0][7:0]        notice_in_line;
  logic [7:0][127:0]      notice_in_byte_enable;

  assign notice_in_valid = {notice7_valid, notice6_valid, notice5_valid, notice4_valid,
                            notice3_valid, notice2_valid, notice1_valid, notice0_valid};
  assign notice_in_line = {notice7_line, notice6_line, notice5_line, notice4_line,
                           notice3_line, notice2_line, notice1_line, notice0_line};
  assign notice_in_byte_enable = {notice7_byte_enable, notice6_byte_enable,
                                  notice5_byte_enable, notice4_byte_enable,
                                  notice3_byte_enable, notice2_byte_enable,
                                  notice1_byte_enable, notice0_byte_enable};

  logic [7:0]             notice_valid;
  logic [7:0][7:0]        notice_line;
  logic [7:0][127:0]      notice_byte_enable;
  logic [7:0]             notice_overrun;

  for (genvar b = 0; b < 8; b++) begin : g_notice
    dbt_notice_stage u_notice (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .in_valid       (notice_in_valid[b]),
      .in_line        (notice_in_line[b]),
      .in_byte_enable (notice_in_byte_enable[b]),
      .valid          (notice_valid[b]),
      .line           (notice_line[b]),
      .byte_enable    (notice_byte_enable[b]),
      .overrun        (notice_overrun[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Bitmaps and scanner
  // ---------------------------------------------------------------------------

  logic [7:0]             port_busy;
  logic                   queue_space;
  logic                   queue_empty;
  logic                   issue_ok;
  logic                   outstanding_zero;

  logic [7:0]             check_dirty;
  logic [7:0]             check_issue;

  logic                   issue_valid;
  logic                   reserve;
  logic [2:0]             issue_bank;
  logic [7:0]             issue_line;

  logic                   release_busy;
  logic                   release_pending;
  logic                   epoch;

  // BEGIN bitmap and scanner
  logic                   scan_active;
  logic                   pick_valid;
  logic [10:0]            pick_pos;
  logic                   issue_fire;
  logic [7:0]             notice_ahead;
  logic                   scan_finish;
  logic                   finish_window;
  logic [63:0]            fetch_select;
  logic [63:0]            cur_summary;
  logic [31:0]            fetch_bits;

  dbt_scanner u_scanner (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .release_req      (release_req),
    .notice_valid     (notice_valid),
    .notice_line      (notice_line),
    .port_busy        (port_busy),
    .queue_space      (queue_space),
    .queue_empty      (queue_empty),
    .issue_ok         (issue_ok),
    .outstanding_zero (outstanding_zero),
    .summary          (cur_summary),
    .fetch_bits       (fetch_bits),
    .active           (scan_active),
    .pick_valid       (pick_valid),
    .pick_pos         (pick_pos),
    .issue_fire       (issue_fire),
    .reserve          (reserve),
    .notice_take      (check_issue),
    .ahead            (notice_ahead),
    .finish           (scan_finish),
    .finish_window    (finish_window),
    .fetch_select     (fetch_select),
    .busy             (release_busy),
    .pending          (release_pending),
    .done             (release_done),
    .epoch            (epoch)
  );

  dbt_bitmap u_bitmap (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .notice_valid  (notice_valid),
    .notice_line   (notice_line),
    .active        (scan_active),
    .pick_valid    (pick_valid),
    .pick_pos      (pick_pos),
    .issue_fire    (issue_fire),
    .clear         (reserve),
    .ahead         (notice_ahead),
    .finish        (scan_finish),
    .finish_window (finish_window),
    .fetch_select  (fetch_select),
    .check_dirty   (check_dirty),
    .summary       (cur_summary),
    .fetch_bits    (fetch_bits)
  );

  assign issue_valid = issue_fire;
  assign issue_bank = pick_pos[10:8];
  assign issue_line = pick_pos[7:0];
  // END bitmap and scanner

  // ---------------------------------------------------------------------------
  // Mask banks and select
  // ---------------------------------------------------------------------------

  logic [7:0]             read_valid;
  logic [7:0][7:0]        read_line;
  logic [7:0][127:0]      read_mask;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dbt_mask_bank u_bank (
      .clk               (clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .check_valid       (notice_valid[b]),
      .check_line        (notice_line[b]),
      .check_byte_enable (notice_byte_enable[b]),
      .check_dirty       (check_dirty[b]),
      .check_issue       (check_issue[b]),
      .issue_valid       (issue_valid && issue_bank == 3'(b)),
      .issue_line        (issue_line),
      .port_busy         (port_busy[b]),
      .read_valid        (read_valid[b]),
      .read_line         (read_line[b]),
      .read_mask         (read_mask[b])
    );
  end

  logic                   select_valid;
  logic [2:0]             select_bank;
  logic [7:0]             select_line;
  logic [127:0]           select_mask;

  dbt_mask_select u_select (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_line  (read_line),
    .read_mask  (read_mask),
    .valid      (select_valid),
    .bank       (select_bank),
    .line       (select_line),
    .mask       (select_mask)
  );

  // ---------------------------------------------------------------------------
  // Writeback queue and acknowledgments
  // ---------------------------------------------------------------------------

  dbt_wb_queue #(
    .DEPTH (WB_QUEUE_DEPTH)
  ) u_queue (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .reserve  (reserve),
    .space    (queue_space),
    .empty    (queue_empty),
    .in_valid (select_valid),
    .in_bank  (select_bank),
    .in_line  (select_line),
    .in_mask  (select_mask),
    .wb_valid (wb_valid),
    .wb_bank  (wb_bank),
    .wb_line  (wb_line),
    .wb_mask  (wb_mask),
    .wb_ready (wb_ready)
  );

  logic                   wb_accept;
  logic [11:0]            outstanding;
  logic                   ack_underflow;
  logic [15:0]            core_control;
  logic                   core_control_valid;

  assign wb_accept = wb_valid && wb_ready;

  dbt_ack_counter u_ack (
    .clk              (clk),
    .reset            (core_reset),
    .reserve          (reserve),
    .accept           (wb_accept),
    .ack_valid        (ack_valid),
    .limit            (core_control[11:0]),
    .limit_valid      (core_control_valid),
    .issue_ok         (issue_ok),
    .outstanding      (outstanding),
    .outstanding_zero (outstanding_zero),
    .underflow        (ack_underflow)
  );

  // ---------------------------------------------------------------------------
  // Through bus
  // ---------------------------------------------------------------------------

  logic                   xbar_mid_valid;
  logic [575:0]           xbar_mid_data;

  dbt_xbar_stage u_xbar_south (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (xbar_in_valid),
    .in_data   (xbar_in_data),
    .out_valid (xbar_mid_valid),
    .out_data  (xbar_mid_data)
  );

  dbt_xbar_stage u_xbar_north (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (xbar_mid_valid),
    .in_data   (xbar_mid_data),
    .out_valid (xbar_out_valid),
    .out_data  (xbar_out_data)
  );

  // ---------------------------------------------------------------------------
  // Registers and the ring
  // ---------------------------------------------------------------------------

  logic [95:0]            core_snapshot;

  dbt_core_regs u_regs (
    .clk              (clk),
    .reset            (core_reset),
    .overrun          (notice_overrun),
    .underflow        (ack_underflow),
    .release_done     (release_done),
    .accept           (wb_accept),
    .busy             (release_busy),
    .pending          (release_pending),
    .epoch            (epoch),
    .outstanding      (outstanding),
    .control          (core_control),
    .control_valid    (core_control_valid),
    .snapshot         (core_snapshot)
  );

  logic [15:0]            ring_control;
  logic [95:0]            ring_snapshot;
  logic                   ring_snapshot_valid;

  dbt_cdc_handshake #(
    .WIDTH (16)
  ) u_control_cdc (
    .src_clk   (ring_clk),
    .src_reset (ring_reset),
    .src_data  (ring_control),
    .dst_clk   (clk),
    .dst_reset (core_reset),
    .dst_data  (core_control),
    .dst_valid (core_control_valid)
  );

  dbt_cdc_handshake #(
    .WIDTH (96)
  ) u_status_cdc (
    .src_clk   (clk),
    .src_reset (core_reset),
    .src_data  (core_snapshot),
    .dst_clk   (ring_clk),
    .dst_reset (ring_reset),
    .dst_data  (ring_snapshot),
    .dst_valid (ring_snapshot_valid)
  );

  dbt_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .control        (ring_control),
    .snapshot       (ring_snapshot),
    .snapshot_valid (ring_snapshot_valid)
  );

endmodule
