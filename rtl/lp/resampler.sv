// ---------------------------------------------------------------------------
// resampler.sv   Elastic buffer, phase accumulator and Farrow resampler
// ---------------------------------------------------------------------------
module resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [11:0] word_i,
  input  logic [11:0] word_q,

  input  logic [31:0] ratio,
  input  logic        ratio_written,

  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        error_pulse
);

  localparam int                DEPTH     = 16;
  localparam logic signed [6:0] AHEAD_MAX = 7'sd15;
  localparam logic signed [6:0] AHEAD_MIN = -7'sd32;
  localparam logic [31:0]       ONE_THIRD = 32'd10923;
  localparam logic [31:0]       HALF_LSB  = 32'd32768;

  // ---------------------------------------------------------------------------
  // Arrival control
  // ---------------------------------------------------------------------------

  // ahead = words received less the accumulator's word index n. The window of
  // the output now in the accumulator starts at n - 1, so ahead = 15 means the
  // buffer is full. Falling 32 words behind declares the input lost until
  // reset, which keeps ahead bounded.
  logic signed [6:0] ahead;
  logic              lost;
  logic              lost_now;
  logic              accept;
  logic              overrun;
  logic              carry;

  assign lost_now = lost || (ahead <= AHEAD_MIN);
  assign accept = word_valid && !lost_now && (ahead < AHEAD_MAX);
  assign overrun = word_valid && !lost_now && (ahead >= AHEAD_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= 7'sd0;
      lost  <= 1'b0;
    end else begin
      a_buffer_bound : assert (ahead <= AHEAD_MAX);
      lost <= lost_now;
      if (!lost_now) begin
        ahead <= ahead + 7'(accept) - 7'(carry);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------------------

  logic [3:0]             write_slot;
  logic [DEPTH-1:0][23:0] buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 4'd0;
    end else if (accept) begin
      write_slot <= write_slot + 4'd1;
    end
  end

  // One gate per entry, which is clocked only when a word is written to it.
  // Every gate in this module is open during reset, because a random start
  // can hold rst_n low with no falling edge to clear its bank.
  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      ((accept && write_slot == 4'(s)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer[s] <= 24'd0;
      end else begin
        buffer[s] <= {word_q, word_i};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  // The accumulator starts three cycles after the first word reaches the pin
  // register, so that the window never waits for a punctual word at any ratio.
  logic started;
  logic started_d;
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      started_d <= 1'b0;
      running   <= 1'b0;
    end else begin
      started   <= started || accept;
      started_d <= started;
      running   <= started_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------

  // The ratio takes one more register, so that the neighbor can apply a new
  // ratio from the cycle after it sent the last byte of its packet. It loads
  // only in the cycle after the decoder's copy was written, which gives it
  // the same value in every cycle as a copy loaded on every edge.
  logic [31:0] step_ratio;
  logic        ratio_clk;

  clock_gate u_gate_step_ratio (
    .clk         (clk),
    .enable      (ratio_written || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_ratio <= 32'h4000_0000;
    end else begin
      step_ratio <= ratio;
    end
  end

  logic [29:0] phase;
  logic [31:0] phase_sum;
  logic [3:0]  read_slot;

  assign phase_sum = {2'b00, phase} + step_ratio;
  assign carry = running && phase_sum[30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 30'd0;
      read_slot <= 4'd0;
    end else if (running) begin
      a_single_carry : assert (!phase_sum[31]);
      phase     <= phase_sum[29:0];
      read_slot <= read_slot + 4'(carry);
    end
  end

  // ---------------------------------------------------------------------------
  // Powers of the fraction
  // ---------------------------------------------------------------------------

  // p1 = mu/3, p2 = mu^2/3, p3 = mu^3/3 in U0.16, each product rounded
  logic [15:0] mu;
  logic [15:0] square_next;
  logic [15:0] mu_d1;
  logic [15:0] mu_d2;
  logic [15:0] square;
  logic [15:0] square_d;
  logic [15:0] cube_next;
  logic [15:0] cube;

  assign mu = phase[29:14];
  assign square_next = 16'((32'(mu) * 32'(mu) + HALF_LSB) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= 16'd0;
      mu_d1  <= 16'd0;
    end else begin
      square <= square_next;
      mu_d1  <= mu;
    end
  end

  assign cube_next = 16'((32'(square) * 32'(mu_d1) + HALF_LSB) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube     <= 16'd0;
      square_d <= 16'd0;
      mu_d2    <= 16'd0;
    end else begin
      cube     <= cube_next;
      square_d <= square;
      mu_d2    <= mu_d1;
    end
  end

  logic [13:0] third_1;
  logic [13:0] third_2;
  logic [13:0] third_3;
  logic [13:0] p1;
  logic [13:0] p2;
  logic [13:0] p3;

  assign third_1 = 14'((32'(mu_d2) * ONE_THIRD + HALF_LSB) >> 16);
  assign third_2 = 14'((32'(square_d) * ONE_THIRD + HALF_LSB) >> 16);
  assign third_3 = 14'((32'(cube) * ONE_THIRD + HALF_LSB) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1 <= 14'd0;
      p2 <= 14'd0;
      p3 <= 14'd0;
    end else begin
      p1 <= third_1;
      p2 <= third_2;
      p3 <= third_3;
    end
  end

  // ---------------------------------------------------------------------------
  // Window pre-select
  // ---------------------------------------------------------------------------

  // reach = words received by the next cycle less n. Window word j (index
  // n - 1 + j) is in the buffer if j <= reach, or in the pin register now if
  // j = reach + 1. While n = 0 the word before the first reads slot 15, which
  // still holds its reset value of zero, because the overrun rule refuses
  // word 15 until n = 1.
  logic signed [6:0] reach;
  logic              select_valid;
  logic signed [6:0] select_reach;
  logic [3:0]        select_slot;
  logic              select_lost;

  assign reach = ahead + 7'(accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_reach <= 7'sd0;
      select_slot  <= 4'd0;
      select_lost  <= 1'b0;
    end else begin
      select_valid <= running;
      select_reach <= reach;
      select_slot  <= read_slot;
      select_lost  <= lost_now;
    end
  end

  logic signed [6:0] next_reach;
  logic [23:0]       pick_word    [4];
  logic              pick_present [4];
  logic              pick_next    [4];

  assign next_reach = select_reach + 7'(accept);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (!select_lost && select_reach >= 7'(j)) begin
        pick_word[j]    = buffer[select_slot + 4'(j) - 4'd1];
        pick_present[j] = 1'b1;
        pick_next[j]    = 1'b0;
      end else if (accept && select_reach == 7'(j - 1)) begin
        pick_word[j]    = {word_q, word_i};
        pick_present[j] = 1'b1;
        pick_next[j]    = 1'b0;
      end else begin
        pick_word[j]    = 24'd0;
        pick_present[j] = 1'b0;
        pick_next[j]    = !select_lost && (next_reach == 7'(j - 1));
      end
    end
  end

  logic        window_valid;
  logic [23:0] window_word    [4];
  logic        window_present [4];
  logic        window_next    [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        window_word[j]    <= 24'd0;
        window_present[j] <= 1'b0;
        window_next[j]    <= 1'b0;
      end
    end else begin
      window_valid <= select_valid;
      for (int j = 0; j < 4; j++) begin
        window_word[j]    <= pick_word[j];
        window_present[j] <= pick_present[j];
        window_next[j]    <= pick_next[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient stage window
  // ---------------------------------------------------------------------------

  // A word that has not arrived reads as zero and is an underrun. The word in
  // the pin register now is taken straight from it.
  logic [23:0] tap_word [4];
  logic [3:0]  tap_missing;
  logic        underrun;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (window_present[j]) begin
        tap_word[j]    = window_word[j];
        tap_missing[j] = 1'b0;
      end else if (accept && window_next[j]) begin
        tap_word[j]    = {word_q, word_i};
        tap_missing[j] = 1'b0;
      end else begin
        tap_word[j]    = 24'd0;
        tap_missing[j] = 1'b1;
      end
    end
  end

  assign underrun = window_valid && (tap_missing != 4'd0);

  // ---------------------------------------------------------------------------
  // Farrow datapaths
  // ---------------------------------------------------------------------------

  logic signed [15:0] farrow_i;
  logic signed [15:0] farrow_q;

  farrow u_farrow_i (
    .clk   (clk),
    .rst_n (rst_n),
    .xm    (tap_word[0][11:0]),
    .x0    (tap_word[1][11:0]),
    .x1    (tap_word[2][11:0]),
    .x2    (tap_word[3][11:0]),
    .p1    (p1),
    .p2    (p2),
    .p3    (p3),
    .y     (farrow_i)
  );

  farrow u_farrow_q (
    .clk   (clk),
    .rst_n (rst_n),
    .xm    (tap_word[0][23:12]),
    .x0    (tap_word[1][23:12]),
    .x1    (tap_word[2][23:12]),
    .x2    (tap_word[3][23:12]),
    .p1    (p1),
    .p2    (p2),
    .p3    (p3),
    .y     (farrow_q)
  );

  assign out_i = farrow_i;
  assign out_q = farrow_q;

  // ---------------------------------------------------------------------------
  // Output valid and errors
  // ---------------------------------------------------------------------------

  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      out_valid     <= 1'b0;
      error_pulse   <= 1'b0;
    end else begin
      a_output_every_cycle : assert (!out_valid || sum_valid);
      product_valid <= window_valid;
      sum_valid     <= product_valid;
      out_valid     <= sum_valid;
      error_pulse   <= overrun || underrun;
    end
  end

endmodule
