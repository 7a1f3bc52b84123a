# The 2,048-flow part: the tree built with FLOWS_2048, twenty table banks and
# the queue's two macros, at the specification's core_clk of 118 MHz.
include = ["signoff/flow_tracker_2k.limits.toml", "signoff/flow_tracker.common.toml"]
name = "flow_tracker_2k"
design = "design_2k.json"

# The part's build folder (PART_2K_DIR of flow/part_2k.mk).
[vars]
part_dir = "build/part_2k"

[files]
synth = "$part_dir/synth/flow_tracker.v"
def = "$part_dir/layout/respread/flow_tracker.def"
gds = "$part_dir/views/flow_tracker.gds"

# OWN DECKS
# The kit's recommended TopMetal2 rule TM2.bR (space beside lines wider than
# 5.0 um over runs of more than 50 um), which the kit's deck holds among the
# recommended rules that the drc check leaves out. The earlier releases'
# configurations do not run it: their layouts break it (README, Open items).
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]

# OUTLINE
# Fixed at the part's RTL freeze: a die of 3,304.80 x 2,208.78 um, 7,299,576 um2 (floorplan notes,
# Outline of the 2,048-flow part).
[[goal]]
figure = "die_area_um2"
min = 7299000
max = 7300000

# MODES
# Those of the 118 MHz part.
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

# POWER
# The window and the method are the 118 MHz part's (its power file): the analysis misses most of
# a macro's access energy, so `make part-2k-macro-power` counts every access of the SYN flood's
# full-rate window and prices it at the typical Liberty's clock-pin energy. A table bank is
# accessed about half as often as a table macro of the 1,024-flow part: 3.07 to 3.37 mW a bank
# and 4.00 mW a queue macro. The difference to the analysis, averaged over the instances of each
# macro (1.79 to 2.12 and 2.04 to 2.06 mW), is added to each instance.
[power]
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.953
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.054
