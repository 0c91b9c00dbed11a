// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real PERIOD_NS    = 10.0;
  localparam int  PATTERN_BITS = 128;
  localparam int  REPORTED     = 4;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int SHIFTS = longest() + PATTERN_BITS;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // The functional inputs stay open, so the chains must shift whatever they
  // carry. Both clocks run at the shift period, in phase.
  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = 'x;
  wire  [15:0] scan_out;

  conilon_dbt dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk      = !clk;
  always #(PERIOD_NS / 2) ring_clk = !ring_clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Alternating bits, then a walking one and a walking zero at offsets that
  // differ from chain to chain, so that two crossed chains of equal length
  // still disagree. The tail alternates until the longest chain has emptied.
  function automatic logic pattern(int chain, int index);
    if (index < 32) return index[0];
    if (index < 96) return index == 48 + chain;
    if (index < 128) return index != 104 + chain;
    return index[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // The bit driven before edge e leaves the last flop after edge e + L - 1,
  // inverted once by every flop, and is compared before edge e + L.
  int compared   [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failed_chains;
    logic expected;

    if (CHAINS != $bits(scan_in)) begin
      $fatal(1, "scan shift: %0d chains in the report, %0d scan ports", CHAINS, $bits(scan_in));
    end

    for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain]) begin
          expected = pattern(chain, edge_index - LENGTH[chain]) ^ LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              $error("scan shift: chain %0d bit %0d: scan_out %b, expected %b",
                     chain, edge_index - LENGTH[chain], scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, edge_index);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  %5d bits compared  %5d mismatches", chain, LENGTH[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    end
    else begin
      $display("scan shift: %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
