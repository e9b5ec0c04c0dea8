// ---------------------------------------------------------------------------
// pkt_decoder.sv   Configuration packet decoder and lane writes
// ---------------------------------------------------------------------------
module pkt_decoder #(
  parameter int PATHS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [7:0]  word_cfg,
  input  logic        word_sop,

  output logic        cfg_valid,
  output logic [3:0]  cfg_path,
  output logic [2:0]  cfg_target,
  output logic [7:0]  cfg_index,
  output logic [31:0] cfg_data,

  output logic [31:0] ratio,
  output logic        ratio_written,
  output logic        error_pulse,
  output logic        clear_pulse
);

  // ---------------------------------------------------------------------------
  // Packet types and lane targets
  // ---------------------------------------------------------------------------

  localparam logic [3:0] TYPE_TRAJ   = 4'h1;
  localparam logic [3:0] TYPE_DELAY  = 4'h2;
  localparam logic [3:0] TYPE_GAIN   = 4'h3;
  localparam logic [3:0] TYPE_ENABLE = 4'h4;
  localparam logic [3:0] TYPE_STEP   = 4'h5;
  localparam logic [3:0] TYPE_COEF   = 4'h6;
  localparam logic [3:0] TYPE_RATIO  = 4'h7;
  localparam logic [3:0] TYPE_CLEAR  = 4'h8;

  localparam logic [2:0] TARGET_TRAJ   = 3'd0;
  localparam logic [2:0] TARGET_DELAY  = 3'd1;
  localparam logic [2:0] TARGET_GAIN   = 3'd2;
  localparam logic [2:0] TARGET_ENABLE = 3'd3;
  localparam logic [2:0] TARGET_STEP   = 3'd4;
  localparam logic [2:0] TARGET_COEF   = 3'd5;

  localparam logic [31:0] RATIO_RESET    = 32'h4000_0000;
  localparam logic [31:0] RATIO_MIN      = 32'h2000_0000;
  localparam logic [31:0] RATIO_MAX      = 32'h4000_0000;
  localparam logic [15:0] STEP_MAX       = 16'h4000;
  localparam logic [7:0]  DELAY_REJECTED = 8'hFF;
  localparam int          PATH_COUNT     = 4 * PATHS;

  // ---------------------------------------------------------------------------
  // Byte parser
  // ---------------------------------------------------------------------------

  logic       in_packet;
  logic [3:0] packet_type;
  logic [3:0] packet_path;
  logic [2:0] byte_count;
  logic [4:0][7:0] payload;

  logic [3:0] header_type;
  logic [3:0] header_path;
  logic       header_known;
  logic       header_path_bad;
  logic       header_good;
  logic [2:0] last_byte;
  logic       is_header;
  logic       is_payload;
  logic       is_last;
  logic       parse_error;

  assign header_type = word_cfg[7:4];
  assign header_path = word_cfg[3:0];
  assign header_known = (header_type >= TYPE_TRAJ) && (header_type <= TYPE_CLEAR);
  assign header_path_bad = (header_type != TYPE_RATIO) && (header_type != TYPE_CLEAR) && (32'(header_path) >= PATH_COUNT);
  assign header_good = header_known && !header_path_bad;

  // payload length less one
  always_comb begin
    case (packet_type)
      TYPE_TRAJ:  last_byte = 3'd4;
      TYPE_GAIN:  last_byte = 3'd1;
      TYPE_STEP:  last_byte = 3'd1;
      TYPE_COEF:  last_byte = 3'd2;
      TYPE_RATIO: last_byte = 3'd3;
      default:    last_byte = 3'd0;
    endcase
  end

  assign is_header = word_valid && word_sop;
  assign is_payload = word_valid && !word_sop && in_packet;
  assign is_last = is_payload && (byte_count == last_byte);

  // sop inside a packet, unknown type or path out of range
  assign parse_error = is_header && (in_packet || !header_good);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      byte_count <= 3'd0;
    end else if (is_header) begin
      in_packet  <= header_good;
      byte_count <= 3'd0;
    end else if (is_payload) begin
      a_count_in_range : assert (byte_count <= last_byte);
      in_packet  <= !is_last;
      byte_count <= byte_count + 3'd1;
    end
  end

  // Every gate below is open during reset, because a random start can hold
  // rst_n low with no falling edge to clear its bank.

  // header fields
  logic header_clk;

  clock_gate u_gate_header (
    .clk         (clk),
    .enable      (is_header || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_type <= 4'd0;
      packet_path <= 4'd0;
    end else begin
      packet_type <= header_type;
      packet_path <= header_path;
    end
  end

  // payload bytes, one gate each
  for (genvar b = 0; b < 5; b++) begin : g_payload
    logic payload_clk;

    clock_gate u_gate_payload (
      .clk         (clk),
      .enable      ((is_payload && byte_count == 3'(b)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk or negedge rst_n) begin
      if (!rst_n) begin
        payload[b] <= 8'd0;
      end else begin
        payload[b] <= word_cfg;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Parser outputs
  // ---------------------------------------------------------------------------

  logic complete;
  logic parse_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete      <= 1'b0;
      parse_error_q <= 1'b0;
    end else begin
      complete      <= is_last;
      parse_error_q <= parse_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Field assembly and range checks
  // ---------------------------------------------------------------------------

  // packet_type and payload still hold the completed packet here: the next
  // header can at most be in the pin register in this cycle.
  logic [31:0] field_data;
  logic [7:0]  field_index;
  logic [2:0]  field_target;
  logic        value_bad;
  logic [15:0] field_half;
  logic [31:0] field_word;

  assign field_half = {payload[1], payload[0]};
  assign field_word = {payload[3], payload[2], payload[1], payload[0]};

  always_comb begin
    field_data   = 32'd0;
    field_index  = 8'd0;
    field_target = TARGET_TRAJ;
    value_bad    = 1'b0;
    case (packet_type)
      TYPE_TRAJ: begin
        field_data   = {payload[4], payload[3], payload[2], payload[1]};
        field_index  = payload[0];
        field_target = TARGET_TRAJ;
      end
      TYPE_DELAY: begin
        field_data   = {24'd0, payload[0]};
        field_target = TARGET_DELAY;
        value_bad    = (payload[0] == DELAY_REJECTED);
      end
      TYPE_GAIN: begin
        field_data   = {16'd0, field_half};
        field_target = TARGET_GAIN;
      end
      TYPE_ENABLE: begin
        field_data   = {31'd0, payload[0][0]};
        field_target = TARGET_ENABLE;
      end
      TYPE_STEP: begin
        field_data   = {16'd0, field_half};
        field_target = TARGET_STEP;
        value_bad    = (field_half > STEP_MAX);
      end
      TYPE_COEF: begin
        field_data   = {16'd0, payload[2], payload[1]};
        field_index  = payload[0];
        field_target = TARGET_COEF;
      end
      default: begin
        field_data   = field_word;
        value_bad    = (field_word < RATIO_MIN) || (field_word > RATIO_MAX);
      end
    endcase
  end

  // A CLEAR takes the default branch above, whose range check it ignores.
  logic is_ratio;
  logic is_clear;
  logic write_lane;
  logic write_ratio;
  logic write_clear;

  assign is_ratio = (packet_type == TYPE_RATIO);
  assign is_clear = (packet_type == TYPE_CLEAR);
  assign write_lane = complete && !value_bad && !is_ratio && !is_clear;
  assign write_ratio = complete && !value_bad && is_ratio;
  assign write_clear = complete && is_clear && payload[0][0];

  // ---------------------------------------------------------------------------
  // Lane write, ratio, error and clear registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_lane;
    end
  end

  // The lane's fields change only with a write and hold the last write's
  // values in between, also through a CLEAR, so that the broadcast lane and
  // every partition's capture of it stay still.
  logic fields_clk;

  clock_gate u_gate_cfg_fields (
    .clk         (clk),
    .enable      (write_lane || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_path   <= 4'd0;
      cfg_target <= 3'd0;
      cfg_index  <= 8'd0;
      cfg_data   <= 32'd0;
    end else begin
      cfg_path   <= packet_path;
      cfg_target <= field_target;
      cfg_index  <= field_index;
      cfg_data   <= field_data;
    end
  end

  // ratio and its load flag for the resampler's copy
  logic ratio_clk;

  clock_gate u_gate_ratio (
    .clk         (clk),
    .enable      (write_ratio || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= RATIO_RESET;
    end else begin
      a_ratio_legal : assert (!write_ratio || ((field_data >= RATIO_MIN) && (field_data <= RATIO_MAX)));
      ratio <= field_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_written <= 1'b0;
    end else begin
      ratio_written <= write_ratio;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= parse_error_q || (complete && value_bad && !is_clear);
    end
  end

  // The clear takes as many registers as an error, so that it meets the
  // status register together with an error found in the same byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pulse <= 1'b0;
    end else begin
      clear_pulse <= write_clear;
    end
  end

endmodule
