// ---------------------------------------------------------------------------
// londrina_pkg.sv   Sizing parameter of the dual-path build
// ---------------------------------------------------------------------------
package londrina_pkg;

  // Paths per partition of the dual-path derivative
  localparam int PATHS = 2;

endpackage
