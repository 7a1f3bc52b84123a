# THE 2,048-FLOW PART
# The tree with FLOWS_2048, built as the 118 MHz part (the constraints in
# constraints/, no grade settings) with the layout settings of
# flow/part_2k.tcl, into folders of its own under PART_2K_DIR. The floorplan
# and pins stages run scripts of their own; every other stage runs the tree's
# script through flow/part_2k_stage.tcl, which gives it this part's macro
# check. The sub-make reads this file again with PART_2K_SUBMAKE set and then
# sees none of its rules.
.PHONY: part-2k-synth part-2k-synth-units part-2k-floorplan part-2k-place part-2k-route part-2k-views part-2k-mode-timing \
	part-2k-early part-2k-floorplan-check part-2k-picture part-2k-routed-picture part-2k-equivalence part-2k-function part-2k-layout-checks part-2k-signoff-run part-2k-signoff-steps \
	part-2k-reset-crossings-check

ifeq ($(PART_2K_SUBMAKE),)
PART_2K_DIR ?= build/part_2k
PART_2K_CONFIG = signoff/flow_tracker_2k.toml
PART_2K_LAYOUT = $(PART_2K_DIR)/layout
PART_2K_OWN_STAGES = floorplan pins
PART_2K_STAGE_SCRIPTS = $(foreach stage,$(filter-out $(PART_2K_OWN_STAGES),$(LAYOUT_STAGES)), \
	LAYOUT_SCRIPT_$(stage)=flow/part_2k_stage.tcl)
# The part's routed layout: its repair (eco), then the spread stages
# (flow/spread.tcl) without smaller cluster drivers, since no repair follows
# them.
PART_2K_ROUTED_STAGE = respread
# The clock check holds the part's core_clk register spread to its listed
# 249 ps at slow and 208 ps at fast (against the derived 217 and 100 ps).
PART_2K_VARS = PART_2K_SUBMAKE=1 RELEASE_SUBMAKE=1 ECO_SUBMAKE=1 $(PART118_VARS) CLOCK_SPREAD_LIMITS="slow 0.249 fast 0.208" \
	ROUTED_STAGE=$(PART_2K_ROUTED_STAGE) SPREAD_INPUT=eco SPREAD_SMALLER=0 \
	LAYOUT_SCRIPT_spread=flow/part_2k_stage.tcl LAYOUT_SCRIPT_respread=flow/part_2k_stage.tcl \
	SYNTH_DEFINES=FLOWS_2048 LAYOUT_GRADE_SETTINGS=flow/part_2k.tcl SIGNOFF_CONFIG=$(PART_2K_CONFIG) \
	SYNTH_DIR=$(PART_2K_DIR)/synth LAYOUT_DIR=$(PART_2K_LAYOUT) VIEWS_DIR=$(PART_2K_DIR)/views \
	VIEWS_CHECK_DIR=$(PART_2K_DIR)/views_check CHECKS_DIR=$(PART_2K_DIR)/own_checks EQ_DIR=$(PART_2K_DIR)/eq/placed \
	DENSITY_DIR=$(PART_2K_DIR)/density SIGNOFF_OUT=$(PART_2K_DIR)/signoff POWER_CONFIG=$(PART_2K_CONFIG) \
	IR_SYNFLOOD_DIR=$(PART_2K_DIR)/signoff/ir IR_SELFTEST_DIR=$(PART_2K_DIR)/own_checks/mbist_ir \
	IR_MAP_OUT=$(PART_2K_DIR)/ir_maps IR_MAP_BUILD=$(PART_2K_DIR)/ir_maps \
	LAYOUT_PART_SCRIPTS="flow/part_2k_common.tcl flow/part_2k_place_repair.tcl flow/part_2k_clock_balance.tcl" LAYOUT_SCRIPT_floorplan=flow/part_2k_floorplan.tcl \
	LAYOUT_SCRIPT_pins=flow/part_2k_pins.tcl $(PART_2K_STAGE_SCRIPTS)
PART_2K_SUB = $(MAKE) --no-print-directory $(PART_2K_VARS)

# STAGES
part-2k-synth:
	$(PART_2K_SUB) synth

part-2k-synth-units:
	$(PART_2K_SUB) synth-units

part-2k-reset-crossings-check:
	$(PART_2K_SUB) reset-crossings-check

part-2k-floorplan:
	$(PART_2K_SUB) floorplan

part-2k-place:
	$(PART_2K_SUB) place

part-2k-route:
	$(PART_2K_SUB) route

part-2k-views:
	$(PART_2K_SUB) route views

# One stage and those before it, such as part-2k-layout-global_route; also
# part-2k-layout-checks, the checks of the routed layout.
part-2k-layout-%:
	$(PART_2K_SUB) layout-$*

# The part's whole sign-off on its routed layout and GDS, and the own checks
# that sign-off does not make, each step run even after one fails.
part-2k-signoff-run: part-2k-views
	signoff run $(PART_2K_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_OPTIONS) --out $(PART_2K_DIR)/signoff

PART_2K_OWN_STEPS = part-2k-own-checks part-2k-layout-checks part-2k-floorplan-check part-2k-macro-power

part-2k-signoff-steps: export CHECK_STAGE = $(PART_2K_ROUTED_STAGE)
part-2k-signoff-steps: part-2k-views
	@( $(call run_steps,2K,$(PART_2K_OWN_STEPS)) )

# Sign-off's function checks of the part: its bench runs, coverage and mutants.
part-2k-function:
	signoff run $(PART_2K_CONFIG) --only lock,design,bench,coverage,mutants --out $(PART_2K_DIR)/signoff-function

part-2k-equivalence:
	$(PART_2K_SUB) equivalence

# CHECKS OF THE PLACED LAYOUT
# Every mode at the slow corner, or TIMING_STAGE and TIMING_CORNER as given.
part-2k-mode-timing:
	$(PART_2K_SUB) mode-timing

# Decap and filler, spare reach and the clock tree on the routed part.
part-2k-layout-checks:
	$(PART_2K_SUB) layout-checks

part-2k-floorplan-check:
	$(PART_2K_SUB) floorplan-check

part-2k-early: part-2k-place
	signoff run $(PART_2K_CONFIG) --early $(PART_2K_LAYOUT)/detail_place/flow_tracker.def --out $(PART_2K_DIR)/signoff-early

# The floorplan notes' figure of the placed part.
PART_2K_PICTURE ?= doc/layout_2k_placed.png

# The run record's picture of the routed part, at 6 um a pixel, since the
# die is 1.7 times the 1,024-flow part's.
PART_2K_ROUTED_PICTURE ?= runs/017_routed.png

part-2k-routed-picture:
	$(PART_2K_SUB) routed-picture ROUTED_PICTURE=$(PART_2K_ROUTED_PICTURE) PICTURE_RESOLUTION=6

part-2k-picture: part-2k-place
	PICTURE_DEF=$(PART_2K_LAYOUT)/detail_place/flow_tracker.def PICTURE_PNG=$(PART_2K_PICTURE) \
		PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_LAYERS=TopMetal2 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit scripts/layout_picture.tcl > $(PART_2K_LAYOUT)/picture.log 2>&1 \
		|| { tail -5 $(PART_2K_LAYOUT)/picture.log; exit 1; }

# OWN CHECKS
# The project's own checks of the stage that CHECK_STAGE names (detail_place
# by default, eco for the routed layout) and their bad inputs, the macro
# access power of the part's SYN flood and the hand-off power table.
.PHONY: part-2k-own-checks part-2k-own-checks-faults part-2k-macro-power part-2k-floorplan-check-fault part-2k-power-table

part-2k-own-checks:
	$(PART_2K_SUB) own-checks

part-2k-own-checks-faults:
	$(PART_2K_SUB) own-checks-faults

part-2k-macro-power:
	$(PART_2K_SUB) macro-power

part-2k-floorplan-check-fault:
	$(PART_2K_SUB) floorplan-check-fault

part-2k-power-table:
	$(PART_2K_SUB) power-table
endif
