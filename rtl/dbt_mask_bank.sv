// ============================================================================
// dbt_mask_bank.sv : port schedule and mask update of one bank
// ============================================================================

module dbt_mask_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         check_valid,
  input  logic [7:0]   check_line,
  input  logic [127:0] check_byte_enable,
  input  logic         check_dirty,
  input  logic         check_issue,
  input  logic         issue_valid,
  input  logic [7:0]   issue_line,
  output logic         port_busy,
  output logic         read_valid,
  output logic [7:0]   read_line,
  output logic [127:0] read_mask
);

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------

  logic         stage_valid;
  logic [7:0]   stage_line;
  logic         stage_dirty;
  logic         stage_issue;
  logic [127:0] stage_byte_enable;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= check_valid;
  end

  dbt_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_line  <= check_line;
    stage_dirty <= check_dirty;
    stage_issue <= check_issue;
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage_byte_enable
    logic        slice_clk;
    logic [31:0] bits;

    dbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      bits <= check_byte_enable[32*s +: 32];

    assign stage_byte_enable[32*s +: 32] = bits;
  end

  // ---------------------------------------------------------------------------
  // Port schedule
  // ---------------------------------------------------------------------------

  logic         merge_valid;
  logic [7:0]   merge_line;
  logic [127:0] merge_mask;
  logic         merge_hit;
  logic         write_pending;

  logic         stage_read_issue;
  logic         stage_write_clean;
  logic         stage_write_merge;
  logic         stage_read_modify;
  logic         port_write;
  logic         writeback_read;

  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  assign merge_hit = merge_valid && merge_line == stage_line;

  // A notice issue is always dirty, so it is decoded first
  assign stage_read_issue  = stage_valid && stage_issue;
  assign stage_write_clean = stage_valid && !stage_issue && !stage_dirty;
  assign stage_write_merge = stage_valid && !stage_issue && stage_dirty && merge_hit;
  assign stage_read_modify = stage_valid && !stage_issue && stage_dirty && !merge_hit;

  assign port_busy      = stage_valid || write_pending;
  assign port_write     = stage_write_clean || stage_write_merge || write_pending;
  assign writeback_read = issue_valid || stage_read_issue;

  // The scanner issues only while the port is free, so the address needs no
  // decode of its late issue signal.
  assign sram_ce    = port_busy || issue_valid;
  assign sram_addr  = port_busy ? stage_line : issue_line;
  assign sram_wdata = stage_byte_enable
                    | ({128{stage_write_merge}} & merge_mask)
                    | ({128{write_pending}} & sram_rdata);

  always_ff @(posedge clk) begin
    if (reset)
      write_pending <= 1'b0;
    else
      write_pending <= stage_read_modify;
  end

  dbt_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (port_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Merge register
  // ---------------------------------------------------------------------------

  // Cleared by a notice issue, or by a scanner issue of the held line
  always_ff @(posedge clk) begin
    if (reset)
      merge_valid <= 1'b0;
    else if (port_write)
      merge_valid <= 1'b1;
    else if (stage_read_issue || (issue_valid && merge_line == issue_line))
      merge_valid <= 1'b0;
  end

  logic merge_clk;

  dbt_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (port_write),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk)
    merge_line <= stage_line;

  for (genvar s = 0; s < 4; s++) begin : g_merge_mask
    logic        slice_clk;
    logic [31:0] bits;

    dbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_write),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      bits <= sram_wdata[32*s +: 32];

    assign merge_mask[32*s +: 32] = bits;
  end

  // ---------------------------------------------------------------------------
  // Writeback read
  // ---------------------------------------------------------------------------

  logic [7:0] issued_line;
  logic       issued_by_notice;
  logic       issued_clk;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= writeback_read;
  end

  dbt_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (writeback_read),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_line      <= sram_addr;
    issued_by_notice <= stage_read_issue;
  end

  // A notice issue adds its byte enable, which the stage register still holds
  // because the bank's next notice is staged one edge later at the earliest.
  assign read_line = {8{read_valid}} & issued_line;
  assign read_mask = {128{read_valid}} & (sram_rdata | ({128{issued_by_notice}} & stage_byte_enable));

endmodule
