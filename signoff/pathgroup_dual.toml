# ---------------------------------------------------------------------------
# pathgroup_dual.toml   Sign-off of the dual-path partition
# ---------------------------------------------------------------------------

include = "signoff/pathgroup_dual.limits.toml"
design  = "designs/pathgroup_dual.json"

# ---- layout -----------------------------------------------------------------
[files]
synth = "build/dual/pathgroup/synth.v"
def   = "build/dual/pathgroup/final.def"
gds   = "build/dual/pathgroup/final.gds"

# ---- modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pathgroup_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pathgroup_shift.sdc"]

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
# Every lane is registered at both ends of a channel hop, so each partition
# edge takes 4.5 ns of the 7.272 ns period. Shift keeps the same budgets,
# since the hop is the same wire at any period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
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
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20
