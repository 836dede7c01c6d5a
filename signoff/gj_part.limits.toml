# gj_part: limits from the specification of the groupjoin partition
kind = "block"
kit = "asap7"
cells = 44000                     # twice the estimate of 22,000 at WAYS = 4

# Scan shift runs on port clk at 100 MHz, so its entry comes first.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.3                 # partition share of 3% / 1.25; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5    # estimate for each SRAM

# Outline at RTL freeze: 92.448 x 181.44 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16775
