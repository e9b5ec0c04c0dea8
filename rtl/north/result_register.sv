// ---------------------------------------------------------------------------
// result_register.sv   Result lane register ahead of the path sum
// ---------------------------------------------------------------------------
module result_register #(
  parameter int PATHS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            lane_valid,
  input  logic [4*PATHS*16-1:0] lane_i,
  input  logic [4*PATHS*16-1:0] lane_q,

  output logic [3:0]            rs_valid,
  output logic [4*PATHS*16-1:0] rs_i,
  output logic [4*PATHS*16-1:0] rs_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 4'h0;
      rs_i     <= '0;
      rs_q     <= '0;
    end else begin
      rs_valid <= lane_valid;
      rs_i     <= lane_i;
      rs_q     <= lane_q;
    end
  end

endmodule
