# LAYOUT
LAYOUT_DIR = build/layout
LAYOUT_STAGES = floorplan pins scan_swap power_grid global_place scan_stitch detail_place spare_cells clock_tree \
	global_route detail_route eco
LAYOUT_SCRIPTS = flow/common.tcl flow/settings.tcl flow/parasitics.tcl flow/clock_split.tcl flow/clock_split_build.tcl $(LAYOUT_GRADE_SETTINGS) \
	$(LAYOUT_PART_SCRIPTS)
# A part may run a stage from a script of its own, LAYOUT_SCRIPT_<stage>;
# every other stage runs flow/<stage>.tcl. The stage's name reaches the script
# as LAYOUT_STAGE.
layout_script = $(or $(LAYOUT_SCRIPT_$(1)),flow/$(1).tcl)
PLACED_DEF = $(LAYOUT_DIR)/detail_place/flow_tracker.def
PLACED_NETLIST = $(LAYOUT_DIR)/detail_place/flow_tracker.v
PICTURE_RESOLUTION ?= 3
TIMING_MODES = func shift capture mbist
PYTHON_EXE ?= python3
OPENROAD ?= openroad

.PHONY: floorplan place route floorplan-check layout-picture routed-picture mode-timing layout-checks views $(addprefix layout-,$(LAYOUT_STAGES))

# Each stage reads the database of the one before it and writes its own, with
# a DEF and a netlist for other tools, into a folder of its own. A stage is
# redone when the content of its scripts, constraints or input database, or
# the layout tool's own session settings, change, not their dates.
define layout_stage
$(LAYOUT_DIR)/$(1)/inputs.sha256: FORCE $(2)
	$$(call content_stamp,$$@,$$(sort flow/$(1).tcl $$(call layout_script,$(1))) $(LAYOUT_SCRIPTS) $(SYNTH_SDC) $(2),$$(LAYOUT_RUN) $$(LAYOUT_SESSION) $$(PLATFORM_DIR)$(if $(3), $(3)))

$(LAYOUT_DIR)/$(1)/flow_tracker.odb: $(LAYOUT_DIR)/$(1)/inputs.sha256
	@test -n "$$(LAYOUT_RUN)" || { echo "LAYOUT_RUN, the command that runs a layout script, is not set"; exit 1; }
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(SYNTH_SDC) LAYOUT_STAGE=$(1) $(3) \
		$$(LAYOUT_RUN) $$(call layout_script,$(1)) > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 \
		|| { grep -E 'STAGE FAIL|Error' $(LAYOUT_DIR)/$(1)/$(1).log | head -20; exit 1; }
	@grep -E '^(worst slack|tns)' $(LAYOUT_DIR)/$(1)/$(1).log | sed 's/^/$(1): /'

$(LAYOUT_DIR)/$(1)/flow_tracker.def $(LAYOUT_DIR)/$(1)/flow_tracker.v: $(LAYOUT_DIR)/$(1)/flow_tracker.odb

layout-$(1): $(LAYOUT_DIR)/$(1)/flow_tracker.odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
# Every stage reads the functional constraints that synthesis writes beside
# its netlist, so they are made before the first stage is judged.
$(LAYOUT_DIR)/floorplan/inputs.sha256: $(SYNTH_SDC)
$(eval $(call layout_stage,pins,$(LAYOUT_DIR)/floorplan/flow_tracker.odb $(PIN_SOURCE_DEF)))
$(eval $(call layout_stage,scan_swap,$(LAYOUT_DIR)/pins/flow_tracker.odb))
$(eval $(call layout_stage,power_grid,$(LAYOUT_DIR)/scan_swap/flow_tracker.odb))
$(eval $(call layout_stage,global_place,$(LAYOUT_DIR)/power_grid/flow_tracker.odb))
$(eval $(call layout_stage,scan_stitch,$(LAYOUT_DIR)/global_place/flow_tracker.odb))
$(eval $(call layout_stage,detail_place,$(LAYOUT_DIR)/scan_stitch/flow_tracker.odb))
$(eval $(call layout_stage,spare_cells,$(LAYOUT_DIR)/detail_place/flow_tracker.odb))
$(eval $(call layout_stage,clock_tree,$(LAYOUT_DIR)/spare_cells/flow_tracker.odb))
$(eval $(call layout_stage,global_route,$(LAYOUT_DIR)/clock_tree/flow_tracker.odb))
$(eval $(call layout_stage,detail_route,$(LAYOUT_DIR)/global_route/flow_tracker.odb))
$(eval $(call layout_stage,eco,$(LAYOUT_DIR)/detail_route/flow_tracker.odb $(MODE_SDCS)))
# Release 2.2's stages on release 2.1's routed layout (flow/routed.tcl).
ROUTED_STAGE_SCRIPTS = flow/routed.tcl flow/g133c.tcl
.PHONY: layout-leaves layout-gates layout-trim layout-retrim layout-recover layout-downsize layout-spread layout-respread layout-final
$(eval $(call layout_stage,gates,$(LAYOUT_DIR)/eco/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS)))
$(eval $(call layout_stage,trim,$(LAYOUT_DIR)/gates/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS)))
$(eval $(call layout_stage,retrim,$(LAYOUT_DIR)/trim/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS)))
$(eval $(call layout_stage,recover,$(LAYOUT_DIR)/retrim/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS)))
$(eval $(call layout_stage,downsize,$(LAYOUT_DIR)/recover/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS)))
# The tree's cells sized for the part's register spread (flow/spread.tcl),
# on the database of SPREAD_INPUT, and again on the first pass's extraction
# (respread); SPREAD_SMALLER = 1 gives smaller cluster drivers in the first.
# The stages' environment is part of their stamps.
SPREAD_INPUT ?= downsize
SPREAD_SMALLER ?= 1
SPREAD_ENV = SPREAD_INPUT=$(SPREAD_INPUT) SPREAD_SMALLER=$(SPREAD_SMALLER) CLOCK_SPREAD_LIMITS="$(CLOCK_SPREAD_LIMITS)"
$(eval $(call layout_stage,spread,$(LAYOUT_DIR)/$(SPREAD_INPUT)/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS),$(SPREAD_ENV)))
$(eval $(call layout_stage,respread,$(LAYOUT_DIR)/spread/flow_tracker.odb flow/spread.tcl $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS),$(SPREAD_ENV)))
$(eval $(call layout_stage,final,$(LAYOUT_DIR)/respread/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS)))

floorplan: layout-power_grid

place: layout-detail_place

# A stage that no other stage reads (flow/leaves.tcl): cluster drivers of
# the smaller inverter where the tree's slew and a delay limit allow.
$(eval $(call layout_stage,leaves,$(LAYOUT_DIR)/eco/flow_tracker.odb $(MODE_SDCS) $(ROUTED_STAGE_SCRIPTS)))

# The tree's routed layout is release 2.2's last stage; the releases built
# from copies of the tree end at eco, as 2.1's routed layout does.
ROUTED_STAGE ?= final
route: layout-$(ROUTED_STAGE)

# EXTRACTION
ROUTED_DIR = $(LAYOUT_DIR)/$(ROUTED_STAGE)
ROUTED_DEF = $(ROUTED_DIR)/flow_tracker.def
ROUTED_SPEF = $(ROUTED_DIR)/flow_tracker.spef

$(ROUTED_SPEF): $(ROUTED_DIR)/flow_tracker.odb flow/extract.tcl
	ROUTED_STAGE=$(ROUTED_STAGE) LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(SYNTH_SDC) $(LAYOUT_RUN) flow/extract.tcl > $(ROUTED_DIR)/extract.log 2>&1 \
		|| { grep -E 'STAGE FAIL|Error' $(ROUTED_DIR)/extract.log | head -20; exit 1; }
	@grep -E '^(worst slack|tns)' $(ROUTED_DIR)/extract.log | sed 's/^/extracted: /'

# LAYOUT CHECKS
# Decap in every gap that holds one, spare groups over the whole core, and
# the clock tree's spread and fanout at both corners on extracted wires.
CLOCK_CHECK_STAGE ?= $(ROUTED_STAGE)
# The widest core_clk register spread that the clock check passes, by corner
# (ns): a part's targets or listed figures; empty, none is judged.
CLOCK_SPREAD_LIMITS ?=

layout-checks: $(ROUTED_SPEF)
	python3 scripts/check_layout.py fill $(ROUTED_DEF)
	python3 scripts/check_layout.py spares $(ROUTED_DEF)
	@for corner in slow fast; do \
		echo "=== clock tree, $$corner corner"; \
		CHECK_STAGE=$(CLOCK_CHECK_STAGE) CHECK_CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(SYNTH_SDC) \
			CHECK_SPREAD_LIMITS="$(CLOCK_SPREAD_LIMITS)" CHECK_SPREAD_CLOCK=core_clk \
			CHECK_SINKS=$(LAYOUT_DIR)/clock_sinks_$$corner.tsv \
			$(LAYOUT_RUN) scripts/check_clock_tree.tcl > $(LAYOUT_DIR)/clock_check_$$corner.log 2>&1; \
		status=$$?; sed -n '/^clock /,$$p' $(LAYOUT_DIR)/clock_check_$$corner.log | grep -v '^\[' ; \
		test $$status -eq 0 || exit 1; \
	done

# HAND-OFF VIEWS
# Views of the layout's own routed stage follow its rules. A routed folder
# outside the layout's build (a second layout's, say) is taken as given, with
# the GDS that its own stage writes into the views: its files are only checked
# and their contents stamped, so that no layout stage runs for it.
VIEWS_DIR = build/views
VIEW_CORNERS = slow typical fast
VIEW_FILES = $(VIEWS_DIR)/flow_tracker.gds $(VIEWS_DIR)/flow_tracker.lef $(VIEWS_DIR)/flow_tracker.v \
	$(VIEWS_DIR)/flow_tracker.spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/flow_tracker_$(corner).lib) \
	$(foreach mode,$(TIMING_MODES),$(VIEWS_DIR)/flow_tracker_$(mode).sdc)
ROUTED_FILES = $(addprefix $(ROUTED_DIR)/flow_tracker.,odb def v spef)

views: $(VIEW_FILES)

ifneq ($(filter $(abspath $(LAYOUT_DIR))/%,$(abspath $(ROUTED_DIR))),)
VIEW_ODB_SOURCE = $(ROUTED_DIR)/flow_tracker.odb
VIEW_NETLIST_SOURCE = $(ROUTED_DIR)/flow_tracker.v
VIEW_SPEF_SOURCE = $(ROUTED_SPEF)

$(VIEWS_DIR)/flow_tracker.gds: $(ROUTED_DEF) scripts/write_gds.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/write_gds.py $(ROUTED_DEF) $@ > $(VIEWS_DIR)/gds.log 2>&1 || { tail -5 $(VIEWS_DIR)/gds.log; rm -f $@; exit 1; }
	@sed -n '/^layer/,/^wrote/p' $(VIEWS_DIR)/gds.log
else
VIEW_ODB_SOURCE = $(VIEWS_DIR)/routed.sha256
VIEW_NETLIST_SOURCE = $(VIEWS_DIR)/routed.sha256
VIEW_SPEF_SOURCE = $(VIEWS_DIR)/routed.sha256

$(VIEWS_DIR)/routed.sha256: FORCE
	@for file in $(ROUTED_FILES); do \
		test -s $$file || { echo "VIEWS FAIL: $$file is missing, and a routed folder outside $(LAYOUT_DIR) is not built here"; exit 1; }; \
	done
	$(call content_stamp,$@,$(ROUTED_FILES),)

$(VIEWS_DIR)/flow_tracker.gds:
	@echo "VIEWS FAIL: $@ is missing; the GDS of a layout outside $(LAYOUT_DIR) is written by its own stage"; exit 1
endif

$(VIEWS_DIR)/flow_tracker.v: $(VIEW_NETLIST_SOURCE)
	@mkdir -p $(@D)
	cp $(ROUTED_DIR)/flow_tracker.v $@

$(VIEWS_DIR)/flow_tracker.spef: $(VIEW_SPEF_SOURCE)
	@mkdir -p $(@D)
	cp $(ROUTED_SPEF) $@

$(VIEWS_DIR)/flow_tracker.lef: $(VIEW_ODB_SOURCE) flow/views.tcl
	@mkdir -p $(@D)
	VIEW=lef VIEW_FILE=$@ ROUTED_DIR=$(ROUTED_DIR) LAYOUT_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
		|| { tail -5 $(VIEWS_DIR)/lef.log; exit 1; }

# Each corner's model is written in a session of its own from constraints
# without the driving cells, which name the slow library.
$(VIEWS_DIR)/model.sdc: $(SYNTH_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/flow_tracker_%.lib: $(VIEW_SPEF_SOURCE) $(VIEWS_DIR)/model.sdc flow/views.tcl
	VIEW=liberty VIEW_CORNER=$* VIEW_FILE=$@ VIEW_SDC=$(VIEWS_DIR)/model.sdc ROUTED_DIR=$(ROUTED_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
		$(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/liberty_$*.log; exit 1; }

$(VIEWS_DIR)/flow_tracker_%.sdc: $(VIEW_SPEF_SOURCE) $(SDC_DIR)/flow_tracker_%.sdc $(SDC_DIR)/flow_tracker_ports.sdc flow/views.tcl
	@mkdir -p $(@D)
	VIEW=sdc VIEW_FILE=$@ VIEW_SDC=$(SDC_DIR)/flow_tracker_$*.sdc ROUTED_DIR=$(ROUTED_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
		$(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# DENSITY
# The kit's own density deck on the filled GDS, global and windowed limits on
# every layer. The deck's runner exits 1 on any marker.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_GDS ?= $(VIEWS_DIR)/flow_tracker.gds
DENSITY_DIR ?= build/density
DENSITY_THREADS ?= 4

.PHONY: density
density: $(DENSITY_GDS)
	rm -rf $(DENSITY_DIR)
	@mkdir -p $(DENSITY_DIR)
	@PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout python3 $(KIT_DRC) --path=$(abspath $<) \
		--topcell=flow_tracker --run_dir=$(DENSITY_DIR) --density_only --density_thr=$(DENSITY_THREADS) \
		> $(DENSITY_DIR)/density.log 2>&1; status=$$?; \
		grep -E 'Density % =|Violated rules' $(DENSITY_DIR)/density.log | sed 's/^.* : //'; exit $$status

# MODE TIMING
# Each mode is timed at one corner in a session of its own, with the mode's
# own constraints, on the database of TIMING_STAGE.
TIMING_STAGE ?= detail_place
TIMING_CORNER ?= slow
MODE_TIMING_DIR = $(LAYOUT_DIR)/modes/$(TIMING_STAGE)_$(TIMING_CORNER)

mode-timing: $(LAYOUT_DIR)/$(TIMING_STAGE)/flow_tracker.odb
	@mkdir -p $(MODE_TIMING_DIR)
	@status=0; for mode in $(TIMING_MODES); do \
		LAYOUT_DIR=$(LAYOUT_DIR) TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$$mode TIMING_CORNER=$(TIMING_CORNER) \
			$(LAYOUT_RUN) flow/mode_timing.tcl > $(MODE_TIMING_DIR)/$$mode.log 2>&1 || status=1; \
		grep -E '^(worst slack|tns)|Error' $(MODE_TIMING_DIR)/$$mode.log | sed "s/^/$$mode: /"; \
	done; exit $$status

FLOORPLAN_DEF = $(LAYOUT_DIR)/floorplan/flow_tracker.def

floorplan-check: $(PLACED_DEF) $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) $(FLOORPLAN_DEF)

ROUTED_PICTURE ?= doc/layout_routed.png

routed-picture: $(ROUTED_DEF)
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=$(ROUTED_PICTURE) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_LAYERS="Metal4 Metal5" \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/picture.log; exit 1; }

layout-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=doc/layout_placed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_LAYERS=TopMetal2 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/picture.log; exit 1; }
