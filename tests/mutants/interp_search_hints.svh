// ---------------------------------------------------------------------------
// interp_search_hints.svh   One restart and a steady point stream
// ---------------------------------------------------------------------------

  // one restart, a point whenever there is room, a fixed step and gain
  always_comb begin
    if (started) begin
      assume (!(&reset_request));
      assume (!restart_request);
      assume (point_request);
      assume (step_request == 16'd0);
      assume (gain == 16'h4000);
    end
  end
