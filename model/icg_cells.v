// ============================================================================
// icg_cells.v : behavioural model of the integrated clock gate
// ============================================================================

// The module takes the cell's name, not the file's.
// verilator lint_off DECLFILENAME

module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Enable latch, open while the clock is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
