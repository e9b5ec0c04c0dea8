// ---------------------------------------------------------------------------
// status_source.sv   Status lane launch register in the north region
// ---------------------------------------------------------------------------
module status_source (
  input  logic clk,
  input  logic rst_n,

  input  logic ready_sync,
  input  logic decoder_error,
  input  logic resampler_error,
  input  logic decoder_clear,

  output logic lane_ready,
  output logic lane_error,
  output logic lane_clear
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
      lane_error <= 1'b0;
      lane_clear <= 1'b0;
    end else begin
      lane_ready <= ready_sync;
      lane_error <= decoder_error || resampler_error;
      lane_clear <= decoder_clear;
    end
  end

endmodule
