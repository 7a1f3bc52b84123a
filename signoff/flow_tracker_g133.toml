# Release 2.0: the 133 MHz speed grade as released, a drop-in for release 1.1.
# Its layout is built in the copy of the tree that releases/release_2_0.mk
# makes; sign-off runs from the tree's root, so that the lock is checked
# there, and reads the copy's netlists, layout, views and constraints. The
# RTL, the bench and the port constraints are the tree's, unchanged since.
# The locked period is a longest period; the grade's goals bind it to 7.5 ns.
include = ["signoff/flow_tracker.limits.toml", "signoff/flow_tracker.common.toml"]
name = "flow_tracker-g133"
design = "design_g133.json"

[files]
synth = "build/release_2_0/build/synth/flow_tracker.v"
def = "build/release_2_0/build/layout/eco/flow_tracker.def"
gds = "build/release_2_0/build/views/flow_tracker.gds"

# GOALS OF THE GRADE
[[goal]]
figure = "period_ns"
max = 7.5

# one packet every two cycles at 133 MHz
[[goal]]
figure = "bench_throughput_mpps"
min = 66.5

[[goal]]
figure = "bench_annotation_latency_cycles"
max = 8

# FROZEN
# The grade swaps the instance of release 1.1: it starts from the rebuilt 1.0
# routed layout, whose ports, pins, pin order and outline the ECO of 1.1 kept,
# and keeps them. Placement, the macros' places, the tree and the wiring may
# change.
[frozen]
start = "build/release_1_0/layout/eco/flow_tracker.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for release 1.1: same outline and pins, so the chip swaps the instance"

# MODES
# core_clk at 7.5 ns in func and mbist; the test modes keep 40 ns.
[[mode]]
name = "func"
sdc = ["build/release_2_0/tree/constraints/g133/flow_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release_2_0/tree/constraints/g133/flow_tracker_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/release_2_0/tree/constraints/g133/flow_tracker_mbist.sdc"]

# Scan capture puts every domain on core_clk, so paths between domains that the functional modes
# bound as crossings are timed here as ordinary paths.
[[mode]]
name = "capture"
sdc = ["build/release_2_0/tree/constraints/g133/flow_tracker_capture.sdc"]

# POWER
# The SYN flood's power is that of its full-rate phase, as for the 118 MHz
# part (its configuration gives the window and why). The analysis misses most
# of the macros' access energy; `make macro-power` counts every access of the
# grade's bench run at 7.5 ns and prices it at the typical Liberty: 7.26 mW a
# table macro (6.90 to 7.63) and 4.23 mW a queue macro, where the analysis
# gives 4.88 and 2.03 mW. The difference, averaged over the instances of each
# macro (2.24 to 2.52 and 2.19 to 2.21 mW), is added to each instance.
[power]
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.379
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.201

# EXTRA BENCH
# The main bench again with monitors bound by cell type: table macros
# alternate read and write slots, and every gated and macro clock rises with a
# clock of the block.
[[extra_bench]]
top = "flow_tracker_monitor_tb"
files = ["tb/flow_tracker_tb.sv", "tests/monitor/clock_edge_monitor.sv", "tests/monitor/macro_slot_monitor.sv", "tests/monitor/flow_tracker_monitor_tb.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=mbist"]
