# Flow tracker limits, 2,048-flow part, from the specification
kind = "block"
kit = "ihp-sg13g2"

# about 30,000 cells planned, as for the 1,024-flow part; the ceiling is twice that
cells = 60000

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "exp_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan shift at 25 MHz, with the largest setup margin of the functional clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# PORT BUDGETS
[[timing.port]]
name = "meta_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "annot_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "exp_t*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test pins
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# 2% at 1.25 times the SYN-flood power is 1.6% at the SYN-flood power, since static drop scales with current
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=synflood"

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled GDS
[decks]
density = true

# one packet every two cycles at 118 MHz
[[goal]]
figure = "bench_throughput_mpps"
min = 59.0

[[goal]]
figure = "bench_annotation_latency_cycles"
max = 8

# twenty RM_IHPSG13_1P_512x64 banks and two RM_IHPSG13_2P_512x32 macros
[[goal]]
figure = "macro_area_um2"
min = 3303000
