// ---------------------------------------------------------------------------
// link_register.sv   Input word register in the north region
// ---------------------------------------------------------------------------
module link_register (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_valid,
  input  logic [11:0] lane_i,
  input  logic [11:0] lane_q,
  input  logic [7:0]  lane_cfg,
  input  logic        lane_sop,

  output logic        word_valid,
  output logic [11:0] word_i,
  output logic [11:0] word_q,
  output logic [7:0]  word_cfg,
  output logic        word_sop
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_i     <= 12'd0;
      word_q     <= 12'd0;
      word_cfg   <= 8'd0;
      word_sop   <= 1'b0;
    end else begin
      word_valid <= lane_valid;
      word_i     <= lane_i;
      word_q     <= lane_q;
      word_cfg   <= lane_cfg;
      word_sop   <= lane_sop;
    end
  end

endmodule
