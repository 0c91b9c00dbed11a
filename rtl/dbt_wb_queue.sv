// ============================================================================
// dbt_wb_queue.sv : writeback queue and output register
// ============================================================================

module dbt_wb_queue #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         reserve,
  output logic         space,
  output logic         empty,
  input  logic         in_valid,
  input  logic [2:0]   in_bank,
  input  logic [7:0]   in_line,
  input  logic [127:0] in_mask,
  output logic         wb_valid,
  output logic [2:0]   wb_bank,
  output logic [7:0]   wb_line,
  output logic [127:0] wb_mask,
  input  logic         wb_ready
);

  // A four-bit count covers depths up to 15
  localparam int COUNT_WIDTH = 4;

  // ---------------------------------------------------------------------------
  // Reservations
  // ---------------------------------------------------------------------------

  // An entry is reserved at its issue and freed when the port accepts it, so
  // the count also covers the read, select and output stages.
  logic                   accept;
  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] reserved_next;

  assign accept = wb_valid && wb_ready;

  always_comb begin
    reserved_next = reserved;
    if (reserve && !accept)
      reserved_next = reserved + 1'b1;
    else if (!reserve && accept)
      reserved_next = reserved - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      space    <= 1'b1;
      empty    <= 1'b1;
    end
    else begin
      reserved <= reserved_next;
      space    <= reserved_next < COUNT_WIDTH'(DEPTH);
      empty    <= reserved_next == '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry pointers and valid bits
  // ---------------------------------------------------------------------------

  // One-hot pointers turn the head select into an AND-OR of the entries
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_valid_next;
  logic             head_valid;
  logic             output_load;

  assign head_valid  = |(entry_valid & read_select);
  assign output_load = head_valid && (!wb_valid || wb_ready);

  always_comb begin
    entry_valid_next = entry_valid;
    if (output_load)
      entry_valid_next = entry_valid_next & ~read_select;
    if (in_valid)
      entry_valid_next = entry_valid_next | write_select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      entry_valid  <= '0;
    end
    else begin
      entry_valid <= entry_valid_next;
      if (in_valid)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (output_load)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][138:0] entry_data;
  logic [138:0]            head_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_load;
    logic        address_clk;
    logic [10:0] address;

    assign entry_load = in_valid && write_select[e];

    dbt_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk)
      address <= {in_bank, in_line};

    assign entry_data[e][138:128] = address;

    for (genvar s = 0; s < 4; s++) begin : g_mask
      logic        slice_clk;
      logic [31:0] bits;

      dbt_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk)
        bits <= in_mask[32*s +: 32];

      assign entry_data[e][32*s +: 32] = bits;
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++)
      head_data = head_data | ({139{read_select[e]}} & entry_data[e]);
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      wb_valid <= 1'b0;
    else
      wb_valid <= output_load || (wb_valid && !wb_ready);
  end

  logic output_address_clk;

  dbt_clock_gate u_output_address_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_address_clk)
  );

  always_ff @(posedge output_address_clk) begin
    wb_bank <= head_data[138:136];
    wb_line <= head_data[135:128];
  end

  for (genvar s = 0; s < 4; s++) begin : g_output_mask
    logic        slice_clk;
    logic [31:0] bits;

    dbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      bits <= head_data[32*s +: 32];

    assign wb_mask[32*s +: 32] = bits;
  end

endmodule
