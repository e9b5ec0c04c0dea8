# Londrina-CIP north derivative, path-group partition with two paths and feedthrough lanes: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 34000                        # ceiling: twice the estimate of 17,000 for a two-path partition

[timing]
max_delay_ns = 7.272                 # any bounded crossing, one functional period

# ---- clocks -----------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.272               # 137.5 MHz
uncertainty_ns = [0.05, 0.22]        # hold, setup

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0                # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

# ---- power and routing ------------------------------------------------------
[limits]
ir_drop_pct = 1.5                    # half of the 3% per rail; the top takes the other half

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

