// ---------------------------------------------------------------------------
// pathgroup_miter.sv   North partition against one of its mutants
// ---------------------------------------------------------------------------
module pathgroup_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    pg_id_in,
  input  logic          bc_in_valid,
  input  logic [15:0]   bc_in_i,
  input  logic [15:0]   bc_in_q,
  input  logic          bc_in_cfg_valid,
  input  logic [3:0]    bc_in_cfg_path,
  input  logic [2:0]    bc_in_cfg_target,
  input  logic [7:0]    bc_in_cfg_index,
  input  logic [31:0]   bc_in_cfg_data,
  input  logic [2:0]    rs_in_valid,
  input  logic [95:0]   rs_in_i,
  input  logic [95:0]   rs_in_q,
  input  logic          sd_in_ready,
  input  logic          sd_in_error,
  input  logic          link_in_valid,
  input  logic [11:0]   link_in_i,
  input  logic [11:0]   link_in_q,
  input  logic [7:0]    link_in_cfg,
  input  logic          link_in_sop
);

  // ==========================================================================
  // Both copies, functional mode
  // ==========================================================================

  logic [7:0]   original_scan_out;
  logic [1:0]   original_pg_id_out;
  logic         original_bc_out_valid;
  logic [15:0]  original_bc_out_i;
  logic [15:0]  original_bc_out_q;
  logic         original_bc_out_cfg_valid;
  logic [3:0]   original_bc_out_cfg_path;
  logic [2:0]   original_bc_out_cfg_target;
  logic [7:0]   original_bc_out_cfg_index;
  logic [31:0]  original_bc_out_cfg_data;
  logic [3:0]   original_rs_out_valid;
  logic [127:0] original_rs_out_i;
  logic [127:0] original_rs_out_q;
  logic         original_sd_out_ready;
  logic         original_sd_out_error;
  logic         original_link_out_valid;
  logic [11:0]  original_link_out_i;
  logic [11:0]  original_link_out_q;
  logic [7:0]   original_link_out_cfg;
  logic         original_link_out_sop;

  logic [7:0]   mutant_scan_out;
  logic [1:0]   mutant_pg_id_out;
  logic         mutant_bc_out_valid;
  logic [15:0]  mutant_bc_out_i;
  logic [15:0]  mutant_bc_out_q;
  logic         mutant_bc_out_cfg_valid;
  logic [3:0]   mutant_bc_out_cfg_path;
  logic [2:0]   mutant_bc_out_cfg_target;
  logic [7:0]   mutant_bc_out_cfg_index;
  logic [31:0]  mutant_bc_out_cfg_data;
  logic [3:0]   mutant_rs_out_valid;
  logic [127:0] mutant_rs_out_i;
  logic [127:0] mutant_rs_out_q;
  logic         mutant_sd_out_ready;
  logic         mutant_sd_out_error;
  logic         mutant_link_out_valid;
  logic [11:0]  mutant_link_out_i;
  logic [11:0]  mutant_link_out_q;
  logic [7:0]   mutant_link_out_cfg;
  logic         mutant_link_out_sop;

  pathgroup u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (original_scan_out),
    .pg_id_in          (pg_id_in),
    .pg_id_out         (original_pg_id_out),
    .bc_in_valid       (bc_in_valid),
    .bc_in_i           (bc_in_i),
    .bc_in_q           (bc_in_q),
    .bc_in_cfg_valid   (bc_in_cfg_valid),
    .bc_in_cfg_path    (bc_in_cfg_path),
    .bc_in_cfg_target  (bc_in_cfg_target),
    .bc_in_cfg_index   (bc_in_cfg_index),
    .bc_in_cfg_data    (bc_in_cfg_data),
    .bc_out_valid      (original_bc_out_valid),
    .bc_out_i          (original_bc_out_i),
    .bc_out_q          (original_bc_out_q),
    .bc_out_cfg_valid  (original_bc_out_cfg_valid),
    .bc_out_cfg_path   (original_bc_out_cfg_path),
    .bc_out_cfg_target (original_bc_out_cfg_target),
    .bc_out_cfg_index  (original_bc_out_cfg_index),
    .bc_out_cfg_data   (original_bc_out_cfg_data),
    .rs_in_valid       (rs_in_valid),
    .rs_in_i           (rs_in_i),
    .rs_in_q           (rs_in_q),
    .rs_out_valid      (original_rs_out_valid),
    .rs_out_i          (original_rs_out_i),
    .rs_out_q          (original_rs_out_q),
    .sd_in_ready       (sd_in_ready),
    .sd_in_error       (sd_in_error),
    .sd_out_ready      (original_sd_out_ready),
    .sd_out_error      (original_sd_out_error),
    .link_in_valid     (link_in_valid),
    .link_in_i         (link_in_i),
    .link_in_q         (link_in_q),
    .link_in_cfg       (link_in_cfg),
    .link_in_sop       (link_in_sop),
    .link_out_valid    (original_link_out_valid),
    .link_out_i        (original_link_out_i),
    .link_out_q        (original_link_out_q),
    .link_out_cfg      (original_link_out_cfg),
    .link_out_sop      (original_link_out_sop)
  );

  pathgroup_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (mutant_scan_out),
    .pg_id_in          (pg_id_in),
    .pg_id_out         (mutant_pg_id_out),
    .bc_in_valid       (bc_in_valid),
    .bc_in_i           (bc_in_i),
    .bc_in_q           (bc_in_q),
    .bc_in_cfg_valid   (bc_in_cfg_valid),
    .bc_in_cfg_path    (bc_in_cfg_path),
    .bc_in_cfg_target  (bc_in_cfg_target),
    .bc_in_cfg_index   (bc_in_cfg_index),
    .bc_in_cfg_data    (bc_in_cfg_data),
    .bc_out_valid      (mutant_bc_out_valid),
    .bc_out_i          (mutant_bc_out_i),
    .bc_out_q          (mutant_bc_out_q),
    .bc_out_cfg_valid  (mutant_bc_out_cfg_valid),
    .bc_out_cfg_path   (mutant_bc_out_cfg_path),
    .bc_out_cfg_target (mutant_bc_out_cfg_target),
    .bc_out_cfg_index  (mutant_bc_out_cfg_index),
    .bc_out_cfg_data   (mutant_bc_out_cfg_data),
    .rs_in_valid       (rs_in_valid),
    .rs_in_i           (rs_in_i),
    .rs_in_q           (rs_in_q),
    .rs_out_valid      (mutant_rs_out_valid),
    .rs_out_i          (mutant_rs_out_i),
    .rs_out_q          (mutant_rs_out_q),
    .sd_in_ready       (sd_in_ready),
    .sd_in_error       (sd_in_error),
    .sd_out_ready      (mutant_sd_out_ready),
    .sd_out_error      (mutant_sd_out_error),
    .link_in_valid     (link_in_valid),
    .link_in_i         (link_in_i),
    .link_in_q         (link_in_q),
    .link_in_cfg       (link_in_cfg),
    .link_in_sop       (link_in_sop),
    .link_out_valid    (mutant_link_out_valid),
    .link_out_i        (mutant_link_out_i),
    .link_out_q        (mutant_link_out_q),
    .link_out_cfg      (mutant_link_out_cfg),
    .link_out_sop      (mutant_link_out_sop)
  );

  // ==========================================================================
  // Input constraints
  // ==========================================================================

  lane_rules u_lane_rules (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_valid  (bc_in_cfg_valid),
    .cfg_path   (bc_in_cfg_path),
    .cfg_target (bc_in_cfg_target),
    .cfg_data   (bc_in_cfg_data)
  );

  // ==========================================================================
  // Outputs and memory pins
  // ==========================================================================

  logic outputs_equal;

  assign outputs_equal =
    {original_scan_out, original_pg_id_out, original_bc_out_valid, original_bc_out_i,
     original_bc_out_q, original_bc_out_cfg_valid, original_bc_out_cfg_path,
     original_bc_out_cfg_target, original_bc_out_cfg_index, original_bc_out_cfg_data,
     original_rs_out_valid, original_rs_out_i, original_rs_out_q, original_sd_out_ready,
     original_sd_out_error, original_link_out_valid, original_link_out_i,
     original_link_out_q, original_link_out_cfg, original_link_out_sop} ==
    {mutant_scan_out, mutant_pg_id_out, mutant_bc_out_valid, mutant_bc_out_i,
     mutant_bc_out_q, mutant_bc_out_cfg_valid, mutant_bc_out_cfg_path,
     mutant_bc_out_cfg_target, mutant_bc_out_cfg_index, mutant_bc_out_cfg_data,
     mutant_rs_out_valid, mutant_rs_out_i, mutant_rs_out_q, mutant_sd_out_ready,
     mutant_sd_out_error, mutant_link_out_valid, mutant_link_out_i,
     mutant_link_out_q, mutant_link_out_cfg, mutant_link_out_sop};

  // An address or data pin counts only where the macro takes it. Both copies
  // then leave the same contents in every macro, so the mutant's macros are
  // cut away and it reads what the original reads.
  `define ORIGINAL u_original
  `define MUTANT   u_mutant
  `define TRAJ     u_upsampler.g_traj_64.u_traj_mem
  `define COEF     u_upsampler.u_coef_mem
  `define DELAY0   g_path[0].u_delay_line.u_mem
  `define DELAY1   g_path[1].u_delay_line.u_mem

  logic traj_equal;
  logic coef_equal;
  logic delay_equal;

  always_comb begin
    traj_equal =
      `ORIGINAL.`TRAJ.en == `MUTANT.`TRAJ.en &&
      (!`ORIGINAL.`TRAJ.en ||
       (`ORIGINAL.`TRAJ.wr_en == `MUTANT.`TRAJ.wr_en && `ORIGINAL.`TRAJ.addr == `MUTANT.`TRAJ.addr)) &&
      (!(`ORIGINAL.`TRAJ.en && `ORIGINAL.`TRAJ.wr_en) ||
       (`ORIGINAL.`TRAJ.wr_mask == `MUTANT.`TRAJ.wr_mask &&
        (`ORIGINAL.`TRAJ.wr_data & `ORIGINAL.`TRAJ.wr_mask) == (`MUTANT.`TRAJ.wr_data & `MUTANT.`TRAJ.wr_mask)));

    coef_equal =
      `ORIGINAL.`COEF.en == `MUTANT.`COEF.en &&
      (!`ORIGINAL.`COEF.en ||
       (`ORIGINAL.`COEF.wr_en == `MUTANT.`COEF.wr_en && `ORIGINAL.`COEF.addr == `MUTANT.`COEF.addr)) &&
      (!(`ORIGINAL.`COEF.en && `ORIGINAL.`COEF.wr_en) || `ORIGINAL.`COEF.wr_data == `MUTANT.`COEF.wr_data);

    delay_equal =
      `ORIGINAL.`DELAY0.wr_en == `MUTANT.`DELAY0.wr_en &&
      (!`ORIGINAL.`DELAY0.wr_en ||
       (`ORIGINAL.`DELAY0.wr_addr == `MUTANT.`DELAY0.wr_addr && `ORIGINAL.`DELAY0.wr_data == `MUTANT.`DELAY0.wr_data)) &&
      `ORIGINAL.`DELAY0.rd_en == `MUTANT.`DELAY0.rd_en &&
      (!`ORIGINAL.`DELAY0.rd_en || `ORIGINAL.`DELAY0.rd_addr == `MUTANT.`DELAY0.rd_addr) &&
      `ORIGINAL.`DELAY1.wr_en == `MUTANT.`DELAY1.wr_en &&
      (!`ORIGINAL.`DELAY1.wr_en ||
       (`ORIGINAL.`DELAY1.wr_addr == `MUTANT.`DELAY1.wr_addr && `ORIGINAL.`DELAY1.wr_data == `MUTANT.`DELAY1.wr_data)) &&
      `ORIGINAL.`DELAY1.rd_en == `MUTANT.`DELAY1.rd_en &&
      (!`ORIGINAL.`DELAY1.rd_en || `ORIGINAL.`DELAY1.rd_addr == `MUTANT.`DELAY1.rd_addr);
  end

  always_comb begin
    assert (outputs_equal && traj_equal && coef_equal && delay_equal);
  end

  // rules and invariants of the mutant under proof
  `include "mutant_rules.svh"
  `include "mutant_invariants.svh"

endmodule
