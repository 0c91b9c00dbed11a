// ============================================================================
// dbt_ring_node.sv : register ring framing, addressing and registers
// ============================================================================

module dbt_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [15:0] control,
  input  logic [95:0] snapshot,
  input  logic        snapshot_valid
);

  localparam logic [1:0] HEADER    = 2'd0;
  localparam logic [1:0] DATA_LOW  = 2'd1;
  localparam logic [1:0] DATA_HIGH = 2'd2;
  localparam logic [1:0] BEYOND    = 2'd3;

  localparam logic [2:0] ADDRESS_CONTROL    = 3'd0;
  localparam logic [2:0] ADDRESS_STATUS     = 3'd1;
  localparam logic [2:0] ADDRESS_RELEASES   = 3'd2;
  localparam logic [2:0] ADDRESS_WRITEBACKS = 3'd3;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic       framed;
  logic       accept;
  logic [1:0] word_index;

  // After a reset every word is dropped until an idle edge has been seen, so
  // the tail of a frame cut by the reset is never taken as a header. An idle
  // edge during the reset counts.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      framed <= !ring_in_valid;
    else if (!ring_in_valid)
      framed <= 1'b1;
  end

  assign accept = ring_in_valid && framed && !ring_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || !accept)
      word_index <= HEADER;
    else if (word_index != BEYOND)
      word_index <= word_index + 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  logic       header;
  logic       answered;
  logic       write;
  logic [2:0] address;
  logic [7:0] hop_count;
  logic       target;

  assign header    = accept && word_index == HEADER;
  assign answered  = ring_in_data[15];
  assign write     = ring_in_data[14];
  assign address   = ring_in_data[13:11];
  assign hop_count = ring_in_data[7:0];
  assign target    = header && hop_count == 8'd0 && !answered;

  // Frame state
  logic frame_read;
  logic frame_control_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_read          <= 1'b0;
      frame_control_write <= 1'b0;
    end else if (header) begin
      frame_read          <= target && !write;
      frame_control_write <= target && write && address == ADDRESS_CONTROL;
    end
  end

  // ---------------------------------------------------------------------------
  // Read answer
  // ---------------------------------------------------------------------------

  logic [95:0] snapshot_seen;
  logic [31:0] read_value;
  logic [31:0] answer;

  assign snapshot_seen = snapshot_valid ? snapshot : '0;

  always_comb begin
    case (address)
      ADDRESS_CONTROL:    read_value = {16'd0, control};
      ADDRESS_STATUS:     read_value = snapshot_seen[31:0];
      ADDRESS_RELEASES:   read_value = snapshot_seen[63:32];
      ADDRESS_WRITEBACKS: read_value = snapshot_seen[95:64];
      default:            read_value = '0;
    endcase
  end

  // Both data words are answered from this copy, taken at the header, so a
  // counter that carries between the words cannot tear.
  always_ff @(posedge ring_clk) begin
    if (target && !write)
      answer <= read_value;
  end

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  logic [15:0] write_low;

  always_ff @(posedge ring_clk) begin
    if (accept && word_index == DATA_LOW && frame_control_write)
      write_low <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      control <= '0;
    else if (accept && word_index == DATA_HIGH && frame_control_write)
      control <= write_low;
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------

  logic [15:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (word_index == HEADER) begin
      if (hop_count != 8'd0)
        out_word[7:0] = hop_count - 8'd1;
      else if (target)
        out_word[15] = 1'b1;
    end else if (frame_read && word_index == DATA_LOW) begin
      out_word = answer[15:0];
    end else if (frame_read && word_index == DATA_HIGH) begin
      out_word = answer[31:16];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= accept;
  end

  always_ff @(posedge ring_clk) begin
    if (accept)
      ring_out_data <= out_word;
  end

endmodule
