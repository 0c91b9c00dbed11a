// ============================================================================
// icg_model.sv : latch clock gate model for the induction proofs
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA || SE;

  // Written with a bitwise and, because formalff -declockgate does not
  // take a logical and as a clock gate
  assign GCLK = CLK & enable_latch;

endmodule
