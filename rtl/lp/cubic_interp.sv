// ---------------------------------------------------------------------------
// cubic_interp.sv   Fading position, cubic interpolation and path gain
// ---------------------------------------------------------------------------
module cubic_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               partition_rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic [3:0]         slot,
  input  logic [3:0]         phase,
  input  logic [15:0]        step,
  input  logic [15:0]        gain,
  input  logic               point_valid,
  input  logic signed [15:0] point_i,
  input  logic signed [15:0] point_q,
  output logic               point_room,
  output logic signed [15:0] tap_i,
  output logic signed [15:0] tap_q
);

  // Update n reads its window in cycle u_n - 10 and loads the tap register at
  // the end of u_n, with u_0 the first slot-0 cycle at least 160 after enable.
  localparam logic [7:0] STARTUP    = 8'd150;
  localparam logic [3:0] FIRST_SLOT = 4'd6;
  localparam int         WINDOW     = 6;

  // phases of the four-cycle update period, from the one-hot cycle mod 4
  logic phase_read;
  logic phase_second;
  logic phase_third;
  logic phase_gain;

  assign phase_read   = phase[2];
  assign phase_second = phase[3];
  assign phase_third  = phase[0];
  assign phase_gain   = phase[1];

  // ==========================================================================
  // Update schedule
  // ==========================================================================

  logic [7:0] since_restart;
  logic       running;
  logic       first_update;
  logic       update;
  logic [3:0] warm;

  assign first_update = !running && slot == FIRST_SLOT && since_restart >= STARTUP;
  assign update       = first_update || (running && phase_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_restart <= '0;
      running       <= 1'b0;
      warm          <= '0;
    end else if (restart) begin
      since_restart <= '0;
      running       <= 1'b0;
      warm          <= '0;
    end else begin
      if (!running) begin
        since_restart <= since_restart + 8'd1;
      end
      if (first_update) begin
        running <= 1'b1;
        warm    <= 4'd9;
      end else if (warm != 4'd0) begin
        warm <= warm - 4'd1;
      end
    end
  end

  // gain is taken with the step, 8 cycles ahead of the tap update
  logic [15:0] gain_hold;
  logic [15:0] gain_used;
  logic        gain_clk;

  clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (phase_third || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_hold <= '0;
      gain_used <= '0;
    end else begin
      gain_hold <= gain;
      gain_used <= gain_hold;
    end
  end

  // ==========================================================================
  // Fading position
  // ==========================================================================

  // Only the fraction is kept. A carry moves the point window on by one
  // point, and the window stands for the point index.
  logic [15:0] fraction;
  logic [16:0] fraction_sum;
  logic        advance;
  logic        advance_pending;

  assign fraction_sum = {1'b0, fraction} + {1'b0, step};

  // a step above 1/4 point per update would outrun the upsampler
  step_in_range : assert property (@(posedge clk) !rst_n || !partition_rst_n || step <= 16'h4000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction        <= '0;
      advance_pending <= 1'b0;
    end else if (restart) begin
      fraction        <= '0;
      advance_pending <= 1'b0;
    end else if (running && phase_third) begin
      fraction        <= fraction_sum[15:0];
      advance_pending <= fraction_sum[16];
    end
  end

  // ==========================================================================
  // Point window, entry 0 holding u[m]
  // ==========================================================================

  logic signed [15:0] window_i [WINDOW];
  logic signed [15:0] window_q [WINDOW];
  logic [2:0]         filled;
  logic [2:0]         insert_at;

  // the window moves on after the last coefficient has been taken from it
  assign advance    = phase_gain && advance_pending;
  assign insert_at  = filled - 3'(advance);
  assign point_room = filled < 3'(WINDOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (restart) begin
      filled <= '0;
    end else begin
      filled <= insert_at + 3'(point_valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < WINDOW; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < WINDOW; k++) begin
        if (point_valid && insert_at == 3'(k)) begin
          window_i[k] <= point_i;
          window_q[k] <= point_q;
        end else if (advance && k < WINDOW - 1) begin
          window_i[k] <= window_i[k + 1];
          window_q[k] <= window_q[k + 1];
        end
      end
    end
  end

  // every update finds its four points, and no point arrives without room
  window_complete : assert property (@(posedge clk) !rst_n || !partition_rst_n || !update || filled >= 3'd4);
  window_no_overflow : assert property (@(posedge clk) !rst_n || !partition_rst_n || !point_valid || insert_at < 3'(WINDOW));
  no_point_at_restart : assert property (@(posedge clk) !rst_n || !partition_rst_n || !restart || !point_valid);

  // ==========================================================================
  // Powers of the fraction: one register holds f, q2 and q3 in turn, and
  // p1 to p3 go straight to the product operand
  // ==========================================================================

  logic [15:0] power;
  logic [15:0] power_next;
  logic [13:0] sixth;

  assign power_next = 16'((32'(power) * 32'(fraction) + 32'd32768) >> 16);

  // 10923 is 1/6 in U0.16
  assign sixth = 14'((32'(power) * 32'd10923 + 32'd32768) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else if (phase_gain) begin
      power <= fraction;
    end else if (phase_read || phase_second) begin
      power <= power_next;
    end
  end

  // ==========================================================================
  // Product operands: a1, a2, a3 against p1, p2, p3, then the gain against v
  // ==========================================================================

  // a1 is loaded as the window is read, a2 and a3 in the next two cycles
  logic signed [19:0] coef_i;
  logic signed [19:0] coef_q;

  lagrange_coef u_coef_i (
    .select_a1 (phase_read),
    .select_a2 (phase_second),
    .select_a3 (phase_third),
    .xm        (window_i[0]),
    .x0        (window_i[1]),
    .x1        (window_i[2]),
    .x2        (window_i[3]),
    .coef      (coef_i)
  );

  lagrange_coef u_coef_q (
    .select_a1 (phase_read),
    .select_a2 (phase_second),
    .select_a3 (phase_third),
    .xm        (window_q[0]),
    .x0        (window_q[1]),
    .x1        (window_q[2]),
    .x2        (window_q[3]),
    .coef      (coef_q)
  );

  logic signed [19:0] operand_i;
  logic signed [19:0] operand_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [20:0] interp_i;
  logic signed [20:0] interp_q;
  logic signed [15:0] interp_sat_i;
  logic signed [15:0] interp_sat_q;

  // v is saturated on its way to the gain product, three cycles after its sum
  always_comb begin
    if (interp_i > 21'sd32767) begin
      interp_sat_i = 16'sd32767;
    end else if (interp_i < -21'sd32767) begin
      interp_sat_i = -16'sd32767;
    end else begin
      interp_sat_i = interp_i[15:0];
    end
    if (interp_q > 21'sd32767) begin
      interp_sat_q = 16'sd32767;
    end else if (interp_q < -21'sd32767) begin
      interp_sat_q = -16'sd32767;
    end else begin
      interp_sat_q = interp_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
      weight_i  <= '0;
      weight_q  <= '0;
    end else begin
      if (phase_gain) begin
        operand_i <= {4'b0000, gain_used};
        operand_q <= {4'b0000, gain_used};
        weight_i  <= interp_sat_i;
        weight_q  <= interp_sat_q;
      end else begin
        operand_i <= coef_i;
        operand_q <= coef_q;
        weight_i  <= {2'b00, sixth};
        weight_q  <= {2'b00, sixth};
      end
    end
  end

  // ==========================================================================
  // Products and sum: a1p1, a2p2, a3p3 accumulate onto x0
  // ==========================================================================

  // |a| * p < 2^32 and |v| * g < 2^31, so 34 bits hold every product and 35
  // bits the sum
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [34:0] base_i;
  logic signed [34:0] base_q;
  logic signed [34:0] sum_next_i;
  logic signed [34:0] sum_next_q;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= operand_i * weight_i;
      product_q <= operand_q * weight_q;
    end
  end

  // x0 is still entry 1 of the window when the first product is added, and
  // the rounding half fills its empty bit 15
  assign base_i     = phase_third ? (35'(window_i[1]) <<< 16) + 35'sd32768 : sum_i;
  assign base_q     = phase_third ? (35'(window_q[1]) <<< 16) + 35'sd32768 : sum_q;
  assign sum_next_i = base_i + 35'(product_i);
  assign sum_next_q = base_q + 35'(product_q);
  assign rounded_i  = 21'(sum_next_i >>> 16);
  assign rounded_q  = 21'(sum_next_q >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (phase_third || phase_gain) begin
      sum_i <= sum_next_i;
      sum_q <= sum_next_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_i <= '0;
      interp_q <= '0;
    end else if (phase_read) begin
      interp_i <= rounded_i;
      interp_q <= rounded_q;
    end
  end

  // ==========================================================================
  // Tap register
  // ==========================================================================

  // rounding by 15 bits only adds bit 14 of the product
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic signed [15:0] tap_next_i;
  logic signed [15:0] tap_next_q;
  logic               tap_next_clk;
  logic               tap_clk;

  assign scaled_i = 21'(product_i >>> 15) + 21'(product_i[14]);
  assign scaled_q = 21'(product_q >>> 15) + 21'(product_q[14]);

  clock_gate u_gate_tap_next (
    .clk         (clk),
    .enable      (phase_second || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_next_clk)
  );

  // The tap is finished a cycle early and only copied into the tap register,
  // which sits by the complex multiplier, so the long wire gets a whole cycle.
  always_ff @(posedge tap_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_next_i <= '0;
      tap_next_q <= '0;
    end else begin
      if (scaled_i > 21'sd32767) begin
        tap_next_i <= 16'sd32767;
      end else if (scaled_i < -21'sd32767) begin
        tap_next_i <= -16'sd32767;
      end else begin
        tap_next_i <= scaled_i[15:0];
      end
      if (scaled_q > 21'sd32767) begin
        tap_next_q <= 16'sd32767;
      end else if (scaled_q < -21'sd32767) begin
        tap_next_q <= -16'sd32767;
      end else begin
        tap_next_q <= scaled_q[15:0];
      end
    end
  end

  clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (restart || (running && warm == 4'd0 && phase_third) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i <= '0;
      tap_q <= '0;
    end else if (restart) begin
      tap_i <= '0;
      tap_q <= '0;
    end else begin
      tap_i <= tap_next_i;
      tap_q <= tap_next_q;
    end
  end

endmodule
