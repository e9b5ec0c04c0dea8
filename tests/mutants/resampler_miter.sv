// ---------------------------------------------------------------------------
// resampler_miter.sv   Resampler against one of its mutants
// ---------------------------------------------------------------------------
module resampler_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [11:0] word_i,
  input  logic [11:0] word_q,
  input  logic [31:0] ratio
);

  logic        original_valid;
  logic [15:0] original_i;
  logic [15:0] original_q;
  logic        original_error;
  logic        mutant_valid;
  logic [15:0] mutant_i;
  logic [15:0] mutant_q;
  logic        mutant_error;

  resampler u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_i      (word_i),
    .word_q      (word_q),
    .ratio       (ratio),
    .out_valid   (original_valid),
    .out_i       (original_i),
    .out_q       (original_q),
    .error_pulse (original_error)
  );

  resampler_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_i      (word_i),
    .word_q      (word_q),
    .ratio       (ratio),
    .out_valid   (mutant_valid),
    .out_i       (mutant_i),
    .out_q       (mutant_q),
    .error_pulse (mutant_error)
  );

  // Both copies start in reset, then take any inputs
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Every output in every cycle
  always_comb begin
    assert ({original_valid, original_i, original_q, original_error} ==
            {mutant_valid, mutant_i, mutant_q, mutant_error});
  end

endmodule
