// ---------------------------------------------------------------------------
// pathgroup.sv   Partition with feedthrough lanes, north build
// ---------------------------------------------------------------------------
module pathgroup #(
  parameter int PATHS = londrina_pkg::PATHS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]            scan_out,

  input  logic [1:0]            pg_id_in,
  output logic [1:0]            pg_id_out,

  input  logic                  bc_in_valid,
  input  logic [15:0]           bc_in_i,
  input  logic [15:0]           bc_in_q,
  input  logic                  bc_in_cfg_valid,
  input  logic [3:0]            bc_in_cfg_path,
  input  logic [2:0]            bc_in_cfg_target,
  input  logic [7:0]            bc_in_cfg_index,
  input  logic [31:0]           bc_in_cfg_data,
  output logic                  bc_out_valid,
  output logic [15:0]           bc_out_i,
  output logic [15:0]           bc_out_q,
  output logic                  bc_out_cfg_valid,
  output logic [3:0]            bc_out_cfg_path,
  output logic [2:0]            bc_out_cfg_target,
  output logic [7:0]            bc_out_cfg_index,
  output logic [31:0]           bc_out_cfg_data,

  input  logic [2:0]            rs_in_valid,
  input  logic [3*PATHS*16-1:0] rs_in_i,
  input  logic [3*PATHS*16-1:0] rs_in_q,
  output logic [3:0]            rs_out_valid,
  output logic [4*PATHS*16-1:0] rs_out_i,
  output logic [4*PATHS*16-1:0] rs_out_q,

  input  logic                  sd_in_ready,
  input  logic                  sd_in_error,
  output logic                  sd_out_ready,
  output logic                  sd_out_error,

  input  logic                  link_in_valid,
  input  logic [11:0]           link_in_i,
  input  logic [11:0]           link_in_q,
  input  logic [7:0]            link_in_cfg,
  input  logic                  link_in_sop,
  output logic                  link_out_valid,
  output logic [11:0]           link_out_i,
  output logic [11:0]           link_out_q,
  output logic [7:0]            link_out_cfg,
  output logic                  link_out_sop
);

  localparam logic [2:0] TARGET_TRAJ   = 3'd0;
  localparam logic [2:0] TARGET_DELAY  = 3'd1;
  localparam logic [2:0] TARGET_GAIN   = 3'd2;
  localparam logic [2:0] TARGET_ENABLE = 3'd3;
  localparam logic [2:0] TARGET_STEP   = 3'd4;
  localparam logic [2:0] TARGET_COEF   = 3'd5;

  // assertions also check rst_n, since a random start can leave this high until the first edge
  // verilator lint_off SYNCASYNCNET
  logic rst_local_n;
  // verilator lint_on SYNCASYNCNET

  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_local_n)
  );

  // scan chains are stitched after placement, so scan_in and test_mode have no load here
  assign scan_out = '0;

  // ==========================================================================
  // Boundary registers and lanes
  // ==========================================================================

  // Every lane crosses the partition without a register, so that a lane is
  // one clock hop from the top's north region to the bottom row or back.
  // Only the broadcast taken for this partition's own paths is registered,
  // and the position. The position is constant, but a feedthrough of it has
  // no launching register at the top, which leaves the lane untimed there,
  // and its decode would otherwise start at the far end of the strip.
  logic [1:0]            pg_id;
  logic                  bc_valid;
  logic [15:0]           bc_i;
  logic [15:0]           bc_q;
  logic                  cfg_valid;
  logic [3:0]            cfg_path;
  logic [2:0]            cfg_target;
  logic [7:0]            cfg_index;
  logic [31:0]           cfg_data;
  logic                  own_valid;
  logic [PATHS*16-1:0]   own_i;
  logic [PATHS*16-1:0]   own_q;
  logic                  coef_error;
  logic                  error_flag;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      pg_id      <= '0;
      pg_id_out  <= '0;
      bc_valid   <= 1'b0;
      bc_i       <= '0;
      bc_q       <= '0;
      cfg_valid  <= 1'b0;
      cfg_path   <= '0;
      cfg_target <= '0;
      cfg_index  <= '0;
      cfg_data   <= '0;
      error_flag <= 1'b0;
    end else begin
      pg_id      <= pg_id_in;
      pg_id_out  <= pg_id_in + 2'd1;
      bc_valid   <= bc_in_valid;
      bc_i       <= bc_in_i;
      bc_q       <= bc_in_q;
      cfg_valid  <= bc_in_cfg_valid;
      cfg_path   <= bc_in_cfg_path;
      cfg_target <= bc_in_cfg_target;
      cfg_index  <= bc_in_cfg_index;
      cfg_data   <= bc_in_cfg_data;
      error_flag <= coef_error;
    end
  end

  // broadcast, downward
  assign bc_out_valid      = bc_in_valid;
  assign bc_out_i          = bc_in_i;
  assign bc_out_q          = bc_in_q;
  assign bc_out_cfg_valid  = bc_in_cfg_valid;
  assign bc_out_cfg_path   = bc_in_cfg_path;
  assign bc_out_cfg_target = bc_in_cfg_target;
  assign bc_out_cfg_index  = bc_in_cfg_index;
  assign bc_out_cfg_data   = bc_in_cfg_data;

  // results, upward: own paths in slot 0
  assign rs_out_valid = {rs_in_valid, own_valid};
  assign rs_out_i     = {rs_in_i, own_i};
  assign rs_out_q     = {rs_in_q, own_q};

  // status, downward
  assign sd_out_ready = sd_in_ready;
  assign sd_out_error = sd_in_error || error_flag;

  // input link, upward
  assign link_out_valid = link_in_valid;
  assign link_out_i     = link_in_i;
  assign link_out_q     = link_in_q;
  assign link_out_cfg   = link_in_cfg;
  assign link_out_sop   = link_in_sop;

  // slot 0 valid follows the broadcast valid through the D = 0 sample path
  logic [3:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      valid_pipe <= '0;
      own_valid  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], bc_valid};
      own_valid  <= valid_pipe[3];
    end
  end

  // ==========================================================================
  // Configuration decode
  // ==========================================================================

  logic [PATHS-1:0] path_hit;
  logic [PATHS-1:0] traj_write;
  logic             coef_hit;
  logic             coef_write;
  logic [PATHS-1:0] enable;
  logic [PATHS-1:0] restart;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_hit[p]   = cfg_valid && cfg_path == 4'(pg_id * PATHS + p);
      traj_write[p] = path_hit[p] && cfg_target == TARGET_TRAJ;
    end
  end

  // coefficients are shared, so they are written only while every path is off
  assign coef_hit   = |path_hit && cfg_target == TARGET_COEF;
  assign coef_write = coef_hit && !(|enable);
  assign coef_error = coef_hit && |enable;

  // ==========================================================================
  // Paths
  // ==========================================================================

  logic [3:0]         slot;
  logic [3:0]         phase;
  logic [PATHS-1:0]   point_room;
  logic [PATHS-1:0]   point_valid;
  logic signed [15:0] point_i;
  logic signed [15:0] point_q;

  poly_upsampler #(
    .PATHS (PATHS)
  ) u_upsampler (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .partition_rst_n (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .restart         (restart),
    .point_room      (point_room),
    .traj_write      (traj_write),
    .traj_index      (cfg_index),
    .traj_data       (cfg_data),
    .coef_write      (coef_write),
    .coef_index      (cfg_index),
    .coef_data       (cfg_data[15:0]),
    .slot            (slot),
    .phase           (phase),
    .point_valid     (point_valid),
    .point_i         (point_i),
    .point_q         (point_q)
  );

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic               path_enable;
    logic [7:0]         delay;
    logic [15:0]        gain;
    logic [15:0]        step;
    logic               config_clk;
    logic               gated_clk;
    logic signed [15:0] delayed_i;
    logic signed [15:0] delayed_q;
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic signed [15:0] result_i;
    logic signed [15:0] result_q;

    // The path registers' gate hangs from the free clock, never below the
    // datapath gate, so that a disabled path still takes its enabling write.
    clock_gate u_gate_config (
      .clk         (clk),
      .enable      (path_hit[p] || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    // path registers
    always_ff @(posedge config_clk or negedge rst_local_n) begin
      if (!rst_local_n) begin
        path_enable <= 1'b0;
        delay       <= '0;
        gain        <= '0;
        step        <= '0;
      end else begin
        if (cfg_target == TARGET_ENABLE) begin
          path_enable <= cfg_data[0];
        end
        if (cfg_target == TARGET_DELAY) begin
          delay <= cfg_data[7:0];
        end
        if (cfg_target == TARGET_GAIN) begin
          gain <= cfg_data[15:0];
        end
        if (cfg_target == TARGET_STEP) begin
          step <= cfg_data[15:0];
        end
      end
    end

    assign enable[p] = path_enable;

    // The interpolator is cleared on the clock edge that sets enable, so its
    // gate also opens in the cycle of the enabling write.
    assign restart[p] = path_hit[p] && cfg_target == TARGET_ENABLE && cfg_data[0] && !enable[p];

    // open during reset, as a random start can hold rst_local_n low with no falling edge to clear
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable[p] || restart[p] || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    delay_line u_delay_line (
      .clk             (clk),
      .rst_n           (rst_local_n),
      .partition_rst_n (rst_n),
      .sample_valid    (bc_valid),
      .sample_i        (bc_i),
      .sample_q        (bc_q),
      .delay           (delay),
      .read_enable     (enable[p]),
      .delayed_i       (delayed_i),
      .delayed_q       (delayed_q)
    );

    cubic_interp u_interp (
      .clk             (gated_clk),
      .rst_n           (rst_local_n),
      .partition_rst_n (rst_n),
      .scan_en         (scan_en),
      .restart         (restart[p]),
      .slot            (slot),
      .phase           (phase),
      .step            (step),
      .gain            (gain),
      .point_valid     (point_valid[p]),
      .point_i         (point_i),
      .point_q         (point_q),
      .point_room      (point_room[p]),
      .tap_i           (tap_i),
      .tap_q           (tap_q)
    );

    cmul u_cmul (
      .clk      (clk),
      .rst_n    (rst_local_n),
      .enable   (enable[p]),
      .sample_i (delayed_i),
      .sample_q (delayed_q),
      .tap_i    (tap_i),
      .tap_q    (tap_q),
      .result_i (result_i),
      .result_q (result_q)
    );

    assign own_i[16 * p +: 16] = result_i;
    assign own_q[16 * p +: 16] = result_q;
  end

endmodule
