// ---------------------------------------------------------------------------
// lane_rules.sv   Legal partition inputs, as formal assumptions
// ---------------------------------------------------------------------------
module lane_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_path,
  input  logic [2:0]  cfg_target,
  input  logic [31:0] cfg_data
);

  localparam logic [2:0] TARGET_TRAJ   = 3'd0;
  localparam logic [2:0] TARGET_DELAY  = 3'd1;
  localparam logic [2:0] TARGET_GAIN   = 3'd2;
  localparam logic [2:0] TARGET_ENABLE = 3'd3;
  localparam logic [2:0] TARGET_STEP   = 3'd4;
  localparam logic [2:0] TARGET_COEF   = 3'd5;

  // The first cycle is a reset cycle. rst_n is free after that, as in a
  // reset in mid-traffic.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A lane write is the last byte of its packet, so it comes at least as
  // many cycles after the previous write as its packet has bytes.
  logic [2:0] since_write = 3'd7;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      since_write <= 3'd1;
    end else if (since_write != 3'd7) begin
      since_write <= since_write + 3'd1;
    end
  end

  logic [2:0] packet_bytes;

  always_comb begin
    case (cfg_target)
      TARGET_TRAJ:   packet_bytes = 3'd6;
      TARGET_DELAY:  packet_bytes = 3'd2;
      TARGET_GAIN:   packet_bytes = 3'd3;
      TARGET_ENABLE: packet_bytes = 3'd2;
      TARGET_STEP:   packet_bytes = 3'd3;
      TARGET_COEF:   packet_bytes = 3'd4;
      default:       packet_bytes = 3'd7;
    endcase
  end

  // only legal packets reach the lane, since the decoder drops the others
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (cfg_valid) begin
      assume (cfg_target <= TARGET_COEF);
      assume (cfg_path <= 4'd7);
      assume (since_write >= packet_bytes);
      assume (cfg_target != TARGET_DELAY || cfg_data[7:0] != 8'hff);
      assume (cfg_target != TARGET_STEP || cfg_data[15:0] <= 16'h4000);
    end
  end

endmodule
