// ---------------------------------------------------------------------------
// pathgroup_gates.sv   Clock gate properties of the partition
// ---------------------------------------------------------------------------

// Bound into the upsampler, one instance per partition, and reaching the
// partition's signals by upward names. A bind into the partition's own
// module would not elaborate in the mutant runs, which simulate that module
// as a flat netlist without these names.
module pathgroup_gates #(
  parameter int PATHS = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [PATHS-1:0] restart,
  input logic [PATHS-1:0] enable,
  input logic [PATHS-1:0] read_grant,
  input logic [PATHS-1:0] read_return,
  input logic             decide,
  input logic             next_half,
  input logic             go
);

  localparam logic [2:0] TARGET_DELAY  = 3'd1;
  localparam logic [2:0] TARGET_GAIN   = 3'd2;
  localparam logic [2:0] TARGET_ENABLE = 3'd3;
  localparam logic [2:0] TARGET_STEP   = 3'd4;

  // Nothing holds from a random start until the local reset has been seen.
  logic reset_seen;
  logic active;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign active = reset_seen && rst_n;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic         config_write;
    logic         take;
    logic         point_load;
    logic         tap_load;
    logic [255:0] window;

    assign config_write = pathgroup.path_hit[p];
    assign take         = read_return[p] && enable[p];
    assign point_load   = restart[p] || (decide && next_half == p[0] && go);
    assign tap_load     = pathgroup.g_path[p].u_interp.restart
                          || (pathgroup.g_path[p].u_interp.running
                              && pathgroup.g_path[p].u_interp.warm == 4'd0
                              && pathgroup.g_path[p].u_interp.phase_third);

    for (genvar j = 0; j < 8; j++) begin : g_word
      assign window[32 * j +: 32] = poly_upsampler.g_path[p].window[j];
    end

    // ---- path registers ----------------------------------------------------
    gate_check u_gate_config (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (config_write),
      .source_clk  (pathgroup.g_path[p].u_gate_config.clk),
      .enable      (pathgroup.g_path[p].u_gate_config.enable),
      .test_enable (pathgroup.g_path[p].u_gate_config.test_enable),
      .gated_clk   (pathgroup.g_path[p].u_gate_config.gated_clk)
    );

    held_check #(.WIDTH (1)) u_path_enable (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (config_write && pathgroup.cfg_target == TARGET_ENABLE),
      .value   (pathgroup.g_path[p].path_enable)
    );

    held_check #(.WIDTH (8)) u_delay (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (config_write && pathgroup.cfg_target == TARGET_DELAY),
      .value   (pathgroup.g_path[p].delay)
    );

    held_check #(.WIDTH (16)) u_gain (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (config_write && pathgroup.cfg_target == TARGET_GAIN),
      .value   (pathgroup.g_path[p].gain)
    );

    held_check #(.WIDTH (16)) u_step (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (config_write && pathgroup.cfg_target == TARGET_STEP),
      .value   (pathgroup.g_path[p].step)
    );

    // ---- upsampler window and counters -------------------------------------
    gate_check u_gate_window (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (take),
      .source_clk  (poly_upsampler.g_path[p].u_gate_window.clk),
      .enable      (poly_upsampler.g_path[p].u_gate_window.enable),
      .test_enable (poly_upsampler.g_path[p].u_gate_window.test_enable),
      .gated_clk   (poly_upsampler.g_path[p].u_gate_window.gated_clk)
    );

    held_check #(.WIDTH (256)) u_window (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (take),
      .value   (window)
    );

    gate_check u_gate_point (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (point_load),
      .source_clk  (poly_upsampler.g_point[p].u_gate_point.clk),
      .enable      (poly_upsampler.g_point[p].u_gate_point.enable),
      .test_enable (poly_upsampler.g_point[p].u_gate_point.test_enable),
      .gated_clk   (poly_upsampler.g_point[p].u_gate_point.gated_clk)
    );

    held_check #(.WIDTH (13)) u_next_point (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (point_load),
      .value   (poly_upsampler.g_point[p].point_count)
    );

    gate_check u_gate_issued (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (restart[p] || read_grant[p]),
      .source_clk  (poly_upsampler.g_path[p].u_gate_issued.clk),
      .enable      (poly_upsampler.g_path[p].u_gate_issued.enable),
      .test_enable (poly_upsampler.g_path[p].u_gate_issued.test_enable),
      .gated_clk   (poly_upsampler.g_path[p].u_gate_issued.gated_clk)
    );

    held_check #(.WIDTH (8)) u_issued (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (restart[p] || read_grant[p]),
      .value   (poly_upsampler.g_path[p].issued_count)
    );

    gate_check u_gate_returned (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (restart[p] || take),
      .source_clk  (poly_upsampler.g_path[p].u_gate_returned.clk),
      .enable      (poly_upsampler.g_path[p].u_gate_returned.enable),
      .test_enable (poly_upsampler.g_path[p].u_gate_returned.test_enable),
      .gated_clk   (poly_upsampler.g_path[p].u_gate_returned.gated_clk)
    );

    held_check #(.WIDTH (9)) u_returned (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (restart[p] || take),
      .value   ({poly_upsampler.g_path[p].returned_count, poly_upsampler.g_path[p].window_loaded})
    );

    // ---- interpolator, below the path's datapath gate ----------------------
    gate_check u_gate_tap (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (tap_load),
      .source_clk  (pathgroup.g_path[p].u_interp.u_gate_tap.clk),
      .enable      (pathgroup.g_path[p].u_interp.u_gate_tap.enable),
      .test_enable (pathgroup.g_path[p].u_interp.u_gate_tap.test_enable),
      .gated_clk   (pathgroup.g_path[p].u_interp.u_gate_tap.gated_clk)
    );

    held_check #(.WIDTH (32)) u_tap (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (tap_load),
      .value   ({pathgroup.g_path[p].u_interp.tap_i, pathgroup.g_path[p].u_interp.tap_q})
    );

    gate_check u_gate_tap_next (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (pathgroup.g_path[p].u_interp.phase_second),
      .source_clk  (pathgroup.g_path[p].u_interp.u_gate_tap_next.clk),
      .enable      (pathgroup.g_path[p].u_interp.u_gate_tap_next.enable),
      .test_enable (pathgroup.g_path[p].u_interp.u_gate_tap_next.test_enable),
      .gated_clk   (pathgroup.g_path[p].u_interp.u_gate_tap_next.gated_clk)
    );

    held_check #(.WIDTH (32)) u_tap_next (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (pathgroup.g_path[p].u_interp.phase_second),
      .value   ({pathgroup.g_path[p].u_interp.tap_next_i, pathgroup.g_path[p].u_interp.tap_next_q})
    );

    gate_check u_gate_gain (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (pathgroup.g_path[p].u_interp.phase_third),
      .source_clk  (pathgroup.g_path[p].u_interp.u_gate_gain.clk),
      .enable      (pathgroup.g_path[p].u_interp.u_gate_gain.enable),
      .test_enable (pathgroup.g_path[p].u_interp.u_gate_gain.test_enable),
      .gated_clk   (pathgroup.g_path[p].u_interp.u_gate_gain.gated_clk)
    );

    held_check #(.WIDTH (32)) u_gain_used (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (pathgroup.g_path[p].u_interp.phase_third),
      .value   ({pathgroup.g_path[p].u_interp.gain_hold, pathgroup.g_path[p].u_interp.gain_used})
    );
  end

endmodule

bind poly_upsampler pathgroup_gates #(
  .PATHS (PATHS)
) u_gate_properties (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .restart     (restart),
  .enable      (enable),
  .read_grant  (read_grant),
  .read_return (read_return),
  .decide      (decide),
  .next_half   (next_half),
  .go          (go)
);
