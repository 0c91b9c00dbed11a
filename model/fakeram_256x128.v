// ============================================================================
// fakeram_256x128.v : simulation model of the mask SRAM macro
// ============================================================================

// A write replaces the whole word, and the array starts with random contents
// so that no test can rely on a stored mask whose bitmap bit is clear.

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];

  integer word;
  integer part;

  // ---------------------------------------------------------------------------
  // Random start state
  // ---------------------------------------------------------------------------

  initial begin
    for (word = 0; word < WORD_DEPTH; word = word + 1) begin
      for (part = 0; part < BITS; part = part + 32) begin
        memory[word][part +: 32] = $urandom;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  // An unknown write enable or address corrupts the whole array, because the
  // real macro could then have written any word. An unknown chip enable, as
  // at the first edge before reset takes hold, only makes the output unknown,
  // so the random start contents survive in four-state simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx) begin
      for (word = 0; word < WORD_DEPTH; word = word + 1) begin
        memory[word] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
