// ---------------------------------------------------------------------------
// interp_window_q_unreset.svh   Invariants for the unreset window_q mutant
// ---------------------------------------------------------------------------

  logic       running;
  logic [3:0] warm;
  logic [2:0] filled;

  assign running = u_original.running;
  assign warm    = u_original.warm;
  assign filled  = u_original.filled;

  // registers that the mutation does not reach
  always_comb begin
    assert (u_original.since_restart == u_mutant.since_restart);
    assert (u_original.running == u_mutant.running);
    assert (u_original.warm == u_mutant.warm);
    assert (u_original.gain_hold == u_mutant.gain_hold);
    assert (u_original.gain_used == u_mutant.gain_used);
    assert (u_original.fraction == u_mutant.fraction);
    assert (u_original.advance_pending == u_mutant.advance_pending);
    assert (u_original.filled == u_mutant.filled);
    assert (u_original.power == u_mutant.power);
    assert (u_original.window_i[0] == u_mutant.window_i[0]);
    assert (u_original.window_i[1] == u_mutant.window_i[1]);
    assert (u_original.window_i[2] == u_mutant.window_i[2]);
    assert (u_original.window_i[3] == u_mutant.window_i[3]);
    assert (u_original.window_i[4] == u_mutant.window_i[4]);
    assert (u_original.window_i[5] == u_mutant.window_i[5]);
    assert (u_original.operand_i == u_mutant.operand_i);
    assert (u_original.weight_i == u_mutant.weight_i);
    assert (u_original.product_i == u_mutant.product_i);
    assert (u_original.sum_i == u_mutant.sum_i);
    assert (u_original.interp_i == u_mutant.interp_i);
    assert (u_original.tap_next_i == u_mutant.tap_next_i);
    assert (u_original.tap_i == u_mutant.tap_i);
    assert (u_original.tap_q == u_mutant.tap_q);
  end

  // Entries below filled hold points written since the restart. The Q side
  // of the datapath carries only values read from them from these steps of
  // warm on, counted from the first update (warm 9 in the next cycle).
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      assert (filled <= 3'(k) || u_original.window_q[k] == u_mutant.window_q[k]);
    end
    assert (!running || u_original.operand_q == u_mutant.operand_q);
    assert (!running || warm == 4'd6 || u_original.weight_q == u_mutant.weight_q);
    assert (!running || warm == 4'd9 || warm == 4'd5 || u_original.product_q == u_mutant.product_q);
    assert (!running || warm == 4'd9 || warm == 4'd8 || u_original.sum_q == u_mutant.sum_q);
    assert (!running || warm > 4'd5 || u_original.interp_q == u_mutant.interp_q);
    assert (!running || warm != 4'd0 || u_original.tap_next_q == u_mutant.tap_next_q);
  end

  // Warm counts down from 9 in the cycle after the first update, one phase
  // per step, and the window holds four points from each read to the
  // advance that follows it.
  logic [3:0] warm_phase;

  always_comb begin
    case (warm[1:0])
      2'd1:    warm_phase = 4'b1000;
      2'd0:    warm_phase = 4'b0001;
      2'd3:    warm_phase = 4'b0010;
      default: warm_phase = 4'b0100;
    endcase
  end

  always_comb begin
    assert (warm <= 4'd9);
    assert (warm == 4'd0 || running);
    assert (!u_original.advance_pending || running);
    assert (filled <= 3'd6);
    assert (!running || warm == 4'd0 || restart || phase == warm_phase);
    assert (!running || phase[2] || restart || filled >= 3'd4);
  end
