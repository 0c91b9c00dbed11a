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
  // Port events
  // ---------------------------------------------------------------------------

  // Both port events are registered before they are counted, so the counts
  // start from flops. They lag the ports by the same cycle, so an
  // acknowledgment never meets its own writeback in one count.
  logic ack_last;
  logic accept_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_last    <= 1'b0;
      accept_last <= 1'b0;
    end
    else begin
      ack_last    <= ack_valid;
      accept_last <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding count
  // ---------------------------------------------------------------------------

  logic        ack_counted;
  logic [11:0] outstanding_next;

  assign ack_counted = ack_last && outstanding != '0;
  assign underflow   = ack_last && outstanding == '0;

  always_comb begin
    outstanding_next = outstanding;
    if (accept_last && !ack_counted)
      outstanding_next = outstanding + 1'b1;
    else if (!accept_last && ack_counted)
      outstanding_next = outstanding - 1'b1;
  end

  // A writeback accepted at this edge is counted one edge later, so it
  // already keeps the count from reading zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding      <= '0;
      outstanding_zero <= 1'b1;
    end
    else begin
      outstanding      <= outstanding_next;
      outstanding_zero <= outstanding_next == '0 && !accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue limit
  // ---------------------------------------------------------------------------

  // Total covers the reserved entries inside the block and the writebacks
  // outstanding at the memory side, so it is one bit wider than the latter.
  // The three compares start from flops, and the late reserve only selects.
  logic [12:0] total;
  logic [12:0] total_up;
  logic [12:0] total_down;
  logic        below_up;
  logic        below_same;
  logic        below_down;
  logic        below_next;

  assign total_up   = total + 1'b1;
  assign total_down = total - 1'b1;
  assign below_up   = total_up < {1'b0, limit};
  assign below_same = total < {1'b0, limit};
  assign below_down = total_down < {1'b0, limit};

  always_comb begin
    if (reserve && !ack_counted)
      below_next = below_up;
    else if (!reserve && ack_counted)
      below_next = below_down;
    else
      below_next = below_same;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total    <= '0;
      issue_ok <= 1'b0;
    end
    else begin
      if (reserve && !ack_counted)
        total <= total_up;
      else if (!reserve && ack_counted)
        total <= total_down;
      issue_ok <= limit_valid && (limit == '0 || below_next);
    end
  end

endmodule
