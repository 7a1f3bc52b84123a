SHELL = /bin/bash
.DELETE_ON_ERROR:
.PHONY: synth-units idle-split-routed signoff-builds-2k signoff-builds-tree grade-abstract-compare all synth equivalence signoff-design signoff-function function-checks signoff-early signoff signoff-run own-checks-routed model-test cases-check constraints-check macro-inputs-check reset-crossings-check model ci FORCE

all: synth

# SOURCES
# The tree holds the current design, with the function of release 1.1. By
# default it is built as the 133 MHz grade at the settings of release 2.2:
# core_clk at 7.5 ns, with the grade's constraints and layout settings. The
# 118 MHz part uses the constraints in constraints/ and no grade settings;
# releases 1.0, 1.1 and 2.0 are built by sub-makes or copies
# (releases/release_1_0.mk, eco/eco.mk and releases/release_2_0.mk), and
# release 2.1 is the tree's routed layout before 2.2's stages
# (releases/release_2_1.mk); 2.2's digests are held by releases/release_2_2.mk.
# The 2,048-flow part is the tree with FLOWS_2048, built as the 118 MHz part
# with layout settings of its own by a sub-make (flow/part_2k.mk).
RTL_LIST = rtl/flow_tracker.f
RTL_FILES = $(shell grep -v -E '^\s*(#|//|$$)' $(RTL_LIST))
SDC_DIR = constraints/g133
CORE_PERIOD_NS = 7.5
FUNC_SDC = $(SDC_DIR)/flow_tracker_func.sdc
MODE_SDCS = $(wildcard $(SDC_DIR)/*.sdc)
SIGNOFF_CONFIG = signoff/flow_tracker_g133c.toml
# The clock check's bound on the core_clk register spread: the derived 222 ps
# at slow, and at fast the 205 ps listed against the derived 100 ps (floorplan
# notes, Skew target at 7.5 ns).
CLOCK_SPREAD_LIMITS = slow 0.222 fast 0.205
export LAYOUT_GRADE_SETTINGS = flow/g133.tcl
export SDC_DIR
# The grade is a drop-in for release 1.1, which kept the pins of 1.0: its
# pins stage takes every pin from the 1.0 layout's.
export PIN_SOURCE_DEF = build/release_1_0/layout/pins/flow_tracker.def

# A stage is redone when the names or contents of its inputs change, not their dates: its stamp is
# rewritten only when the digest of those inputs differs from the one it holds.
# The digest goes to a file of the shell's own, so that two makes that check
# the same stage at once do not write into each other's.
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo "$(3)"; } > $(1).new.$$$$ && \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/flow_tracker.v
SYNTH_SDC = $(SYNTH_DIR)/flow_tracker.sdc
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(MODE_SDCS)

# EQUIVALENCE
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR ?= build/eq/placed
EQ_BUDGET_SECONDS ?= 1800
# The reference is the tree's RTL unless a rule names another list, as the
# check of the 1,024-flow part against release 1.1's RTL does.
EQ_REFERENCE_LIST ?= $(RTL_LIST)
EQ_REFERENCE_FILES = $(shell grep -v -E '^\s*(#|//|$$)' $(EQ_REFERENCE_LIST))
EQ_INPUTS = $(EQ_NETLIST) $(EQ_REFERENCE_LIST) $(EQ_REFERENCE_FILES)

include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/irmap.mk
-include scripts/power.mk
-include scripts/timebase.mk
-include scripts/clock_plan.mk
-include scripts/hold.mk
-include releases/release_1_0.mk
-include releases/release_2_0.mk
-include releases/release_2_1.mk
-include releases/release_2_2.mk
-include eco/eco.mk
-include flow/part_2k.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(TOOL_VERSIONS)$(if $(SYNTH_DEFINES), defines $(SYNTH_DEFINES)))

$(EQ_DIR)/inputs.sha256: FORCE $(EQ_NETLIST) $(SYNTH_DIR)/hints
	$(call content_stamp,$@,$(EQ_INPUTS),$(TOOL_VERSIONS)$(if $(SYNTH_DEFINES), defines $(SYNTH_DEFINES)))

# The layout reads the functional constraints as one file, with the shared port file in place.
$(SYNTH_SDC): $(SYNTH_DIR)/inputs.sha256
	sed -e '/^source $(subst /,\/,$(SDC_DIR))\/flow_tracker_ports.sdc/{r $(SDC_DIR)/flow_tracker_ports.sdc' -e 'd}' $(FUNC_SDC) > $@
	@! grep -q '^source $(SDC_DIR)/flow_tracker_ports.sdc' $@

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Cells and cell area by unit, from the same synthesis with the hierarchy kept.
synth-units: $(SYNTH_UNITS_DIR)/flow_tracker.v
	python3 scripts/unit_cells.py $< $(addprefix --liberty ,$(SLOW_LIBS)) | tee $(SYNTH_UNITS_DIR)/units.txt

equivalence: $(EQ_DIR)/passed

# SIGN-OFF
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-design

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# WHOLE SIGN-OFF
# From a clean checkout, `make signoff` builds the two parts of the tree side
# by side: the 133 MHz grade (synthesis, the layout up to its last stage, and
# the views) and the 2,048-flow part (flow/part_2k.mk). Then the grade's
# sign-off runs beside those of its own steps that do not read the sign-off
# run (the own checks on the routed netlist and layout, the floorplan
# targets, the netlist rules, the views, the clock plan, the idle split, the
# time base and the hand-off power table), and the steps that read it follow
# (the macro power that the configuration adds against the counted accesses,
# the drop maps and the root gates' enable paths); then the 2,048-flow part's sign-off runs beside its own
# steps. No two sign-off runs share the machine, since the rtl check ran out
# of time once beside two others and the own checks (run record "Release
# 2.0: the 133 MHz grade", release run). The builds and sign-offs of earlier
# releases (`make release-1.0`, `eco-route`, `release-2.0`, `release-2.1`,
# `signoff-earlier` and the digest checks) run at the commit that the README
# names.
#
# Every step runs, and the closing lines count the failures.
SIGNOFF_JOBS ?= 11
GRADE_SIGNOFF_STEPS = own-checks-routed layout-checks floorplan-check macro-inputs-check reset-crossings-check \
	views-check clock-plan-check idle-split-routed timebase-check power-table
GRADE_AFTER_SIGNOFF_STEPS = macro-power-signoff ir-maps gate-path-report
PART_2K_SIGNOFF_STEPS = part-2k-signoff-steps part-2k-reset-crossings-check
EARLIER_SIGNOFF_STEPS = release-1.0-step-signoff-run eco-signoff-run release-2.0-signoff-run release-2.1-signoff-run

SIGNOFF_RUN_OPTIONS ?=

# Earlier grade releases were drop-ins: the abstract of release 2.2 kept the
# pins and blockages of release 2.1's (at the commit that the README names).
grade-abstract-compare: views $(R21_VIEWS_DIR)/flow_tracker.lef
	$(MAKE) --no-print-directory views-abstract-compare REFERENCE_LEF=$(R21_VIEWS_DIR)/flow_tracker.lef

signoff-run: synth route views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_OPTIONS) --out $(SIGNOFF_OUT)

# Release 2.0's sign-off runs from the tree's root on the copy's layout.
release-2.0-signoff-run: release-2.0 release-1.0
	signoff run signoff/flow_tracker_g133.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_OPTIONS) --out build/signoff-2.0

own-checks-routed: route views
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=$(ROUTED_STAGE)

# The idle split by part judges the routed layout, as the other own checks.
idle-split-routed: route views
	$(MAKE) --no-print-directory idle-split CHECK_STAGE=$(ROUTED_STAGE)

define run_steps
passed=0; failed=0; \
for step in $(2); do \
	echo "=== $(1) $$step"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $$step; then \
		passed=$$((passed + 1)); echo "=== $(1) $$step passed in $$(( $$(date +%s) - start )) s"; \
	else \
		failed=$$((failed + 1)); echo "=== $(1) $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

signoff-builds-tree:
	@$(MAKE) --no-print-directory -j 1 synth route views

signoff-builds-2k:
	@$(MAKE) --no-print-directory -j 1 part-2k-views

signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory -j 2 signoff-builds-tree signoff-builds-2k \
		|| { echo "a layout or its views failed"; exit 1; }
	@status=0; \
	( $(call run_steps,grade sign-off,signoff-run) ) > build/signoff_steps_grade_run.log 2>&1 & run=$$!; \
	( $(call run_steps,grade,$(GRADE_SIGNOFF_STEPS)) ) > build/signoff_steps_grade.log 2>&1 & grade=$$!; \
	wait $$run || status=1; wait $$grade || status=1; \
	( $(call run_steps,grade after sign-off,$(GRADE_AFTER_SIGNOFF_STEPS)) ) > build/signoff_steps_grade_after.log 2>&1 \
		|| status=1; \
	( $(call run_steps,2K sign-off,part-2k-signoff-run) ) > build/signoff_steps_2k_run.log 2>&1 & run=$$!; \
	( $(call run_steps,2K steps,$(PART_2K_SIGNOFF_STEPS)) ) > build/signoff_steps_2k.log 2>&1 & steps=$$!; \
	wait $$run || status=1; wait $$steps || status=1; \
	cat build/signoff_steps_grade_run.log build/signoff_steps_grade.log build/signoff_steps_grade_after.log \
		build/signoff_steps_2k_run.log build/signoff_steps_2k.log; \
	grep -h -E '^(grade|grade sign-off|grade after sign-off|2K sign-off|2K steps): [0-9]+ passed' \
		build/signoff_steps_grade_run.log build/signoff_steps_grade.log build/signoff_steps_grade_after.log \
		build/signoff_steps_2k_run.log build/signoff_steps_2k.log; \
	test $$status -eq 0

signoff-earlier:
	@mkdir -p build
	@( $(call run_steps,earlier,$(EARLIER_SIGNOFF_STEPS)) ) > build/signoff_steps_earlier.log 2>&1; status=$$?; \
	cat build/signoff_steps_earlier.log; \
	test $$status -eq 0

# REFERENCE MODEL
model-test:
	python3 -m pytest -q model/test_model.py

# The committed cases must be exactly what the generator writes today.
cases-check:
	rm -rf build/cases
	python3 model/generate_cases.py --output build/cases > /dev/null
	diff -r build/cases tests/cases --exclude=README.rst

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# NETLIST RULES
macro-inputs-check: $(SYNTH_NETLIST)
	python3 scripts/check_macro_inputs.py $(SYNTH_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS))

# A register that another domain's reset clears through a reset synchronizer
# may feed only its own kind and the first stage of a synchronizer (the
# crossing check of sign-off does not follow a reset through a clear pin).
reset-crossings-check: $(SYNTH_NETLIST)
	python3 scripts/check_reset_crossings.py $(SYNTH_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
		--clock core_clk --clock exp_clk --clock ring_clk --show

# CONTINUOUS INTEGRATION
# The tree at the grade's clock: its model and cases, the grade's constraints
# against their generator, sign-off's lock, design, bench, coverage and
# mutants, synthesis, the netlist rules (macro inputs, reset crossings),
# placement, equivalence, early sign-off and the floorplan targets; and the
# 2,048-flow part's function checks, synthesis, reset crossings, placement,
# equivalence, early sign-off and floorplan targets. The builds of earlier
# releases (releases/, eco/) run at the commit that the README names, not
# here. Every step runs even after an earlier one failed, so that one run
# shows all that is broken.
CI_STEPS = model-test cases-check constraints-check topmetal2-space-cases function-checks synth macro-inputs-check reset-crossings-check \
	place equivalence signoff-early floorplan-check \
	part-2k-reset-crossings-check part-2k-place part-2k-equivalence part-2k-early part-2k-floorplan-check

# The function checks of the grade and of the 2,048-flow part run side by
# side.
function-checks:
	@$(MAKE) --no-print-directory -j 2 signoff-function part-2k-function

# The grade's constraints must be exactly what their generator writes today.
constraints-check:
	rm -rf build/constraints_g133
	python3 scripts/grade_constraints.py --period $(CORE_PERIOD_NS) --output build/constraints_g133 --sdc-dir $(SDC_DIR) \
		--extra func=constraints/grade/func_scan_inputs.sdc > /dev/null
	diff -r build/constraints_g133 $(SDC_DIR)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "=== $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
