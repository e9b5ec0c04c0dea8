// ---------------------------------------------------------------------------
// interp_filled_unreset.svh   Invariant for the unreset filled mutant
// ---------------------------------------------------------------------------

  // The mutant's filled keeps its value through a reset until the restart
  // clears it. Both sides are masked alike, so that the search can pair
  // them as signals.
  logic [2:0] original_filled;
  logic [2:0] mutant_filled;

  assign original_filled = restarted ? u_original.filled : 3'd0;
  assign mutant_filled   = restarted ? u_mutant.filled : 3'd0;

  always_comb begin
    assert (original_filled == mutant_filled);
  end
