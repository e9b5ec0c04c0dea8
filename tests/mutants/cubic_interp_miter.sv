// ---------------------------------------------------------------------------
// cubic_interp_miter.sv   Interpolator against one of its mutants
// ---------------------------------------------------------------------------
module cubic_interp_miter (
  input  logic               clk,
  input  logic [3:0]         reset_request,
  input  logic               restart_request,
  input  logic [3:0]         restart_slot,
  input  logic [15:0]        step_request,
  input  logic [15:0]        gain,
  input  logic               point_request,
  input  logic signed [15:0] point_i,
  input  logic signed [15:0] point_q
);

  // Every edge of clk is an edge of the path's gated clock: every cycle in
  // reset and every cycle from the enabling restart until the path is
  // disabled. The partition's rules below are built into the inputs rather
  // than assumed.

  // Both copies start in reset. After that rst_n is low only where every
  // bit of reset_request is set, so that random simulation in the search
  // leaves most cycles out of reset.
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && !(&reset_request);

  // After a reset the gate stays closed until the enabling restart, so the
  // first edge out of reset is a restart.
  logic restarted;
  logic restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= 1'b0;
    end else if (restart) begin
      restarted <= 1'b1;
    end
  end

  assign restart = rst_n && (restart_request || !restarted);

  // The slot counts every cycle and is 0 in reset. While the gate is open
  // the edges are consecutive cycles, and only the restart edge follows a
  // gap of any length.
  logic [3:0] slot_count;
  logic [3:0] slot;
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot + 4'd1;
    end
  end

  assign slot  = restart ? restart_slot : slot_count;
  assign phase = 4'b0001 << slot[1:0];

  // a STEP above 0x4000 is dropped by the decoder
  logic [15:0] step;

  assign step = step_request > 16'h4000 ? 16'h4000 : step_request;

  // Points come only for an enabled path, so never at the restart edge, and
  // only with room. The upsampler checks the room at its decision slot, and
  // the window cannot fill before that point arrives.
  logic point_valid;
  logic original_room;

  assign point_valid = point_request && rst_n && restarted && !restart && original_room;

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic signed [15:0] original_tap_i;
  logic signed [15:0] original_tap_q;
  logic               mutant_room;
  logic signed [15:0] mutant_tap_i;
  logic signed [15:0] mutant_tap_q;

  cubic_interp u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (rst_n),
    .restart         (restart),
    .slot            (slot),
    .phase           (phase),
    .step            (step),
    .gain            (gain),
    .point_valid     (point_valid),
    .point_i         (point_i),
    .point_q         (point_q),
    .point_room      (original_room),
    .tap_i           (original_tap_i),
    .tap_q           (original_tap_q)
  );

  cubic_interp_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (rst_n),
    .restart         (restart),
    .slot            (slot),
    .phase           (phase),
    .step            (step),
    .gain            (gain),
    .point_valid     (point_valid),
    .point_i         (point_i),
    .point_q         (point_q),
    .point_room      (mutant_room),
    .tap_i           (mutant_tap_i),
    .tap_q           (mutant_tap_q)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The upsampler reads point_room only for an enabled path, and the path
  // has restarted since the last reset whenever it is enabled.
  always_comb begin
    assert (original_tap_i == mutant_tap_i && original_tap_q == mutant_tap_q);
    assert (!(rst_n && restarted) || original_room == mutant_room);
  end

  // rules, invariants and search limits of the mutant under check
  `include "mutant_rules.svh"
  `include "mutant_invariants.svh"
  `include "search_hints.svh"

endmodule
