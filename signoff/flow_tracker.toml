include = "signoff/flow_tracker.limits.toml"
design = "design.json"

[files]
synth = "build/synth/flow_tracker.v"
def = "build/layout/detail_place/flow_tracker.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flow_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_tracker_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/flow_tracker_mbist.sdc"]

# Scan capture puts every domain on core_clk, so paths between domains that the functional modes
# bound as crossings are timed here as ordinary paths.
[[mode]]
name = "capture"
sdc = ["constraints/flow_tracker_capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# PORT BUDGETS
# tracker_ready leaves from a register beside the annotation port and goes to the same switch logic.
[[timing.port]]
name = "tracker_ready"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# The scan ports reach the first and last flop of each chain in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# In the test modes the functional ports keep at least their functional budgets, against core_clk
# wherever the root muxes put their domain on it, and the scan ports get the ring's share of the
# 25 MHz test clock.
[[timing.port]]
name = "*"
modes = ["shift", "capture", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"
