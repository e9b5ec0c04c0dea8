// ---------------------------------------------------------------------------
// gate_check.sv   Clock gate and held bank properties
// ---------------------------------------------------------------------------

// ===========================================================================
// One clock gate against its load condition
// ===========================================================================

// The gate must be open exactly when its bank loads, its reset is asserted
// or scan_en is high. Its enable pin is compared in every cycle, and the
// gated clock must pass the edge of its own clock pin exactly then.
module gate_check (
  input logic clk,
  input logic active,
  input logic reset_n,
  input logic scan_en,
  input logic load,
  input logic source_clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  // edges counted by parity, so that a cycle with an edge shows as a change
  logic source_toggle;
  logic gated_toggle;

  initial begin
    source_toggle = 1'b0;
    gated_toggle  = 1'b0;
  end

  always @(posedge source_clk) begin
    source_toggle <= !source_toggle;
  end

  always @(posedge gated_clk) begin
    gated_toggle <= !gated_toggle;
  end

  gate_open : assert property (@(posedge clk) disable iff (!active)
    enable == (load || !reset_n) && test_enable == scan_en &&
    (gated_toggle != $past(gated_toggle)) ==
      ((source_toggle != $past(source_toggle)) && $past(load || !reset_n || scan_en)))
    else $error("%m: gate not open exactly with its load (enable %b, load %b, reset_n %b)",
                enable, load, reset_n);

endmodule

// ===========================================================================
// One held register bank against its load condition
// ===========================================================================

module held_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             active,
  input logic             reset_n,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  held_value : assert property (@(posedge clk) disable iff (!active)
    !$stable(value) |-> $past(load || !reset_n))
    else $error("%m: bank changed without a load");

endmodule
