# ---------------------------------------------------------------------------
# londrina_north_eco.toml   Sign-off of the status-clear ECO top
# ---------------------------------------------------------------------------

include = "signoff/londrina_north.limits.toml"
design  = "designs/londrina_north_eco.json"

# The top is 3.9 mm2 of layout; its checks get three times the usual time.
patience = 3

# ---- layout -----------------------------------------------------------------
# The netlist synthesized from the patched RTL, and the ECO's layout.
[files]
synth = "build/north_eco/londrina/synth.v"
def   = "build/north_eco/londrina/final.def"
gds   = "build/north_eco/londrina/final.gds"

# ---- modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/londrina_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/londrina_shift.sdc"]

# ---- macros -----------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name  = "dacser"
lef   = "views/dacser/dacser.lef"
lib   = { slow = "views/dacser/dacser_slow_1p08V_125C.lib", typical = "views/dacser/dacser_typ_1p20V_25C.lib", fast = "views/dacser/dacser_fast_1p32V_m40C.lib" }
model = ["views/dacser/dacser_pkg.sv", "views/dacser/dacser_model.sv"]

[[macro]]
name   = "pathgroup"
lef    = "build/north/pathgroup/pathgroup.lef"
gds    = "build/north/pathgroup/final.gds"
report = "build/north_eco/signoff/pathgroup/report.json"
lib    = { slow = "build/north/pathgroup/pathgroup_slow.lib", typical = "build/north/pathgroup/pathgroup_typ.lib", fast = "build/north/pathgroup/pathgroup_fast.lib" }

# ---- crossings --------------------------------------------------------------
# rst_n is synchronous to clk at the pin and timed by recovery and removal
# checks in both modes, so it is no crossing.
[[crossing]]
scheme = "synchroniser"
from   = ["u_dac.READY"]
reason = "the DAC macro's READY output is asynchronous to clk and enters the two-flop synchronizer in dac_if"

# ---- test logic -------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_pg*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, lock-up latches and chains are added by the layout flow, after synthesis; the partitions' scan inputs then come from the top's own chain segments, and with scan_en at 0 only the scan path reads them"

# ---- timing cases -----------------------------------------------------------
[[timing.analog_port]]
name   = ["dac_txp", "dac_txn"]
reason = "the DAC macro's serial outputs pass straight to the pads as analog signals"

# ---- structure ----------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_input_*", "scan_lockup_dac_*"]
reason = "lock-up latches where the top's scan chains cross into and out of the partitions"

# ---- decks --------------------------------------------------------------------
# The kit's extra rules are left out above 10,000 cells, as at a release; the
# main rules run in full.
[decks]
extra_rules = false

# ---- ECO ----------------------------------------------------------------------
# The start is release 1.2's routed top, as make rebuilds it. The cells
# removed are the gates of the old next-state cones that only the changed
# registers read (_29888_ and _31327_ to _31349_), which the ECO sweeps once
# their registers take the new cones. The sinks added to the tree are the
# two new registers, each on an existing leaf of the north region.
[frozen]
start  = "build/north/londrina/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_29888_", "_31327_", "_31328_", "_31329_", "_31330_", "_31331_", "_31344_", "_31345_", "_31347_", "_31349_",
          "u_pkt_decoder.clear_pulse$_DFF_PN0_", "u_status_source.lane_clear$_DFF_PN0_"]
reason = "the removed cells are the dead gates of the changed registers' old cones; the added sinks are the two new registers of the clear pulse"

# The ECO's own bounds, derived from the changed cones in the Channel
# Specification, section 14.10.
[[goal]]
figure = "cells_added"
max    = 30

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 126
