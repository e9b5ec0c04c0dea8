# Londrina-CIP power recovery on the north channel, eight-path channel top level with the top beside the macro: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 28000                        # ceiling: twice the top's own estimate of 14,000

[timing]
max_delay_ns = 7.272                 # the DAC macro's READY, the only asynchronous input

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

# ---- ports ------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.3]               # input link: 3.3 ns input delay
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---- power and routing ------------------------------------------------------
[limits]
ir_drop_pct = 1.5                    # half of the 3% per rail; the partition takes the other half

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# ---- goals ------------------------------------------------------------------
[[goal]]
figure = "bench_samples_per_kcycle"  # FIGURE samples_per_kcycle, workload run
min    = 1000                        # one complex sample per cycle

[[goal]]
figure = "bench_latency_excess_cycles"   # FIGURE latency_excess_cycles: worst latency less programmed delay
max    = 20

[[goal]]
figure = "die_area_um2"              # strip at 50% of the top's free area with the top beside
max    = 6305000                     # the macro: four partitions at their 1,383,000 um2 outline,
                                     # twice the top's 269,897 um2 of routed cells, the macro with
                                     # its halo and five 15 um channels, at 1,244.16 um wide
