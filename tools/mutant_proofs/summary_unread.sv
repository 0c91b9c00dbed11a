// ============================================================================
// summary_unread.sv : scan invariant and summary relation of one group
// ============================================================================

// Copy a is the original, copy b the mutant whose summary[GROUP] may differ.
// MARGIN widens the span below the pick that the search mask must leave
// clear. Only 0 and 1 hold, and 2 is the failing case.
module summary_unread #(
  parameter int GROUP  = 0,
  parameter int MARGIN = 0
) (
  input logic        a_active,
  input logic        a_busy,
  input logic        a_draining,
  input logic        a_pick_valid,
  input logic [10:0] a_pick_pos,
  input logic        a_look_valid,
  input logic [5:0]  a_look_group,
  input logic [63:1] a_search_mask,
  input logic [63:0] a_summary,
  input logic [63:0] b_summary
);

  logic [63:0] searched;
  logic [63:0] through_pick;
  logic [63:0] through_look;
  logic [6:0]  pick_span;

  // Groups at or below a group, as a mask
  assign searched     = {a_search_mask, 1'b0};
  assign pick_span    = 7'(a_pick_pos[10:5]) + 7'(MARGIN);
  assign through_pick = pick_span > 7'd63 ? '1 : (64'd2 << pick_span) - 64'd1;
  assign through_look = (64'd2 << a_look_group) - 64'd1;

  always @* begin
    if (!$initstate) begin
      // Release control
      assert (!a_active || (a_busy && !a_draining));
      assert (!a_draining || (a_busy && !a_active));
      assert (!a_pick_valid || a_active);
      assert (!a_look_valid || a_active);

      // Level one searches only above the look group, and so above the pick
      assert (a_look_valid || searched == '0);
      assert (!a_look_valid || (searched & through_look) == '0);
      assert (!a_pick_valid || (searched & through_pick) == '0);

      // The mutant's summary bit differs only where level one skips it
      assert (((a_summary ^ b_summary) & ~(64'd1 << GROUP)) == '0);
      assert (a_summary[GROUP] == b_summary[GROUP] || (a_active && !searched[GROUP]));
    end
  end

endmodule
