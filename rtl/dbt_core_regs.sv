// ============================================================================
// dbt_core_regs.sv : sticky flags, counters and status snapshot
// ============================================================================

module dbt_core_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  overrun,
  input  logic        underflow,
  input  logic        release_done,
  input  logic        accept,
  input  logic        busy,
  input  logic        pending,
  input  logic        epoch,
  input  logic [11:0] outstanding,
  // Only the clear bit is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        control_valid,

  output logic [95:0] snapshot
);

  // ---------------------------------------------------------------------------
  // Sticky error flags
  // ---------------------------------------------------------------------------

  logic       clear_errors;
  logic [7:0] overrun_flags;
  logic       underflow_flag;

  // Clear has priority, so the flags read zero for as long as the bit is held
  assign clear_errors = control_valid && control[15];

  always_ff @(posedge clk) begin
    if (reset || clear_errors) begin
      overrun_flags  <= '0;
      underflow_flag <= 1'b0;
    end else begin
      overrun_flags  <= overrun_flags | overrun;
      underflow_flag <= underflow_flag | underflow;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [31:0] release_count;
  logic [31:0] writeback_count;
  logic        accept_last;

  // The port handshake arrives late in the cycle, so the writeback count
  // takes it one cycle later.
  always_ff @(posedge clk) begin
    if (reset)
      accept_last <= 1'b0;
    else
      accept_last <= accept;
  end

  always_ff @(posedge clk) begin
    if (reset)
      release_count <= '0;
    else if (release_done)
      release_count <= release_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      writeback_count <= '0;
    else if (accept_last)
      writeback_count <= writeback_count + 32'd1;
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  logic [31:0] status;

  assign status = {4'd0,
                   outstanding,
                   overrun_flags,
                   3'd0,
                   underflow_flag,
                   control_valid,
                   epoch,
                   pending,
                   busy};

  assign snapshot = {writeback_count, release_count, status};

endmodule
