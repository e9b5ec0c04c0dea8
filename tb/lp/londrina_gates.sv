// ---------------------------------------------------------------------------
// londrina_gates.sv   Clock gate properties of the channel top
// ---------------------------------------------------------------------------

// ===========================================================================
// Packet decoder
// ===========================================================================

module decoder_gates (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        is_header,
  input logic        is_payload,
  input logic [2:0]  byte_count,
  input logic        write_lane,
  input logic        write_ratio,
  input logic        cfg_valid,
  input logic [3:0]  packet_type,
  input logic [3:0]  packet_path,
  input logic [39:0] payload,
  input logic [3:0]  cfg_path,
  input logic [2:0]  cfg_target,
  input logic [7:0]  cfg_index,
  input logic [31:0] cfg_data,
  input logic [31:0] ratio
);

  // Nothing holds from a random start until the reset has been seen.
  logic reset_seen;
  logic active;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign active = reset_seen && rst_n;

  // ---- header ----------------------------------------------------------------
  gate_check u_gate_header (
    .clk         (clk),
    .active      (active),
    .reset_n     (rst_n),
    .scan_en     (scan_en),
    .load        (is_header),
    .source_clk  (pkt_decoder.u_gate_header.clk),
    .enable      (pkt_decoder.u_gate_header.enable),
    .test_enable (pkt_decoder.u_gate_header.test_enable),
    .gated_clk   (pkt_decoder.u_gate_header.gated_clk)
  );

  held_check #(.WIDTH (8)) u_header (
    .clk     (clk),
    .active  (active),
    .reset_n (rst_n),
    .load    (is_header),
    .value   ({packet_type, packet_path})
  );

  // ---- payload bytes -----------------------------------------------------------
  for (genvar b = 0; b < 5; b++) begin : g_payload
    gate_check u_gate_payload (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (is_payload && byte_count == 3'(b)),
      .source_clk  (pkt_decoder.g_payload[b].u_gate_payload.clk),
      .enable      (pkt_decoder.g_payload[b].u_gate_payload.enable),
      .test_enable (pkt_decoder.g_payload[b].u_gate_payload.test_enable),
      .gated_clk   (pkt_decoder.g_payload[b].u_gate_payload.gated_clk)
    );

    held_check #(.WIDTH (8)) u_payload (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (is_payload && byte_count == 3'(b)),
      .value   (payload[8 * b +: 8])
    );
  end

  // ---- broadcast lane fields -----------------------------------------------------
  gate_check u_gate_cfg_fields (
    .clk         (clk),
    .active      (active),
    .reset_n     (rst_n),
    .scan_en     (scan_en),
    .load        (write_lane),
    .source_clk  (pkt_decoder.u_gate_cfg_fields.clk),
    .enable      (pkt_decoder.u_gate_cfg_fields.enable),
    .test_enable (pkt_decoder.u_gate_cfg_fields.test_enable),
    .gated_clk   (pkt_decoder.u_gate_cfg_fields.gated_clk)
  );

  fields_with_valid : assert property (@(posedge clk) disable iff (!active)
    !$stable({cfg_path, cfg_target, cfg_index, cfg_data}) |-> cfg_valid)
    else $error("%m: lane fields changed without cfg_valid");

  // ---- ratio ---------------------------------------------------------------------
  gate_check u_gate_ratio (
    .clk         (clk),
    .active      (active),
    .reset_n     (rst_n),
    .scan_en     (scan_en),
    .load        (write_ratio),
    .source_clk  (pkt_decoder.u_gate_ratio.clk),
    .enable      (pkt_decoder.u_gate_ratio.enable),
    .test_enable (pkt_decoder.u_gate_ratio.test_enable),
    .gated_clk   (pkt_decoder.u_gate_ratio.gated_clk)
  );

  held_check #(.WIDTH (32)) u_ratio (
    .clk     (clk),
    .active  (active),
    .reset_n (rst_n),
    .load    (write_ratio),
    .value   (ratio)
  );

endmodule

bind pkt_decoder decoder_gates u_gate_properties (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .is_header   (is_header),
  .is_payload  (is_payload),
  .byte_count  (byte_count),
  .write_lane  (write_lane),
  .write_ratio (write_ratio),
  .cfg_valid   (cfg_valid),
  .packet_type (packet_type),
  .packet_path (packet_path),
  .payload     (payload),
  .cfg_path    (cfg_path),
  .cfg_target  (cfg_target),
  .cfg_index   (cfg_index),
  .cfg_data    (cfg_data),
  .ratio       (ratio)
);

// ===========================================================================
// Resampler
// ===========================================================================

module resampler_gates (
  input logic           clk,
  input logic           rst_n,
  input logic           scan_en,
  input logic           accept,
  input logic [3:0]     write_slot,
  input logic [383:0]   buffer,
  input logic           ratio_written,
  input logic [31:0]    step_ratio
);

  // Nothing holds from a random start until the reset has been seen.
  logic reset_seen;
  logic active;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign active = reset_seen && rst_n;

  // ---- elastic buffer entries ----------------------------------------------------
  for (genvar s = 0; s < 16; s++) begin : g_entry
    gate_check u_gate_buffer (
      .clk         (clk),
      .active      (active),
      .reset_n     (rst_n),
      .scan_en     (scan_en),
      .load        (accept && write_slot == 4'(s)),
      .source_clk  (resampler.g_entry[s].u_gate_buffer.clk),
      .enable      (resampler.g_entry[s].u_gate_buffer.enable),
      .test_enable (resampler.g_entry[s].u_gate_buffer.test_enable),
      .gated_clk   (resampler.g_entry[s].u_gate_buffer.gated_clk)
    );

    held_check #(.WIDTH (24)) u_buffer (
      .clk     (clk),
      .active  (active),
      .reset_n (rst_n),
      .load    (accept && write_slot == 4'(s)),
      .value   (buffer[24 * s +: 24])
    );
  end

  // ---- ratio copy ----------------------------------------------------------------
  gate_check u_gate_step_ratio (
    .clk         (clk),
    .active      (active),
    .reset_n     (rst_n),
    .scan_en     (scan_en),
    .load        (ratio_written),
    .source_clk  (resampler.u_gate_step_ratio.clk),
    .enable      (resampler.u_gate_step_ratio.enable),
    .test_enable (resampler.u_gate_step_ratio.test_enable),
    .gated_clk   (resampler.u_gate_step_ratio.gated_clk)
  );

  held_check #(.WIDTH (32)) u_step_ratio (
    .clk     (clk),
    .active  (active),
    .reset_n (rst_n),
    .load    (ratio_written),
    .value   (step_ratio)
  );

endmodule

bind resampler resampler_gates u_gate_properties (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .accept        (accept),
  .write_slot    (write_slot),
  .buffer        (buffer),
  .ratio_written (ratio_written),
  .step_ratio    (step_ratio)
);
