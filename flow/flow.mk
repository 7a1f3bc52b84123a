# LAYOUT
LAYOUT_DIR = build/layout
LAYOUT_STAGES = floorplan pins scan_swap power_grid global_place scan_stitch detail_place
LAYOUT_SCRIPTS = flow/common.tcl flow/settings.tcl
PLACED_DEF = $(LAYOUT_DIR)/detail_place/flow_tracker.def
PLACED_NETLIST = $(LAYOUT_DIR)/detail_place/flow_tracker.v
PICTURE_RESOLUTION ?= 3
OPENROAD ?= openroad

.PHONY: floorplan place floorplan-check layout-picture mode-timing $(addprefix layout-,$(LAYOUT_STAGES))

# Each stage reads the database of the one before it and writes its own, with
# a DEF and a netlist for other tools, into a folder of its own. A stage is
# redone when the content of its scripts, constraints or input database
# changes, not their dates.
define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sha256: FORCE $(2)
	$$(call content_stamp,$$@,flow/$(1).tcl $(LAYOUT_SCRIPTS) $(SYNTH_SDC) $(2),$$(LAYOUT_RUN))

$(LAYOUT_DIR)/$(1)/flow_tracker.odb: $(LAYOUT_DIR)/$(1)/inputs.sha256
	@test -n "$$(LAYOUT_RUN)" || { echo "LAYOUT_RUN, the command that runs a layout script, is not set"; exit 1; }
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(SYNTH_SDC) \
		$$(LAYOUT_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 \
		|| { grep -E 'STAGE FAIL|Error' $(LAYOUT_DIR)/$(1)/$(1).log | head -20; exit 1; }
	@grep -E '^(worst slack|tns)' $(LAYOUT_DIR)/$(1)/$(1).log | sed 's/^/$(1): /'

$(LAYOUT_DIR)/$(1)/flow_tracker.def $(LAYOUT_DIR)/$(1)/flow_tracker.v: $(LAYOUT_DIR)/$(1)/flow_tracker.odb

layout-$(1): $(LAYOUT_DIR)/$(1)/flow_tracker.odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pins,$(LAYOUT_DIR)/floorplan/flow_tracker.odb))
$(eval $(call layout_stage,scan_swap,$(LAYOUT_DIR)/pins/flow_tracker.odb))
$(eval $(call layout_stage,power_grid,$(LAYOUT_DIR)/scan_swap/flow_tracker.odb))
$(eval $(call layout_stage,global_place,$(LAYOUT_DIR)/power_grid/flow_tracker.odb))
$(eval $(call layout_stage,scan_stitch,$(LAYOUT_DIR)/global_place/flow_tracker.odb))
$(eval $(call layout_stage,detail_place,$(LAYOUT_DIR)/scan_stitch/flow_tracker.odb))

floorplan: layout-power_grid

place: layout-detail_place

# MODE TIMING
# Each mode is timed at one corner in a session of its own, with the mode's
# own constraints, on the database of TIMING_STAGE.
TIMING_STAGE ?= detail_place
TIMING_CORNER ?= slow
TIMING_MODES = func shift capture mbist
MODE_TIMING_DIR = $(LAYOUT_DIR)/modes/$(TIMING_STAGE)_$(TIMING_CORNER)

mode-timing: $(LAYOUT_DIR)/$(TIMING_STAGE)/flow_tracker.odb
	@mkdir -p $(MODE_TIMING_DIR)
	@status=0; for mode in $(TIMING_MODES); do \
		LAYOUT_DIR=$(LAYOUT_DIR) TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$$mode TIMING_CORNER=$(TIMING_CORNER) \
			$(LAYOUT_RUN) flow/mode_timing.tcl > $(MODE_TIMING_DIR)/$$mode.log 2>&1 || status=1; \
		grep -E '^(worst slack|tns)|Error' $(MODE_TIMING_DIR)/$$mode.log | sed "s/^/$$mode: /"; \
	done; exit $$status

floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

layout-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=doc/layout_placed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/picture.log; exit 1; }
