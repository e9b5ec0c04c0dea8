// ---------------------------------------------------------------------------
// north_restart_any_target.svh   Invariants for the extra restart of path 1
// ---------------------------------------------------------------------------

  logic enabled;

  assign enabled = u_original.enable[1];

  // the phase is slot mod 4, one-hot
  always_comb begin
    assert (u_original.phase == 4'b0001 << u_original.slot[1:0]);
  end

  // registers that the mutation does not reach
  always_comb begin
    assert (u_original.u_rst_sync.rst_n_out == u_mutant.u_rst_sync.rst_n_out);
    assert (u_original.pg_id == u_mutant.pg_id);
    assert (u_original.pg_id_out == u_mutant.pg_id_out);
    assert (u_original.bc_valid == u_mutant.bc_valid);
    assert (u_original.bc_i == u_mutant.bc_i);
    assert (u_original.bc_q == u_mutant.bc_q);
    assert (u_original.cfg_valid == u_mutant.cfg_valid);
    assert (u_original.cfg_path == u_mutant.cfg_path);
    assert (u_original.cfg_target == u_mutant.cfg_target);
    assert (u_original.cfg_index == u_mutant.cfg_index);
    assert (u_original.cfg_data == u_mutant.cfg_data);
    assert (u_original.error_flag == u_mutant.error_flag);
    assert (u_original.valid_pipe == u_mutant.valid_pipe);
    assert (u_original.own_valid == u_mutant.own_valid);
    assert (u_original.enable == u_mutant.enable);
    assert (u_original.u_upsampler.slot == u_mutant.u_upsampler.slot);
    assert (u_original.u_upsampler.phase == u_mutant.u_upsampler.phase);
    assert (u_original.u_upsampler.held == u_mutant.u_upsampler.held);
    assert (u_original.u_upsampler.issued[0] == u_mutant.u_upsampler.issued[0]);
    assert (u_original.u_upsampler.returned[0] == u_mutant.u_upsampler.returned[0]);
    assert (u_original.u_upsampler.next_point[0] == u_mutant.u_upsampler.next_point[0]);
    assert (u_original.u_upsampler.loaded[0] == u_mutant.u_upsampler.loaded[0]);
    assert (u_original.u_upsampler.read_return == u_mutant.u_upsampler.read_return);
    assert (u_original.u_upsampler.mac_live == u_mutant.u_upsampler.mac_live);
    assert (u_original.u_upsampler.s1_valid == u_mutant.u_upsampler.s1_valid);
    assert (u_original.u_upsampler.s1_first == u_mutant.u_upsampler.s1_first);
    assert (u_original.u_upsampler.s1_last == u_mutant.u_upsampler.s1_last);
    assert (u_original.u_upsampler.s1_path == u_mutant.u_upsampler.s1_path);
    assert (u_original.u_upsampler.s1_operand == u_mutant.u_upsampler.s1_operand);
    assert (u_original.u_upsampler.s2_valid == u_mutant.u_upsampler.s2_valid);
    assert (u_original.u_upsampler.s2_first == u_mutant.u_upsampler.s2_first);
    assert (u_original.u_upsampler.s2_last == u_mutant.u_upsampler.s2_last);
    assert (u_original.u_upsampler.s2_path == u_mutant.u_upsampler.s2_path);
    assert (u_original.u_upsampler.s2_coef == u_mutant.u_upsampler.s2_coef);
    assert (u_original.u_upsampler.s2_t_i == u_mutant.u_upsampler.s2_t_i);
    assert (u_original.u_upsampler.s2_t_q == u_mutant.u_upsampler.s2_t_q);
    assert (u_original.u_upsampler.s3_valid == u_mutant.u_upsampler.s3_valid);
    assert (u_original.u_upsampler.s3_first == u_mutant.u_upsampler.s3_first);
    assert (u_original.u_upsampler.s3_last == u_mutant.u_upsampler.s3_last);
    assert (u_original.u_upsampler.s3_path == u_mutant.u_upsampler.s3_path);
    assert (u_original.u_upsampler.s3_prod_i == u_mutant.u_upsampler.s3_prod_i);
    assert (u_original.u_upsampler.s3_prod_q == u_mutant.u_upsampler.s3_prod_q);
    assert (u_original.u_upsampler.s4_valid == u_mutant.u_upsampler.s4_valid);
    assert (u_original.u_upsampler.s4_last == u_mutant.u_upsampler.s4_last);
    assert (u_original.u_upsampler.s4_path == u_mutant.u_upsampler.s4_path);
    assert (u_original.u_upsampler.s4_acc_i == u_mutant.u_upsampler.s4_acc_i);
    assert (u_original.u_upsampler.s4_acc_q == u_mutant.u_upsampler.s4_acc_q);
    assert (u_original.u_upsampler.point_valid == u_mutant.u_upsampler.point_valid);
    assert (u_original.u_upsampler.point_i == u_mutant.u_upsampler.point_i);
    assert (u_original.u_upsampler.point_q == u_mutant.u_upsampler.point_q);
  end

  for (genvar p = 0; p < 2; p++) begin : g_path_registers
    always_comb begin
      assert (u_original.g_path[p].delay == u_mutant.g_path[p].delay);
      assert (u_original.g_path[p].gain == u_mutant.g_path[p].gain);
      assert (u_original.g_path[p].step == u_mutant.g_path[p].step);
      assert (u_original.g_path[p].u_delay_line.write_addr == u_mutant.g_path[p].u_delay_line.write_addr);
      assert (u_original.g_path[p].u_delay_line.written == u_mutant.g_path[p].u_delay_line.written);
      assert (u_original.g_path[p].u_delay_line.read_ok_d == u_mutant.g_path[p].u_delay_line.read_ok_d);
      assert (u_original.g_path[p].u_delay_line.delayed_i == u_mutant.g_path[p].u_delay_line.delayed_i);
      assert (u_original.g_path[p].u_delay_line.delayed_q == u_mutant.g_path[p].u_delay_line.delayed_q);
      assert (u_original.g_path[p].u_cmul.prod_ii == u_mutant.g_path[p].u_cmul.prod_ii);
      assert (u_original.g_path[p].u_cmul.prod_qq == u_mutant.g_path[p].u_cmul.prod_qq);
      assert (u_original.g_path[p].u_cmul.prod_iq == u_mutant.g_path[p].u_cmul.prod_iq);
      assert (u_original.g_path[p].u_cmul.prod_qi == u_mutant.g_path[p].u_cmul.prod_qi);
      assert (u_original.g_path[p].u_cmul.result_i == u_mutant.g_path[p].u_cmul.result_i);
      assert (u_original.g_path[p].u_cmul.result_q == u_mutant.g_path[p].u_cmul.result_q);
    end
  end

  // path 0 does not see the mutation at all
  always_comb begin
    assert (u_original.g_path[0].u_interp.since_restart == u_mutant.g_path[0].u_interp.since_restart);
    assert (u_original.g_path[0].u_interp.running == u_mutant.g_path[0].u_interp.running);
    assert (u_original.g_path[0].u_interp.warm == u_mutant.g_path[0].u_interp.warm);
    assert (u_original.g_path[0].u_interp.gain_hold == u_mutant.g_path[0].u_interp.gain_hold);
    assert (u_original.g_path[0].u_interp.gain_used == u_mutant.g_path[0].u_interp.gain_used);
    assert (u_original.g_path[0].u_interp.fraction == u_mutant.g_path[0].u_interp.fraction);
    assert (u_original.g_path[0].u_interp.advance_pending == u_mutant.g_path[0].u_interp.advance_pending);
    assert (u_original.g_path[0].u_interp.filled == u_mutant.g_path[0].u_interp.filled);
    assert (u_original.g_path[0].u_interp.window_i == u_mutant.g_path[0].u_interp.window_i);
    assert (u_original.g_path[0].u_interp.window_q == u_mutant.g_path[0].u_interp.window_q);
    assert (u_original.g_path[0].u_interp.power == u_mutant.g_path[0].u_interp.power);
    assert (u_original.g_path[0].u_interp.operand_i == u_mutant.g_path[0].u_interp.operand_i);
    assert (u_original.g_path[0].u_interp.operand_q == u_mutant.g_path[0].u_interp.operand_q);
    assert (u_original.g_path[0].u_interp.weight_i == u_mutant.g_path[0].u_interp.weight_i);
    assert (u_original.g_path[0].u_interp.weight_q == u_mutant.g_path[0].u_interp.weight_q);
    assert (u_original.g_path[0].u_interp.product_i == u_mutant.g_path[0].u_interp.product_i);
    assert (u_original.g_path[0].u_interp.product_q == u_mutant.g_path[0].u_interp.product_q);
    assert (u_original.g_path[0].u_interp.sum_i == u_mutant.g_path[0].u_interp.sum_i);
    assert (u_original.g_path[0].u_interp.sum_q == u_mutant.g_path[0].u_interp.sum_q);
    assert (u_original.g_path[0].u_interp.interp_i == u_mutant.g_path[0].u_interp.interp_i);
    assert (u_original.g_path[0].u_interp.interp_q == u_mutant.g_path[0].u_interp.interp_q);
    assert (u_original.g_path[0].u_interp.tap_next_i == u_mutant.g_path[0].u_interp.tap_next_i);
    assert (u_original.g_path[0].u_interp.tap_next_q == u_mutant.g_path[0].u_interp.tap_next_q);
    assert (u_original.g_path[0].u_interp.tap_i == u_mutant.g_path[0].u_interp.tap_i);
    assert (u_original.g_path[0].u_interp.tap_q == u_mutant.g_path[0].u_interp.tap_q);
  end

  // Path 1's upsampler counters and interpolator control differ only while
  // it is disabled. The enabling restart clears them in both, and the
  // coefficient row matters only while the MAC is live.
  always_comb begin
    if (enabled) begin
      assert (u_original.u_upsampler.issued[1] == u_mutant.u_upsampler.issued[1]);
      assert (u_original.u_upsampler.returned[1] == u_mutant.u_upsampler.returned[1]);
      assert (u_original.u_upsampler.next_point[1] == u_mutant.u_upsampler.next_point[1]);
      assert (u_original.u_upsampler.loaded[1] == u_mutant.u_upsampler.loaded[1]);
      assert (u_original.g_path[1].u_interp.since_restart == u_mutant.g_path[1].u_interp.since_restart);
      assert (u_original.g_path[1].u_interp.running == u_mutant.g_path[1].u_interp.running);
      assert (u_original.g_path[1].u_interp.warm == u_mutant.g_path[1].u_interp.warm);
      assert (u_original.g_path[1].u_interp.fraction == u_mutant.g_path[1].u_interp.fraction);
      assert (u_original.g_path[1].u_interp.advance_pending == u_mutant.g_path[1].u_interp.advance_pending);
      assert (u_original.g_path[1].u_interp.filled == u_mutant.g_path[1].u_interp.filled);
      assert (u_original.g_path[1].u_interp.tap_i == u_mutant.g_path[1].u_interp.tap_i);
      assert (u_original.g_path[1].u_interp.tap_q == u_mutant.g_path[1].u_interp.tap_q);
    end
    if (u_original.u_upsampler.mac_live) begin
      assert (u_original.u_upsampler.mac_phase == u_mutant.u_upsampler.mac_phase);
    end
  end

  // The extra edge that a mutant restart lets through can change gain_hold,
  // gain_used and power. From the enabling restart on they are reloaded:
  // gain_hold by the first edge in phase T from the restart cycle on,
  // gain_used by the second, and power by the first edge in phase G after
  // the restart cycle. since_restart counts the cycles after it.
  logic [7:0] since;
  logic [7:0] since_t;
  logic [7:0] since_g;

  assign since = u_original.g_path[1].u_interp.since_restart;

  // cycles back to the last edge in phase T and in phase G
  always_comb begin
    case (1'b1)
      u_original.phase[1]: since_t = 8'd1;
      u_original.phase[2]: since_t = 8'd2;
      u_original.phase[3]: since_t = 8'd3;
      default:             since_t = 8'd4;
    endcase
    case (1'b1)
      u_original.phase[2]: since_g = 8'd1;
      u_original.phase[3]: since_g = 8'd2;
      u_original.phase[0]: since_g = 8'd3;
      default:             since_g = 8'd4;
    endcase
  end

  always_comb begin
    if (enabled && since >= since_t - 8'd1) begin
      assert (u_original.g_path[1].u_interp.gain_hold == u_mutant.g_path[1].u_interp.gain_hold);
    end
    if (enabled && since >= since_t + 8'd3) begin
      assert (u_original.g_path[1].u_interp.gain_used == u_mutant.g_path[1].u_interp.gain_used);
    end
    if (enabled && since >= since_g) begin
      assert (u_original.g_path[1].u_interp.power == u_mutant.g_path[1].u_interp.power);
    end
  end

  // Entries below filled hold points written since the restart. The
  // datapath carries only values read from them from these steps of warm
  // on, counted from the first update (warm 9 in the next cycle).
  logic       running;
  logic [3:0] warm;
  logic [2:0] filled;

  assign running = enabled && u_original.g_path[1].u_interp.running;
  assign warm    = u_original.g_path[1].u_interp.warm;
  assign filled  = u_original.g_path[1].u_interp.filled;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (enabled && filled > 3'(k)) begin
        assert (u_original.g_path[1].u_interp.window_i[k] == u_mutant.g_path[1].u_interp.window_i[k]);
        assert (u_original.g_path[1].u_interp.window_q[k] == u_mutant.g_path[1].u_interp.window_q[k]);
      end
    end
    if (running) begin
      assert (u_original.g_path[1].u_interp.operand_i == u_mutant.g_path[1].u_interp.operand_i);
      assert (u_original.g_path[1].u_interp.operand_q == u_mutant.g_path[1].u_interp.operand_q);
    end
    if (running && warm != 4'd6) begin
      assert (u_original.g_path[1].u_interp.weight_i == u_mutant.g_path[1].u_interp.weight_i);
      assert (u_original.g_path[1].u_interp.weight_q == u_mutant.g_path[1].u_interp.weight_q);
    end
    if (running && warm != 4'd9 && warm != 4'd5) begin
      assert (u_original.g_path[1].u_interp.product_i == u_mutant.g_path[1].u_interp.product_i);
      assert (u_original.g_path[1].u_interp.product_q == u_mutant.g_path[1].u_interp.product_q);
    end
    if (running && warm != 4'd9 && warm != 4'd8) begin
      assert (u_original.g_path[1].u_interp.sum_i == u_mutant.g_path[1].u_interp.sum_i);
      assert (u_original.g_path[1].u_interp.sum_q == u_mutant.g_path[1].u_interp.sum_q);
    end
    if (running && warm <= 4'd5) begin
      assert (u_original.g_path[1].u_interp.interp_i == u_mutant.g_path[1].u_interp.interp_i);
      assert (u_original.g_path[1].u_interp.interp_q == u_mutant.g_path[1].u_interp.interp_q);
    end
    if (running && warm == 4'd0) begin
      assert (u_original.g_path[1].u_interp.tap_next_i == u_mutant.g_path[1].u_interp.tap_next_i);
      assert (u_original.g_path[1].u_interp.tap_next_q == u_mutant.g_path[1].u_interp.tap_next_q);
    end
  end

  // Warm counts down from 9 in the cycle after the first update, one phase
  // per step, and the window holds four points from each read to the
  // advance that follows it. The first update comes in the first cycle of
  // slot 6 once since_restart has reached 150, so it stops at 166 at most.
  logic [3:0] warm_phase;
  logic [3:0] slots_to_first;

  assign slots_to_first = 4'd6 - u_original.slot;

  always_comb begin
    case (warm[1:0])
      2'd1:    warm_phase = 4'b1000;
      2'd0:    warm_phase = 4'b0001;
      2'd3:    warm_phase = 4'b0010;
      default: warm_phase = 4'b0100;
    endcase
  end

  always_comb begin
    if (enabled) begin
      assert (warm <= 4'd9);
      assert (warm == 4'd0 || u_original.g_path[1].u_interp.running);
      assert (!u_original.g_path[1].u_interp.advance_pending || u_original.g_path[1].u_interp.running);
      assert (filled <= 3'd6);
      assert (!u_original.g_path[1].u_interp.running || (since >= 8'd151 && since <= 8'd166));
      assert (u_original.g_path[1].u_interp.running || since < 8'd150 ||
              since - 8'd150 + {4'd0, slots_to_first} <= 8'd15);
    end
    if (running && warm != 4'd0) begin
      assert (u_original.phase == warm_phase);
    end
    if (running && !u_original.phase[2]) begin
      assert (filled >= 3'd4);
    end
  end
