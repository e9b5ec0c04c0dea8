// ---------------------------------------------------------------------------
// path_sum.sv   Sum of all paths and DAC data register
// ---------------------------------------------------------------------------
module path_sum #(
  parameter int PATHS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                rs_valid,
  input  logic [4*PATHS*16-1:0]     rs_i,
  input  logic [4*PATHS*16-1:0]     rs_q,
  input  logic                      ready_sync,

  output logic                      dac_valid,
  output logic [13:0]               dac_data_i,
  output logic [13:0]               dac_data_q
);

  localparam int                 TERMS    = 4 * PATHS;
  localparam logic signed [19:0] DATA_MAX = 20'sd8191;
  localparam logic signed [19:0] DATA_MIN = -20'sd8191;

  // ---------------------------------------------------------------------------
  // Sum of all paths
  // ---------------------------------------------------------------------------

  logic signed [15:0] path_i [TERMS];
  logic signed [15:0] path_q [TERMS];
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic [3:0]         sum_valid;

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      path_i[t] = rs_i[t*16 +: 16];
      path_q[t] = rs_q[t*16 +: 16];
    end
  end

  if (TERMS <= 4) begin : g_direct

    // the rounding constant rides in the adder tree
    always_comb begin
      sum_i = 20'sd2;
      sum_q = 20'sd2;
      for (int t = 0; t < TERMS; t++) begin
        sum_i = sum_i + 20'(path_i[t]);
        sum_q = sum_q + 20'(path_q[t]);
      end
    end

    assign sum_valid = rs_valid;

  end else begin : g_split

    // More than four terms do not fit one cycle after the hop from the last
    // partition, so two half sums are registered first. The rounding constant
    // rides in the lower half.
    localparam int HALF = TERMS / 2;

    logic signed [19:0] half_i [2];
    logic signed [19:0] half_q [2];
    logic signed [19:0] next_i [2];
    logic signed [19:0] next_q [2];
    logic [3:0]         half_valid;

    always_comb begin
      next_i[0] = 20'sd2;
      next_q[0] = 20'sd2;
      next_i[1] = 20'sd0;
      next_q[1] = 20'sd0;
      for (int t = 0; t < TERMS; t++) begin
        next_i[t / HALF] = next_i[t / HALF] + 20'(path_i[t]);
        next_q[t / HALF] = next_q[t / HALF] + 20'(path_q[t]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_valid <= 4'h0;
        half_i     <= '{default: '0};
        half_q     <= '{default: '0};
      end else begin
        half_valid <= rs_valid;
        half_i     <= next_i;
        half_q     <= next_q;
      end
    end

    assign sum_i     = half_i[0] + half_i[1];
    assign sum_q     = half_q[0] + half_q[1];
    assign sum_valid = half_valid;

  end

  // ---------------------------------------------------------------------------
  // Round and saturate to 14 bits
  // ---------------------------------------------------------------------------

  logic signed [19:0] quarter_i;
  logic signed [19:0] quarter_q;
  logic [13:0]        limit_i;
  logic [13:0]        limit_q;

  assign quarter_i = sum_i >>> 2;
  assign quarter_q = sum_q >>> 2;

  always_comb begin
    if (quarter_i > DATA_MAX) begin
      limit_i = 14'(DATA_MAX);
    end else if (quarter_i < DATA_MIN) begin
      limit_i = 14'(DATA_MIN);
    end else begin
      limit_i = 14'(quarter_i);
    end
  end

  always_comb begin
    if (quarter_q > DATA_MAX) begin
      limit_q = 14'(DATA_MAX);
    end else if (quarter_q < DATA_MIN) begin
      limit_q = 14'(DATA_MIN);
    end else begin
      limit_q = 14'(quarter_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Macro data register
  // ---------------------------------------------------------------------------

  logic word_valid;

  assign word_valid = (sum_valid == 4'hF) && ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid  <= 1'b0;
      dac_data_i <= 14'd0;
      dac_data_q <= 14'd0;
    end else begin
      a_slots_aligned : assert ((sum_valid == 4'h0) || (sum_valid == 4'hF));
      dac_valid  <= word_valid;
      dac_data_i <= word_valid ? limit_i : 14'd0;
      dac_data_q <= word_valid ? limit_q : 14'd0;
    end
  end

endmodule
