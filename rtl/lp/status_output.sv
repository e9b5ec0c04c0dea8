// ---------------------------------------------------------------------------
// status_output.sv   DAC ready and sticky error pin registers
// ---------------------------------------------------------------------------
module status_output (
  input  logic clk,
  input  logic rst_n,

  input  logic lane_ready,
  input  logic lane_error,
  input  logic lane_clear,

  output logic st_dac_ready,
  output logic st_error
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_dac_ready <= 1'b0;
      st_error     <= 1'b0;
    end else begin
      st_dac_ready <= lane_ready;
      st_error     <= (st_error && !lane_clear) || lane_error;
    end
  end

endmodule
