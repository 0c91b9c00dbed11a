// ============================================================================
// dbt_xbar_stage.sv : one through-bus pipeline stage
// ============================================================================

module dbt_xbar_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  // ---------------------------------------------------------------------------
  // Valid
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // ---------------------------------------------------------------------------
  // Data slices
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 18; s++) begin : g_data
    logic        slice_clk;
    logic [31:0] bits;

    dbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      bits <= in_data[32*s +: 32];

    assign out_data[32*s +: 32] = bits;
  end

endmodule
