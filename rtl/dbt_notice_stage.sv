// ============================================================================
// dbt_notice_stage.sv : input registers of one bank's notice
// ============================================================================

module dbt_notice_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [7:0]   in_line,
  input  logic [127:0] in_byte_enable,
  output logic         valid,
  output logic [7:0]   line,
  output logic [127:0] byte_enable,
  output logic         overrun
);

  // A notice in the cycle after an accepted one breaks the protocol and is
  // dropped, so the register keeps the accepted notice for its check cycle.
  logic accept;

  assign accept = in_valid && !valid;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid   <= 1'b0;
      overrun <= 1'b0;
    end
    else begin
      valid   <= accept;
      overrun <= in_valid && valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  logic line_clk;

  dbt_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk)
    line <= in_line;

  for (genvar s = 0; s < 4; s++) begin : g_byte_enable
    logic        slice_clk;
    logic [31:0] bits;

    dbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      bits <= in_byte_enable[32*s +: 32];

    assign byte_enable[32*s +: 32] = bits;
  end

endmodule
