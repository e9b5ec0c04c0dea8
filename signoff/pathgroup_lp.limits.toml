# Londrina-CIP power recovery on the north channel, path-group partition with two paths and feedthrough lanes: limits from the specification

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


# ---- goals ------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"              # outline at 54% of the placeable area with feedthrough
max    = 1383000                     # lanes: 491,400 um2 of routed cells (54.7% of 898,380 um2
                                     # of rows at 289 rows) need 910,000 um2 of rows, 292 rows
                                     # in a 1,244.16 x 1,111.32 um die (1,382,660 um2)
