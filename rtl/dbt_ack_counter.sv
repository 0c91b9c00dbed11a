// ============================================================================
// dbt_ack_counter.sv : outstanding writeback count and issue limit
// ============================================================================

module dbt_ack_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        reserve,
  input  logic        accept,
  input  logic        ack_valid,
  input  logic [11:0] limit,
  input  logic        limit_valid,
  output logic        issue_ok,
  output logic [11:0] outstanding,
  output logic        outstanding_zero,
  output logic        underflow
);

  // ---------------------------------------------------------------------------
  // Acknowledgment register
  // ---------------------------------------------------------------------------

  logic ack_q;

  always_ff @(posedge clk) begin
    if (reset)
      ack_q <= 1'b0;
    else
      ack_q <= ack_valid;
  end

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  // An acknowledgment with nothing outstanding is not counted. A writeback
  // accepted at the same edge cannot be the one it acknowledges.
  logic        ack_counted;
  logic [11:0] outstanding_next;
  logic [12:0] total;
  logic [12:0] total_next;

  assign ack_counted = ack_q && outstanding != '0;
  assign underflow   = ack_q && outstanding == '0;

  always_comb begin
    outstanding_next = outstanding;
    if (accept && !ack_counted)
      outstanding_next = outstanding + 1'b1;
    else if (!accept && ack_counted)
      outstanding_next = outstanding - 1'b1;
  end

  // Total covers the reserved entries inside the block and the writebacks
  // outstanding at the memory side, so it is one bit wider than the latter.
  always_comb begin
    total_next = total;
    if (reserve && !ack_counted)
      total_next = total + 1'b1;
    else if (!reserve && ack_counted)
      total_next = total - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding      <= '0;
      total            <= '0;
      outstanding_zero <= 1'b1;
      issue_ok         <= 1'b0;
    end
    else begin
      outstanding      <= outstanding_next;
      total            <= total_next;
      outstanding_zero <= outstanding_next == '0;
      issue_ok         <= limit_valid && (limit == '0 || total_next < {1'b0, limit});
    end
  end

endmodule
