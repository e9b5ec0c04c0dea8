# ---------------------------------------------------------------------------
# pathgroup_lp.toml   Sign-off of the low-power partition
# ---------------------------------------------------------------------------

include = "signoff/pathgroup_lp.limits.toml"
design  = "designs/pathgroup_lp.json"

# ---- layout -----------------------------------------------------------------
[files]
synth = "build/lp/pathgroup/synth.v"
def   = "build/lp/pathgroup/final.def"
gds   = "build/lp/pathgroup/final.gds"

# ---- modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pathgroup_north_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pathgroup_north_shift.sdc"]

# ---- macros -----------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The DAC macro stands in the top's RTL, which the bench around this level reads.
[[macro]]
name  = "dacser"
lef   = "views/dacser/dacser.lef"
model = ["views/dacser/dacser_pkg.sv", "views/dacser/dacser_model.sv"]

# ---- test logic -------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are added by the layout flow, after synthesis"

# ---- structure --------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is in the partition's port list for the chip's test controller and drives nothing inside the partition"

# ---- port budgets -----------------------------------------------------------
# Every lane passes through the partition without a register. A lane input
# that feeds a register carries its latest arrival at any of the four
# placements, and each feedthrough arc gets at most 1.00 ns from the output
# delay that its input leaves. Shift keeps the same budgets, since each lane
# is the same wire at any period. Named entries come first, and the last
# entry covers the reset and the scan ports.
[[timing.port]]
name      = ["bc_in_*", "sd_in_*", "pg_id_in*"]
input_ns  = [0.0, 4.8]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["bc_out_*", "sd_out_*", "pg_id_out*"]
output_ns = [0.0, 1.25]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["link_in_*"]
input_ns  = [0.1, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["link_out_*"]
output_ns = [-0.1, 1.75]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["rs_in_*"]
input_ns  = [0.5, 5.55]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Slot 0 of the result lane leaves this partition's own registers with 3.80
# ns, slots 1 to 3 pass through with 0.50; both hold -0.50 ns against the
# north region's later clock. The entry holds the looser bound of each.
[[timing.port]]
name      = ["rs_out_*"]
output_ns = [-0.5, 0.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]               # the top's 10 ns shift budget, then the strip
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---- clock gate properties --------------------------------------------------
# The bench again, with release 1.4's gate and held-register properties
# bound into the RTL by name. The sign-off runs it in the coverage and mutant
# checks only, never on the netlists, which keep none of those names. The
# mutant runs simulate the partition as a flat netlist, so only the top's
# properties are bound there.
[[extra_bench]]
top      = "londrina_tb"
files    = ["rtl/common/sync2.sv", "rtl/top/dac_if.sv", "rtl/top/dacser.sv", "rtl/top/farrow.sv",
            "rtl/top/link_rx.sv", "rtl/north/link_register.sv", "rtl/lp/londrina.sv",
            "rtl/north/result_register.sv", "rtl/lp/status_output.sv", "rtl/lp/status_source.sv",
            "rtl/top/path_sum.sv", "rtl/lp/pkt_decoder.sv", "rtl/lp/resampler.sv",
            "views/dacser/dacser_pkg.sv", "views/dacser/dacser_model.sv", "build/lp/src/tb/*.sv",
            "tb/lp/*.sv"]
plusargs = ["+test=workload,ratio_half +cases=build/lp/src/tests/cases/north",
            "+test=path_enable +cases=build/lp/src/tests/cases/north",
            "+test=packets,coef_error_0,coef_error_1,coef_error_2 +cases=build/lp/src/tests/cases/north",
            "+test=reset_mid,clear_reset,clear_first +verilator+rand+reset+2 +verilator+seed+5 +cases=build/lp/src/tests/cases/north",
            "+test=restarts,underrun,input_lost +cases=build/lp/src/tests/cases/north",
            "+test=clear_traffic +cases=build/lp/src/tests/cases/north"]
