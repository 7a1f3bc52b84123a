include = ["signoff/flow_tracker.limits.toml", "signoff/flow_tracker.common.toml"]
design = "design.json"

[files]
synth = "build/synth/flow_tracker.v"
def = "build/layout/eco/flow_tracker.def"
gds = "build/views/flow_tracker.gds"

# EXTRA BENCH
# The main testbench keeps to the ports. This one runs it again with monitors bound by cell type,
# which check that the table macros alternate read and write slots and that every gated and macro
# clock rises with a clock of the block.
[[extra_bench]]
top = "flow_tracker_monitor_tb"
files = ["tb/flow_tracker_tb.sv", "tests/monitor/clock_edge_monitor.sv", "tests/monitor/macro_slot_monitor.sv", "tests/monitor/flow_tracker_monitor_tb.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=mbist"]
