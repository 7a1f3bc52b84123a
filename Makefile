SHELL = /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth equivalence signoff-design signoff-function function-checks signoff-early signoff signoff-run own-checks-routed model-test cases-check macro-inputs-check model ci FORCE

all: synth

# SOURCES
RTL_LIST = rtl/flow_tracker.f
RTL_FILES = $(shell grep -v -E '^\s*(#|//|$$)' $(RTL_LIST))
FUNC_SDC = constraints/flow_tracker_func.sdc
MODE_SDCS = $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG = signoff/flow_tracker.toml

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
EQ_INPUTS = $(EQ_NETLIST) $(RTL_LIST) $(RTL_FILES)

include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/irmap.mk
-include scripts/power.mk
-include eco/eco.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(EQ_DIR)/inputs.sha256: FORCE $(EQ_NETLIST) $(SYNTH_DIR)/hints
	$(call content_stamp,$@,$(EQ_INPUTS),$(TOOL_VERSIONS))

# The layout reads the functional constraints as one file, with the shared port file in place.
$(SYNTH_SDC): $(SYNTH_DIR)/inputs.sha256
	sed -e '/^source constraints\/flow_tracker_ports.sdc/{r constraints/flow_tracker_ports.sdc' -e 'd}' $(FUNC_SDC) > $@

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

equivalence: $(EQ_DIR)/passed

# SIGN-OFF
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-design

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# WHOLE SIGN-OFF
# From a clean checkout: synthesis, the layout to the ECO, the hand-off views,
# the sign-off command on every check, the macro power that its configuration
# adds against the counted accesses, then the own checks on the routed netlist
# and layout (decap in the gaps, spare spacing, clock tree spread), the
# floorplan targets, the views against the layout, the hand-off power table
# and the drop maps. Release 1.1 then takes the patched tree through the
# metal-only ECO on that layout, its sign-off, its timing before and after,
# its equivalence with the patched RTL and the same own checks. Once the 1.0
# layout and views stand, the two lists run side by side; every step runs,
# and the closing line counts the failures.
SIGNOFF_STEPS = release-1.0-check signoff-run macro-power-signoff own-checks-routed layout-checks floorplan-check macro-inputs-check \
	views-check power-table ir-maps
ECO_SIGNOFF_STEPS = eco-signoff-run eco-timing eco-equivalence eco-macro-power-signoff eco-own-checks \
	eco-layout-checks eco-views-check eco-power-table eco-ir-maps

SIGNOFF_RUN_OPTIONS ?=

signoff-run: synth route views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_OPTIONS) --out build/signoff

own-checks-routed: route views
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=eco

define run_steps
passed=0; failed=0; \
for step in $(2); do \
	echo "=== $(1) $$step"; \
	if $(MAKE) --no-print-directory $$step; then \
		passed=$$((passed + 1)); echo "=== $(1) $$step passed"; \
	else \
		failed=$$((failed + 1)); echo "=== $(1) $$step FAILED"; \
	fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory synth route views eco-synth eco-route eco-views \
		|| { echo "the 1.0 layout, its views or the ECO failed"; exit 1; }
	@( $(call run_steps,1.0,$(SIGNOFF_STEPS)) ) > build/signoff_steps_1.0.log 2>&1 & base=$$!; \
	( $(call run_steps,1.1,$(ECO_SIGNOFF_STEPS)) ) > build/signoff_steps_1.1.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	cat build/signoff_steps_1.0.log build/signoff_steps_1.1.log; \
	grep -h -E '^1\.[01]: [0-9]+ passed' build/signoff_steps_1.0.log build/signoff_steps_1.1.log; \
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

# CONTINUOUS INTEGRATION
# Every step runs even after an earlier one failed, so that one run shows all that is broken.
CI_STEPS = model-test cases-check eco-model-test eco-cases-check function-checks synth macro-inputs-check place \
	equivalence signoff-early floorplan-check

# The function checks of 1.0 and of the patched tree run side by side.
function-checks:
	@$(MAKE) --no-print-directory -j 2 signoff-function eco-function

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
