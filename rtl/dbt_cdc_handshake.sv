// ============================================================================
// dbt_cdc_handshake.sv : four-phase register transfer between clocks
// ============================================================================

module dbt_cdc_handshake #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  logic req;
  logic ack;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  logic             ack_synced;
  logic             load;
  logic [WIDTH-1:0] hold;

  dbt_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // The hold register is frozen during a source reset, because a request cut
  // short by the reset can still be captured on the far side.
  assign load = !req && !ack_synced && !src_reset;

  always_ff @(posedge src_clk) begin
    if (src_reset)
      req <= 1'b0;
    else if (load)
      req <= 1'b1;
    else if (ack_synced)
      req <= 1'b0;
  end

  always_ff @(posedge src_clk) begin
    if (load)
      hold <= src_data;
  end

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------

  logic req_synced;
  logic capture;

  dbt_sync u_req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_synced)
  );

  assign capture = req_synced && !ack && !dst_reset;

  always_ff @(posedge dst_clk) begin
    if (dst_reset)
      ack <= 1'b0;
    else if (capture)
      ack <= 1'b1;
    else if (!req_synced)
      ack <= 1'b0;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_reset)
      dst_valid <= 1'b0;
    else if (capture)
      dst_valid <= 1'b1;
  end

  // Hold crosses without a synchronizer, because it is loaded with req and
  // left unchanged until ack has been seen.
  always_ff @(posedge dst_clk) begin
    if (capture)
      dst_data <= hold;
  end

endmodule
