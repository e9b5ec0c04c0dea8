// ---------------------------------------------------------------------------
// interp_window_rules.svh   Window rule and multiplier congruence of a path
// ---------------------------------------------------------------------------

  // Every update of an enabled path finds four points in its window
  // (Channel Specification, section 5.6). A restart edge is no update,
  // since the path is still disabled in that cycle.
  always_comb begin
    if (rst_n && !restart && u_original.update) begin
      assume (u_original.filled >= 3'd4);
    end
  end

  // A register loaded from a multiplier has the same next-state logic in
  // both copies, so equal operands give equal values in the next cycle.
  // Stating that spares the solver comparing two multipliers bit by bit.
  logic operands_equal_product_i = 1'b0;
  logic operands_equal_product_q = 1'b0;
  logic operands_equal_power     = 1'b0;
  logic operands_equal_weight_i  = 1'b0;
  logic operands_equal_weight_q  = 1'b0;

  always_ff @(posedge clk) begin
    operands_equal_product_i <= u_original.operand_i == u_mutant.operand_i &&
                                u_original.weight_i == u_mutant.weight_i;
    operands_equal_product_q <= u_original.operand_q == u_mutant.operand_q &&
                                u_original.weight_q == u_mutant.weight_q;
    operands_equal_power     <= u_original.power == u_mutant.power &&
                                u_original.fraction == u_mutant.fraction;
    operands_equal_weight_i  <= u_original.power == u_mutant.power &&
                                u_original.interp_i == u_mutant.interp_i;
    operands_equal_weight_q  <= u_original.power == u_mutant.power &&
                                u_original.interp_q == u_mutant.interp_q;
  end

  always_comb begin
    if (operands_equal_product_i) begin
      assume (u_original.product_i == u_mutant.product_i);
    end
    if (operands_equal_product_q) begin
      assume (u_original.product_q == u_mutant.product_q);
    end
    if (operands_equal_power) begin
      assume (u_original.power == u_mutant.power);
    end
    if (operands_equal_weight_i) begin
      assume (u_original.weight_i == u_mutant.weight_i);
    end
    if (operands_equal_weight_q) begin
      assume (u_original.weight_q == u_mutant.weight_q);
    end
  end
