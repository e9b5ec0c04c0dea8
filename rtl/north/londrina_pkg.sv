// ---------------------------------------------------------------------------
// londrina_pkg.sv   Sizing parameter of the north build
// ---------------------------------------------------------------------------
package londrina_pkg;

  // Paths per partition of the north derivative
  localparam int PATHS = 2;

endpackage
