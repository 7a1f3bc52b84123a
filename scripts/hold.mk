.PHONY: hold-cause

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
