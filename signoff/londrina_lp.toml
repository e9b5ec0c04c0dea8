# ---------------------------------------------------------------------------
# londrina_lp.toml   Sign-off of the low-power channel top
# ---------------------------------------------------------------------------

include = "signoff/londrina_lp.limits.toml"
design  = "designs/londrina_lp.json"

# The top is 3.9 mm2 of layout; its checks get three times the usual time.
patience = 3

# ---- layout -----------------------------------------------------------------
[files]
synth = "build/lp/londrina/synth.v"
def   = "build/lp/londrina/final.def"
gds   = "build/lp/londrina/final.gds"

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
lef    = "build/lp/pathgroup/pathgroup.lef"
gds    = "build/lp/pathgroup/final.gds"
report = "build/lp/signoff/pathgroup/report.json"
lib    = { slow = "build/lp/pathgroup/pathgroup_slow.lib", typical = "build/lp/pathgroup/pathgroup_typ.lib", fast = "build/lp/pathgroup/pathgroup_fast.lib" }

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

# ---- clock gate properties --------------------------------------------------
# The bench again, with release 1.4's gate and held-register properties
# bound into the RTL by name. The sign-off runs it in the coverage and mutant
# checks only, never on the netlists, which keep none of those names. The
# mutant runs simulate the whole channel as a flat netlist, so no property
# is bound there.
[[extra_bench]]
top      = "londrina_tb"
files    = ["views/dacser/dacser_pkg.sv", "views/dacser/dacser_model.sv", "build/lp/src/tb/*.sv",
            "tb/lp/*.sv"]
plusargs = ["+test=workload,ratio_half +cases=build/lp/src/tests/cases/north",
            "+test=path_enable +cases=build/lp/src/tests/cases/north",
            "+test=packets,coef_error_0,coef_error_1,coef_error_2 +cases=build/lp/src/tests/cases/north",
            "+test=reset_mid,clear_reset,clear_first +verilator+rand+reset+2 +verilator+seed+5 +cases=build/lp/src/tests/cases/north",
            "+test=restarts,underrun,input_lost +cases=build/lp/src/tests/cases/north",
            "+test=clear_traffic +cases=build/lp/src/tests/cases/north"]
