// ============================================================================
// dbt_mask_select.sv : eight-way read mask select and register
// ============================================================================

module dbt_mask_select (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [7:0]        read_valid,
  input  logic [7:0][7:0]   read_line,
  input  logic [7:0][127:0] read_mask,
  output logic              valid,
  output logic [2:0]        bank,
  output logic [7:0]        line,
  output logic [127:0]      mask
);

  // ---------------------------------------------------------------------------
  // Select
  // ---------------------------------------------------------------------------

  // Banks drive zero while not valid and at most one is valid, so a plain OR
  // selects.
  logic         any_valid;
  logic [2:0]   bank_next;
  logic [7:0]   line_next;
  logic [127:0] mask_next;

  assign any_valid = |read_valid;

  always_comb begin
    bank_next = '0;
    line_next = '0;
    mask_next = '0;
    for (int b = 0; b < 8; b++) begin
      bank_next = bank_next | ({3{read_valid[b]}} & 3'(b));
      line_next = line_next | read_line[b];
      mask_next = mask_next | read_mask[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= any_valid;
  end

  logic address_clk;

  dbt_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bank <= bank_next;
    line <= line_next;
  end

  for (genvar s = 0; s < 4; s++) begin : g_mask
    logic        slice_clk;
    logic [31:0] bits;

    dbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (any_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      bits <= mask_next[32*s +: 32];

    assign mask[32*s +: 32] = bits;
  end

endmodule
