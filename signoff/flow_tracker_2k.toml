# The 2,048-flow part: the tree built with FLOWS_2048, twenty table banks and
# the queue's two macros, at the specification's core_clk of 118 MHz.
include = ["signoff/flow_tracker_2k.limits.toml", "signoff/flow_tracker.common.toml", "signoff/flow_tracker.part118.toml"]
name = "flow_tracker_2k"
design = "design_2k.json"

[files]
synth = "build/part_2k/synth/flow_tracker.v"
def = "build/part_2k/layout/eco/flow_tracker.def"
gds = "build/part_2k/views/flow_tracker.gds"
