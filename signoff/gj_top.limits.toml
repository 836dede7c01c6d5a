# gj_top: limits from the specification of the groupjoin top level
kind = "block"
kit = "asap7"
cells = 34000                     # twice the top's own estimate of 17,000

[timing]
max_delay_ns = 0.909              # rst_n, axil_rst_n and the power handshake

# Scan shift runs on port clk at 100 MHz, so its entry comes first.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lite_clk"
modes = ["func", "func_off", "capture"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Forwarded lite_clk on port axil_aclk
[[timing.clock]]
name = "axil_aclk"
modes = ["func", "func_off", "capture"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.clock]]
name = "clk"
modes = ["func", "func_off", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Tuples from the adjacent filter engine
[[timing.port]]
name = "s_tuple_*"
modes = ["func", "func_off", "capture"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Spill read-back
[[timing.port]]
name = "s_spill_*"
modes = ["func", "func_off", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Spill write
[[timing.port]]
name = "m_spill_*"
modes = ["func", "func_off", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Results
[[timing.port]]
name = "m_result_*"
modes = ["func", "func_off", "capture"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, timed against lite_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func", "func_off", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0                 # top share of 3% / 1.25; each partition holds 0.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5    # estimate for each SRAM

# Throughput, from the workload run of the testbench
[[goal]]
figure = "bench_pass1_tuples_per_kcycle"
min = 2000

[[goal]]
figure = "bench_pass2_rows_per_kcycle"
min = 2000

# Outline at RTL freeze: 416.88 x 278.64 um, four partitions and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 116160
