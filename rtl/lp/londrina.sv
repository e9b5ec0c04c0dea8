// ---------------------------------------------------------------------------
// londrina.sv   Channel top level with the top beside the macro
// ---------------------------------------------------------------------------
module londrina (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic [7:0]  rx_cfg,
  input  logic        rx_sop,
  input  logic        rx_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  output logic        st_dac_ready,
  output logic        st_error,

  output logic [3:0]  dac_txp,
  output logic [3:0]  dac_txn
);

  localparam int PATHS    = londrina_pkg::PATHS;
  localparam int GROUPS   = 4;
  localparam int IN_WIDTH = 3 * PATHS * 16;
  localparam int RS_WIDTH = 4 * PATHS * 16;

  // ===========================================================================
  // Bottom row
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------

  logic rst_n_q;

  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_q)
  );

  // ---------------------------------------------------------------------------
  // Input link pin registers
  // ---------------------------------------------------------------------------

  // link lane index k is the input of u_pgk, and index GROUPS the output of u_pg3
  logic        link_valid [GROUPS+1];
  logic [11:0] link_i     [GROUPS+1];
  logic [11:0] link_q     [GROUPS+1];
  logic [7:0]  link_cfg   [GROUPS+1];
  logic        link_sop   [GROUPS+1];

  link_rx u_link_rx (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .rx_cfg     (rx_cfg),
    .rx_sop     (rx_sop),
    .rx_valid   (rx_valid),
    .word_valid (link_valid[0]),
    .word_i     (link_i[0]),
    .word_q     (link_q[0]),
    .word_cfg   (link_cfg[0]),
    .word_sop   (link_sop[0])
  );

  // ---------------------------------------------------------------------------
  // Status pin registers
  // ---------------------------------------------------------------------------

  // status lane index k is the input of u_pgk from above
  logic sd_ready [GROUPS+1];
  logic sd_error [GROUPS+1];
  logic lane_clear;

  // The clear crosses the strip beside the partitions, on a net of its own.
  status_output u_status_output (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .lane_ready   (sd_ready[0]),
    .lane_error   (sd_error[0]),
    .lane_clear   (lane_clear),
    .st_dac_ready (st_dac_ready),
    .st_error     (st_error)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================

  // broadcast lane index k is the input of u_pgk from above, and index 0 the
  // unused output of u_pg0
  logic        bc_valid      [GROUPS+1];
  logic [15:0] bc_i          [GROUPS+1];
  logic [15:0] bc_q          [GROUPS+1];
  logic        bc_cfg_valid  [GROUPS+1];
  logic [3:0]  bc_cfg_path   [GROUPS+1];
  logic [2:0]  bc_cfg_target [GROUPS+1];
  logic [7:0]  bc_cfg_index  [GROUPS+1];
  logic [31:0] bc_cfg_data   [GROUPS+1];

  // result lane index k is the output of u_pgk, and u_pg0 starts from zero
  logic [3:0]          rs_valid [GROUPS];
  logic [RS_WIDTH-1:0] rs_i     [GROUPS];
  logic [RS_WIDTH-1:0] rs_q     [GROUPS];

  logic [1:0] pg_id       [GROUPS+1];
  logic [7:0] pg_scan_in  [GROUPS];
  logic [7:0] pg_scan_out [GROUPS];

  assign pg_id[0] = 2'd0;

  // chains 0 to 3 climb through chain c, then return through chain c+4
  assign pg_scan_in[0][3:0] = scan_in;
  assign pg_scan_in[1][3:0] = pg_scan_out[0][3:0];
  assign pg_scan_in[2][3:0] = pg_scan_out[1][3:0];
  assign pg_scan_in[3][3:0] = pg_scan_out[2][3:0];
  assign pg_scan_in[3][7:4] = pg_scan_out[3][3:0];
  assign pg_scan_in[2][7:4] = pg_scan_out[3][7:4];
  assign pg_scan_in[1][7:4] = pg_scan_out[2][7:4];
  assign pg_scan_in[0][7:4] = pg_scan_out[1][7:4];
  assign scan_out = pg_scan_out[0][7:4];

  pathgroup u_pg0 (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (pg_scan_in[0]),
    .scan_out          (pg_scan_out[0]),
    .pg_id_in          (pg_id[0]),
    .pg_id_out         (pg_id[1]),
    .bc_in_valid       (bc_valid[1]),
    .bc_in_i           (bc_i[1]),
    .bc_in_q           (bc_q[1]),
    .bc_in_cfg_valid   (bc_cfg_valid[1]),
    .bc_in_cfg_path    (bc_cfg_path[1]),
    .bc_in_cfg_target  (bc_cfg_target[1]),
    .bc_in_cfg_index   (bc_cfg_index[1]),
    .bc_in_cfg_data    (bc_cfg_data[1]),
    .bc_out_valid      (bc_valid[0]),
    .bc_out_i          (bc_i[0]),
    .bc_out_q          (bc_q[0]),
    .bc_out_cfg_valid  (bc_cfg_valid[0]),
    .bc_out_cfg_path   (bc_cfg_path[0]),
    .bc_out_cfg_target (bc_cfg_target[0]),
    .bc_out_cfg_index  (bc_cfg_index[0]),
    .bc_out_cfg_data   (bc_cfg_data[0]),
    .rs_in_valid       (3'd0),
    .rs_in_i           ({IN_WIDTH{1'b0}}),
    .rs_in_q           ({IN_WIDTH{1'b0}}),
    .rs_out_valid      (rs_valid[0]),
    .rs_out_i          (rs_i[0]),
    .rs_out_q          (rs_q[0]),
    .sd_in_ready       (sd_ready[1]),
    .sd_in_error       (sd_error[1]),
    .sd_out_ready      (sd_ready[0]),
    .sd_out_error      (sd_error[0]),
    .link_in_valid     (link_valid[0]),
    .link_in_i         (link_i[0]),
    .link_in_q         (link_q[0]),
    .link_in_cfg       (link_cfg[0]),
    .link_in_sop       (link_sop[0]),
    .link_out_valid    (link_valid[1]),
    .link_out_i        (link_i[1]),
    .link_out_q        (link_q[1]),
    .link_out_cfg      (link_cfg[1]),
    .link_out_sop      (link_sop[1])
  );

  pathgroup u_pg1 (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (pg_scan_in[1]),
    .scan_out          (pg_scan_out[1]),
    .pg_id_in          (pg_id[1]),
    .pg_id_out         (pg_id[2]),
    .bc_in_valid       (bc_valid[2]),
    .bc_in_i           (bc_i[2]),
    .bc_in_q           (bc_q[2]),
    .bc_in_cfg_valid   (bc_cfg_valid[2]),
    .bc_in_cfg_path    (bc_cfg_path[2]),
    .bc_in_cfg_target  (bc_cfg_target[2]),
    .bc_in_cfg_index   (bc_cfg_index[2]),
    .bc_in_cfg_data    (bc_cfg_data[2]),
    .bc_out_valid      (bc_valid[1]),
    .bc_out_i          (bc_i[1]),
    .bc_out_q          (bc_q[1]),
    .bc_out_cfg_valid  (bc_cfg_valid[1]),
    .bc_out_cfg_path   (bc_cfg_path[1]),
    .bc_out_cfg_target (bc_cfg_target[1]),
    .bc_out_cfg_index  (bc_cfg_index[1]),
    .bc_out_cfg_data   (bc_cfg_data[1]),
    .rs_in_valid       (rs_valid[0][2:0]),
    .rs_in_i           (rs_i[0][IN_WIDTH-1:0]),
    .rs_in_q           (rs_q[0][IN_WIDTH-1:0]),
    .rs_out_valid      (rs_valid[1]),
    .rs_out_i          (rs_i[1]),
    .rs_out_q          (rs_q[1]),
    .sd_in_ready       (sd_ready[2]),
    .sd_in_error       (sd_error[2]),
    .sd_out_ready      (sd_ready[1]),
    .sd_out_error      (sd_error[1]),
    .link_in_valid     (link_valid[1]),
    .link_in_i         (link_i[1]),
    .link_in_q         (link_q[1]),
    .link_in_cfg       (link_cfg[1]),
    .link_in_sop       (link_sop[1]),
    .link_out_valid    (link_valid[2]),
    .link_out_i        (link_i[2]),
    .link_out_q        (link_q[2]),
    .link_out_cfg      (link_cfg[2]),
    .link_out_sop      (link_sop[2])
  );

  pathgroup u_pg2 (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (pg_scan_in[2]),
    .scan_out          (pg_scan_out[2]),
    .pg_id_in          (pg_id[2]),
    .pg_id_out         (pg_id[3]),
    .bc_in_valid       (bc_valid[3]),
    .bc_in_i           (bc_i[3]),
    .bc_in_q           (bc_q[3]),
    .bc_in_cfg_valid   (bc_cfg_valid[3]),
    .bc_in_cfg_path    (bc_cfg_path[3]),
    .bc_in_cfg_target  (bc_cfg_target[3]),
    .bc_in_cfg_index   (bc_cfg_index[3]),
    .bc_in_cfg_data    (bc_cfg_data[3]),
    .bc_out_valid      (bc_valid[2]),
    .bc_out_i          (bc_i[2]),
    .bc_out_q          (bc_q[2]),
    .bc_out_cfg_valid  (bc_cfg_valid[2]),
    .bc_out_cfg_path   (bc_cfg_path[2]),
    .bc_out_cfg_target (bc_cfg_target[2]),
    .bc_out_cfg_index  (bc_cfg_index[2]),
    .bc_out_cfg_data   (bc_cfg_data[2]),
    .rs_in_valid       (rs_valid[1][2:0]),
    .rs_in_i           (rs_i[1][IN_WIDTH-1:0]),
    .rs_in_q           (rs_q[1][IN_WIDTH-1:0]),
    .rs_out_valid      (rs_valid[2]),
    .rs_out_i          (rs_i[2]),
    .rs_out_q          (rs_q[2]),
    .sd_in_ready       (sd_ready[3]),
    .sd_in_error       (sd_error[3]),
    .sd_out_ready      (sd_ready[2]),
    .sd_out_error      (sd_error[2]),
    .link_in_valid     (link_valid[2]),
    .link_in_i         (link_i[2]),
    .link_in_q         (link_q[2]),
    .link_in_cfg       (link_cfg[2]),
    .link_in_sop       (link_sop[2]),
    .link_out_valid    (link_valid[3]),
    .link_out_i        (link_i[3]),
    .link_out_q        (link_q[3]),
    .link_out_cfg      (link_cfg[3]),
    .link_out_sop      (link_sop[3])
  );

  pathgroup u_pg3 (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (pg_scan_in[3]),
    .scan_out          (pg_scan_out[3]),
    .pg_id_in          (pg_id[3]),
    .pg_id_out         (pg_id[4]),
    .bc_in_valid       (bc_valid[4]),
    .bc_in_i           (bc_i[4]),
    .bc_in_q           (bc_q[4]),
    .bc_in_cfg_valid   (bc_cfg_valid[4]),
    .bc_in_cfg_path    (bc_cfg_path[4]),
    .bc_in_cfg_target  (bc_cfg_target[4]),
    .bc_in_cfg_index   (bc_cfg_index[4]),
    .bc_in_cfg_data    (bc_cfg_data[4]),
    .bc_out_valid      (bc_valid[3]),
    .bc_out_i          (bc_i[3]),
    .bc_out_q          (bc_q[3]),
    .bc_out_cfg_valid  (bc_cfg_valid[3]),
    .bc_out_cfg_path   (bc_cfg_path[3]),
    .bc_out_cfg_target (bc_cfg_target[3]),
    .bc_out_cfg_index  (bc_cfg_index[3]),
    .bc_out_cfg_data   (bc_cfg_data[3]),
    .rs_in_valid       (rs_valid[2][2:0]),
    .rs_in_i           (rs_i[2][IN_WIDTH-1:0]),
    .rs_in_q           (rs_q[2][IN_WIDTH-1:0]),
    .rs_out_valid      (rs_valid[3]),
    .rs_out_i          (rs_i[3]),
    .rs_out_q          (rs_q[3]),
    .sd_in_ready       (sd_ready[4]),
    .sd_in_error       (sd_error[4]),
    .sd_out_ready      (sd_ready[3]),
    .sd_out_error      (sd_error[3]),
    .link_in_valid     (link_valid[3]),
    .link_in_i         (link_i[3]),
    .link_in_q         (link_q[3]),
    .link_in_cfg       (link_cfg[3]),
    .link_in_sop       (link_sop[3]),
    .link_out_valid    (link_valid[4]),
    .link_out_i        (link_i[4]),
    .link_out_q        (link_q[4]),
    .link_out_cfg      (link_cfg[4]),
    .link_out_sop      (link_sop[4])
  );

  // ===========================================================================
  // North region
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Input word register
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [11:0] word_i;
  logic [11:0] word_q;
  logic [7:0]  word_cfg;
  logic        word_sop;

  link_register u_link_register (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .lane_valid (link_valid[GROUPS]),
    .lane_i     (link_i[GROUPS]),
    .lane_q     (link_q[GROUPS]),
    .lane_cfg   (link_cfg[GROUPS]),
    .lane_sop   (link_sop[GROUPS]),
    .word_valid (word_valid),
    .word_i     (word_i),
    .word_q     (word_q),
    .word_cfg   (word_cfg),
    .word_sop   (word_sop)
  );

  // ---------------------------------------------------------------------------
  // Packet decoder
  // ---------------------------------------------------------------------------

  logic [31:0] ratio;
  logic        ratio_written;
  logic        decoder_error;
  logic        decoder_clear;

  pkt_decoder #(
    .PATHS (PATHS)
  ) u_pkt_decoder (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_cfg      (word_cfg),
    .word_sop      (word_sop),
    .cfg_valid     (bc_cfg_valid[GROUPS]),
    .cfg_path      (bc_cfg_path[GROUPS]),
    .cfg_target    (bc_cfg_target[GROUPS]),
    .cfg_index     (bc_cfg_index[GROUPS]),
    .cfg_data      (bc_cfg_data[GROUPS]),
    .ratio         (ratio),
    .ratio_written (ratio_written),
    .error_pulse   (decoder_error),
    .clear_pulse   (decoder_clear)
  );

  // ---------------------------------------------------------------------------
  // Resampler
  // ---------------------------------------------------------------------------

  logic resampler_error;

  resampler u_resampler (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_i        (word_i),
    .word_q        (word_q),
    .ratio         (ratio),
    .ratio_written (ratio_written),
    .out_valid     (bc_valid[GROUPS]),
    .out_i         (bc_i[GROUPS]),
    .out_q         (bc_q[GROUPS]),
    .error_pulse   (resampler_error)
  );

  // ---------------------------------------------------------------------------
  // DAC ready and status lane
  // ---------------------------------------------------------------------------

  logic ready_sync;
  logic dac_ready;

  dac_if u_dac_if (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .dac_ready  (dac_ready),
    .ready_sync (ready_sync)
  );

  status_source u_status_source (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .ready_sync      (ready_sync),
    .decoder_error   (decoder_error),
    .resampler_error (resampler_error),
    .decoder_clear   (decoder_clear),
    .lane_ready      (sd_ready[GROUPS]),
    .lane_error      (sd_error[GROUPS]),
    .lane_clear      (lane_clear)
  );

  // ---------------------------------------------------------------------------
  // Path sum and DAC
  // ---------------------------------------------------------------------------

  logic [3:0]          sum_valid;
  logic [RS_WIDTH-1:0] sum_i;
  logic [RS_WIDTH-1:0] sum_q;
  logic                dac_valid;
  logic [13:0]         dac_data_i;
  logic [13:0]         dac_data_q;

  result_register #(
    .PATHS (PATHS)
  ) u_result_register (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .lane_valid (rs_valid[GROUPS-1]),
    .lane_i     (rs_i[GROUPS-1]),
    .lane_q     (rs_q[GROUPS-1]),
    .rs_valid   (sum_valid),
    .rs_i       (sum_i),
    .rs_q       (sum_q)
  );

  path_sum #(
    .PATHS (PATHS)
  ) u_path_sum (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .rs_valid   (sum_valid),
    .rs_i       (sum_i),
    .rs_q       (sum_q),
    .ready_sync (ready_sync),
    .dac_valid  (dac_valid),
    .dac_data_i (dac_data_i),
    .dac_data_q (dac_data_q)
  );

  dacser u_dac (
    .CLK    (clk),
    .DATA_I (dac_data_i),
    .DATA_Q (dac_data_q),
    .VALID  (dac_valid),
    .READY  (dac_ready),
    .TXP    (dac_txp),
    .TXN    (dac_txn)
  );

endmodule
