.PHONY: hold-cause gate-path-report

# HOLD CAUSE
# Release 2.0 paid 7,225 hold buffers for a margin of 0.2 ns, set because
# sign-off read scan links into u_slice4.capture up to 0.165 ns nearer a miss
# than the layout did. These sessions time release 2.0's routed layout at the
# fast corner, path by path against sign-off's own timing facts of it:
#   signoff_spef  sign-off's parasitics, one mode and one corner a session;
#   eco_scenes    the layout's own extraction in every mode's scenes at once,
#                 as 2.0's last repair timed it;
#   platform      extracted here with the platform's RC script, one scene;
#   technology    the same with the technology file's via cuts put back and
#                 the capacitance scaled as sign-off scales it at fast.
# By default they read the 2.0 sign-off run of `make release-2.0-signoff-run`
# (or `make signoff-earlier`); HOLD_LAYOUT_DIR, HOLD_SIGNOFF_DIR and
# HOLD_SDC_DIR point them at another routed layout and its sign-off run, as
# for 2.1.
HOLD_LAYOUT_DIR ?= build/release_2_0/build/layout
HOLD_SIGNOFF_DIR ?= build/signoff-2.0
HOLD_SDC_DIR ?= build/release_2_0/tree/constraints/g133
HOLD_DIR ?= build/hold_cause
HOLD_MODES = shift func mbist
HOLD_FAST = fast_1p32V_m40C

define hold_session
mkdir -p $(HOLD_DIR)/$(2)_$(1) && \
HOLD_DB=$(HOLD_LAYOUT_DIR)/eco/flow_tracker.odb HOLD_MODE=$(1) HOLD_CORNER=fast HOLD_OUT=$(HOLD_DIR)/$(2)_$(1) \
	HOLD_ENDS='u_slice4.capture*/SCD' HOLD_COUNT=5 HOLD_DETAIL=1 HOLD_DUMP=$(HOLD_DIR)/$(2)_$(1).tsv \
	SDC_DIR=$(HOLD_SDC_DIR) LAYOUT_GRADE_SETTINGS= $(3) \
	$(LAYOUT_RUN) scripts/hold_sessions.tcl > $(HOLD_DIR)/$(2)_$(1).log 2>&1 \
	|| { tail -5 $(HOLD_DIR)/$(2)_$(1).log; exit 1; }; \
python3 scripts/hold_compare.py $(HOLD_SIGNOFF_DIR)/timing/$(1)/$(HOLD_FAST)/sta.tsv $(HOLD_DIR)/$(2)_$(1).tsv \
	--label "$(1) $(2)" --show 'u_slice4.capture*/SCD'
endef

hold-cause:
	@for file in $(HOLD_LAYOUT_DIR)/eco/flow_tracker.odb $(HOLD_LAYOUT_DIR)/eco/flow_tracker.spef \
		$(HOLD_SIGNOFF_DIR)/parasitics/$(HOLD_FAST).spef; do \
		test -s $$file || { echo "hold cause: $$file is missing, so the sessions cannot run"; exit 1; }; \
	done
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@set -e; for mode in $(HOLD_MODES); do \
		$(call hold_session,$$mode,signoff_spef,HOLD_SETUP=single HOLD_SPEF_slow=x HOLD_SPEF_fast=$(HOLD_SIGNOFF_DIR)/parasitics/$(HOLD_FAST).spef); \
		$(call hold_session,$$mode,eco_scenes,HOLD_SETUP=scenes HOLD_SPEF_slow=$(HOLD_LAYOUT_DIR)/eco/flow_tracker.spef HOLD_SPEF_fast=$(HOLD_LAYOUT_DIR)/eco/flow_tracker.spef); \
		$(call hold_session,$$mode,platform,HOLD_SETUP=single HOLD_CUTS=platform HOLD_SPEF_slow=x HOLD_SPEF_fast=extract); \
		$(call hold_session,$$mode,technology,HOLD_SETUP=single HOLD_CUTS=technology HOLD_C_SCALE=0.88 HOLD_SPEF_slow=x HOLD_SPEF_fast=extract); \
	done

# ROOT GATES' ENABLE PATHS
# Every clock gate's enable pin (GATE_PINS, all by default), timed in full at
# slow in each of GATE_MODES on a routed layout, with sign-off's slow
# parasitics of it and the constraints that sign-off wrote for that mode and
# corner, and held to sign-off's timing facts within 2 ps. Each mode fails
# where an enable path keeps less than GATE_TARGET, the grade's target for
# the root gates' enable paths (floorplan notes, Root gates). By default the
# tree's routed layout (the `final` stage's DEF) and `make signoff-run`'s
# folder; GATE_LAYOUT_DB and GATE_SIGNOFF_DIR name another, as for 2.1:
#   make gate-path-report GATE_LAYOUT_DB=build/layout/eco/flow_tracker.def \
#        GATE_SIGNOFF_DIR=build/signoff-2.1 GATE_DIR=build/gate_paths_2.1
# The sessions run in OpenROAD, the timer that sign-off runs: on the grade's
# layout of the tree the layout tool's own timer read 12 of the 112 enable
# pins in func 3 to 30 ps apart from sign-off with the same DEF, parasitics
# and constraints, where OpenROAD read all 112 within 1 fs of it
# (tools/README.rst).
GATE_LAYOUT_DB ?= build/layout/final/flow_tracker.def
GATE_SIGNOFF_DIR ?= build/signoff
GATE_DIR ?= build/gate_paths
GATE_MODES ?= func mbist
GATE_SLOW = slow_1p08V_125C
GATE_PINS ?= all
GATE_TARGET ?= 0.15

gate-path-report:
	@for file in $(GATE_LAYOUT_DB) $(GATE_SIGNOFF_DIR)/parasitics/$(GATE_SLOW).spef \
		$(foreach mode,$(GATE_MODES),$(GATE_SIGNOFF_DIR)/timing/$(mode)/$(GATE_SLOW)/sta.tsv \
		$(GATE_SIGNOFF_DIR)/timing/$(mode)/$(GATE_SLOW)/effective.sdc); do \
		test -s $$file || { echo "gate paths: $$file is missing, so the session cannot run"; exit 1; }; \
	done
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@for mode in $(GATE_MODES); do \
		GATE_DB=$(GATE_LAYOUT_DB) GATE_MODE=$$mode GATE_CORNER=slow \
			GATE_SPEF=$(GATE_SIGNOFF_DIR)/parasitics/$(GATE_SLOW).spef GATE_PINS="$(GATE_PINS)" \
			GATE_SDC=$(GATE_SIGNOFF_DIR)/timing/$$mode/$(GATE_SLOW)/effective.sdc \
			GATE_DUMP=$(GATE_DIR)/slacks_$$mode.tsv GATE_TARGET=$(GATE_TARGET) LAYOUT_GRADE_SETTINGS= \
			$(OPENROAD) -exit -no_splash -threads 4 scripts/gate_path_report.tcl > $(GATE_DIR)/report_$$mode.log 2>&1; \
		status=$$?; \
		grep -q '^GATE PATHS mode' $(GATE_DIR)/report_$$mode.log || { tail -5 $(GATE_DIR)/report_$$mode.log; exit 1; }; \
		grep '^GATE PATHS' $(GATE_DIR)/report_$$mode.log; \
		test $$status -eq 0 || exit 1; \
		python3 scripts/gate_path_compare.py $(GATE_SIGNOFF_DIR)/timing/$$mode/$(GATE_SLOW)/sta.tsv \
			$(GATE_DIR)/slacks_$$mode.tsv --label "gate paths $$mode" > $(GATE_DIR)/compare_$$mode.txt \
			|| { tail -3 $(GATE_DIR)/compare_$$mode.txt; exit 1; }; \
		tail -1 $(GATE_DIR)/compare_$$mode.txt; \
	done
