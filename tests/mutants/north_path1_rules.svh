// ---------------------------------------------------------------------------
// north_path1_rules.svh   Window rules of path 1 and multiplier congruence
// ---------------------------------------------------------------------------

  // While path 1 is enabled, every update finds four points in its window
  // and no point arrives without room (Channel Specification, section 5.6,
  // and the interpolator's assertions window_complete and
  // window_no_overflow). They are assumed here, not proved.
  always_comb begin
    if (u_original.enable[1] && u_original.g_path[1].u_interp.update) begin
      assume (u_original.g_path[1].u_interp.filled >= 3'd4);
    end
    if (u_original.enable[1] && u_original.point_valid[1]) begin
      assume (u_original.g_path[1].u_interp.insert_at < 3'd6);
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // A register loaded from a multiplier has the same next-state logic in
  // both copies, so equal operands in a cycle in which both registers load
  // give equal values in the next. Stating that spares the solver comparing
  // two multipliers bit by bit.
  logic [1:0] gates_open;
  logic [1:0] operands_product_i;
  logic [1:0] operands_product_q;
  logic [1:0] operands_power;
  logic [1:0] operands_weight_i;
  logic [1:0] operands_weight_q;
  logic [1:0] operands_cmul;
  logic       operands_mac;

  logic [1:0] equal_product_i = 2'b00;
  logic [1:0] equal_product_q = 2'b00;
  logic [1:0] equal_power     = 2'b00;
  logic [1:0] equal_weight_i  = 2'b00;
  logic [1:0] equal_weight_q  = 2'b00;
  logic [1:0] equal_cmul      = 2'b00;
  logic       equal_mac       = 1'b0;

  assign gates_open[0] = u_original.g_path[0].u_clock_gate.enable && u_mutant.g_path[0].u_clock_gate.enable;
  assign gates_open[1] = u_original.g_path[1].u_clock_gate.enable && u_mutant.g_path[1].u_clock_gate.enable;

  assign operands_product_i[0] =
    u_original.g_path[0].u_interp.operand_i == u_mutant.g_path[0].u_interp.operand_i &&
    u_original.g_path[0].u_interp.weight_i == u_mutant.g_path[0].u_interp.weight_i;
  assign operands_product_i[1] =
    u_original.g_path[1].u_interp.operand_i == u_mutant.g_path[1].u_interp.operand_i &&
    u_original.g_path[1].u_interp.weight_i == u_mutant.g_path[1].u_interp.weight_i;
  assign operands_product_q[0] =
    u_original.g_path[0].u_interp.operand_q == u_mutant.g_path[0].u_interp.operand_q &&
    u_original.g_path[0].u_interp.weight_q == u_mutant.g_path[0].u_interp.weight_q;
  assign operands_product_q[1] =
    u_original.g_path[1].u_interp.operand_q == u_mutant.g_path[1].u_interp.operand_q &&
    u_original.g_path[1].u_interp.weight_q == u_mutant.g_path[1].u_interp.weight_q;
  assign operands_power[0] =
    u_original.g_path[0].u_interp.power == u_mutant.g_path[0].u_interp.power &&
    u_original.g_path[0].u_interp.fraction == u_mutant.g_path[0].u_interp.fraction;
  assign operands_power[1] =
    u_original.g_path[1].u_interp.power == u_mutant.g_path[1].u_interp.power &&
    u_original.g_path[1].u_interp.fraction == u_mutant.g_path[1].u_interp.fraction;
  assign operands_weight_i[0] =
    u_original.g_path[0].u_interp.power == u_mutant.g_path[0].u_interp.power &&
    u_original.g_path[0].u_interp.interp_i == u_mutant.g_path[0].u_interp.interp_i;
  assign operands_weight_i[1] =
    u_original.g_path[1].u_interp.power == u_mutant.g_path[1].u_interp.power &&
    u_original.g_path[1].u_interp.interp_i == u_mutant.g_path[1].u_interp.interp_i;
  assign operands_weight_q[0] =
    u_original.g_path[0].u_interp.power == u_mutant.g_path[0].u_interp.power &&
    u_original.g_path[0].u_interp.interp_q == u_mutant.g_path[0].u_interp.interp_q;
  assign operands_weight_q[1] =
    u_original.g_path[1].u_interp.power == u_mutant.g_path[1].u_interp.power &&
    u_original.g_path[1].u_interp.interp_q == u_mutant.g_path[1].u_interp.interp_q;
  assign operands_cmul[0] =
    u_original.enable[0] == u_mutant.enable[0] &&
    u_original.g_path[0].delayed_i == u_mutant.g_path[0].delayed_i &&
    u_original.g_path[0].delayed_q == u_mutant.g_path[0].delayed_q &&
    u_original.g_path[0].tap_i == u_mutant.g_path[0].tap_i &&
    u_original.g_path[0].tap_q == u_mutant.g_path[0].tap_q;
  assign operands_cmul[1] =
    u_original.enable[1] == u_mutant.enable[1] &&
    u_original.g_path[1].delayed_i == u_mutant.g_path[1].delayed_i &&
    u_original.g_path[1].delayed_q == u_mutant.g_path[1].delayed_q &&
    (!u_original.enable[1] ||
     (u_original.g_path[1].tap_i == u_mutant.g_path[1].tap_i &&
      u_original.g_path[1].tap_q == u_mutant.g_path[1].tap_q));
  assign operands_mac =
    u_original.u_upsampler.s2_coef == u_mutant.u_upsampler.s2_coef &&
    u_original.u_upsampler.s2_t_i == u_mutant.u_upsampler.s2_t_i &&
    u_original.u_upsampler.s2_t_q == u_mutant.u_upsampler.s2_t_q;

  always_ff @(posedge clk) begin
    equal_product_i <= gates_open & operands_product_i;
    equal_product_q <= gates_open & operands_product_q;
    equal_power     <= gates_open & operands_power;
    equal_weight_i  <= gates_open & operands_weight_i;
    equal_weight_q  <= gates_open & operands_weight_q;
    equal_cmul      <= operands_cmul;
    equal_mac       <= operands_mac;
  end

  for (genvar p = 0; p < 2; p++) begin : g_multipliers
    always_comb begin
      if (equal_product_i[p]) begin
        assume (u_original.g_path[p].u_interp.product_i == u_mutant.g_path[p].u_interp.product_i);
      end
      if (equal_product_q[p]) begin
        assume (u_original.g_path[p].u_interp.product_q == u_mutant.g_path[p].u_interp.product_q);
      end
      if (equal_power[p]) begin
        assume (u_original.g_path[p].u_interp.power == u_mutant.g_path[p].u_interp.power);
      end
      if (equal_weight_i[p]) begin
        assume (u_original.g_path[p].u_interp.weight_i == u_mutant.g_path[p].u_interp.weight_i);
      end
      if (equal_weight_q[p]) begin
        assume (u_original.g_path[p].u_interp.weight_q == u_mutant.g_path[p].u_interp.weight_q);
      end
      if (equal_cmul[p]) begin
        assume (u_original.g_path[p].u_cmul.prod_ii == u_mutant.g_path[p].u_cmul.prod_ii);
        assume (u_original.g_path[p].u_cmul.prod_qq == u_mutant.g_path[p].u_cmul.prod_qq);
        assume (u_original.g_path[p].u_cmul.prod_iq == u_mutant.g_path[p].u_cmul.prod_iq);
        assume (u_original.g_path[p].u_cmul.prod_qi == u_mutant.g_path[p].u_cmul.prod_qi);
      end
    end
  end

  always_comb begin
    if (equal_mac) begin
      assume (u_original.u_upsampler.s3_prod_i == u_mutant.u_upsampler.s3_prod_i);
      assume (u_original.u_upsampler.s3_prod_q == u_mutant.u_upsampler.s3_prod_q);
    end
  end
