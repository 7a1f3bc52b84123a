# RELEASE 1.1
# The change goes onto a copy of the frozen tree as a patch, and into the
# routed 1.0 layout as a metal-only ECO on spare cells. Everything of 1.0
# stays as it is and rebuilds as before.
.PHONY: release-1.0-check eco-tree eco-synth eco-route eco-timing eco-views eco-equivalence eco-equivalence-base eco-signoff-run \
	eco-own-checks eco-layout-checks eco-views-check eco-macro-power-signoff eco-function eco-faults \
	eco-model-test eco-cases-check eco-power-table eco-ir-maps eco-bench-base eco-picture

# The sub-makes that build the patched tree's netlist and the ECO layout's
# views and checks read this file again with ECO_SUBMAKE set, and then see
# none of its rules, which would otherwise name their own targets.
ifeq ($(ECO_SUBMAKE),)
ECO_SUB = $(MAKE) --no-print-directory ECO_SUBMAKE=1

ECO_DIR = build/eco1
ECO_PATCH = eco/release_1_1.patch
ECO_TREE = $(ECO_DIR)/tree
ECO_CONFIG = signoff/flow_tracker_eco1.toml
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/flow_tracker.v
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_WORK = $(ECO_LAYOUT)/work
ECO_ROUTED = $(ECO_LAYOUT)/eco
ECO_VIEWS = $(ECO_DIR)/views
ECO_BASE_ODB := $(ROUTED_DIR)/flow_tracker.odb
ECO_BASE_DEF := $(ROUTED_DEF)
ECO_BASE_NETLIST := $(ROUTED_DIR)/flow_tracker.v
ECO_BASE_GDS := $(VIEWS_DIR)/flow_tracker.gds
ECO_LAYERS = Metal2-Metal3
ECO_SPARE_RANKS = 0 1 2 3 4 5 6 7 8 9
ECO_TREE_SOURCES = $(sort $(wildcard rtl/* tb/*.sv tb/*.svh tb/models/* model/*.py tests/cases/*/* tests/cases/README.rst) design.json)
ECO_PLAN_OPTIONS = --base-synth $(SYNTH_NETLIST) --patched-synth $(ECO_SYNTH_NETLIST) \
	--routed-netlist $(ECO_BASE_NETLIST) --routed-def $(ECO_BASE_DEF) $(addprefix --liberty ,$(SLOW_LIBS))

# THE 1.0 LAYOUT
# The ECO starts from the 1.0 routed layout as released; the rebuilt netlist
# and DEF must carry the digests that release 1.0 recorded.
release-1.0-check:
	sha256sum --check eco/release_1_0.sha256

# PATCHED TREE
# Paths in the copy that name the project's root are made to name the copy.
$(ECO_DIR)/tree.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) $(ECO_TREE_SOURCES) scripts/eco_design.py,patch)

$(ECO_TREE)/rtl/flow_tracker.f $(ECO_DIR)/design.json: $(ECO_DIR)/tree.sha256
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r --parents $(ECO_TREE_SOURCES) $(ECO_TREE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	sed -i 's|^rtl/|$(ECO_TREE)/rtl/|' $(ECO_TREE)/rtl/flow_tracker.f
	sed -i -e 's|`include "tb/|`include "$(ECO_TREE)/tb/|' -e 's|"tests/cases/"|"$(ECO_TREE)/tests/cases/"|' \
		$(ECO_TREE)/tb/*.sv $(ECO_TREE)/tb/*.svh
	python3 scripts/eco_design.py design.json $(ECO_TREE) $(ECO_DIR)/design.json

eco-tree: $(ECO_DIR)/design.json

# SYNTHESIS OF THE PATCHED TREE
# The sub-make decides by content whether to synthesize again.
eco-synth: $(ECO_TREE)/rtl/flow_tracker.f
	$(ECO_SUB) synth RTL_LIST=$(ECO_TREE)/rtl/flow_tracker.f SYNTH_DIR=$(ECO_DIR)/synth

$(ECO_SYNTH_NETLIST): eco-synth ;

# METAL-ONLY ECO
# The plan finds the register whose cone reads a new source, the node of the
# 1.0 cone that the new logic replaces and a free spare multiplexer near the
# pins that it must reach. Spares are tried from the nearest out, until one
# has router access to every pin that the plan uses.
ECO_ROUTE_INPUTS = $(ECO_BASE_ODB) $(ECO_BASE_DEF) $(ECO_BASE_NETLIST) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	scripts/eco_plan.py scripts/eco_splice.py flow/metal_eco_edit.tcl flow/metal_eco_route.tcl \
	flow/metal_eco_finish.tcl $(LAYOUT_SCRIPTS)

$(ECO_WORK)/inputs.sha256: FORCE $(ECO_ROUTE_INPUTS)
	$(call content_stamp,$@,$(ECO_ROUTE_INPUTS),$(LAYOUT_RUN) $(ECO_LAYERS) $(ECO_SPARE_RANKS))

$(ECO_ROUTED)/flow_tracker.odb: $(ECO_WORK)/inputs.sha256
	@test -n "$(LAYOUT_RUN)" || { echo "LAYOUT_RUN, the command that runs a layout script, is not set"; exit 1; }
	rm -rf $(ECO_ROUTED) && mkdir -p $(ECO_ROUTED) $(ECO_WORK)
	@for rank in $(ECO_SPARE_RANKS); do \
		python3 scripts/eco_plan.py $(ECO_PLAN_OPTIONS) --rank $$rank \
			--output $(ECO_WORK)/plan.json --tcl $(ECO_WORK)/plan.tcl > $(ECO_WORK)/plan.log 2>&1 \
			|| { cat $(ECO_WORK)/plan.log; exit 1; }; \
		LAYOUT_DIR=$(ECO_LAYOUT) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_PLAN_TCL=$(ECO_WORK)/plan.tcl ECO_DIR=$(ECO_WORK) \
			$(LAYOUT_RUN) flow/metal_eco_edit.tcl > $(ECO_WORK)/edit.log 2>&1 \
			|| { grep -E 'STAGE FAIL|Error' $(ECO_WORK)/edit.log | head -5; exit 1; }; \
		if LAYOUT_DIR=$(ECO_LAYOUT) ECO_PLAN_TCL=$(ECO_WORK)/plan.tcl ECO_DIR=$(ECO_WORK) ECO_LAYERS=$(ECO_LAYERS) \
			$(LAYOUT_RUN) flow/metal_eco_route.tcl > $(ECO_WORK)/route.log 2>&1; then \
			grep -E '^(registers|cone differs \(reads|entry gate|cofactor|old node|spare|nets to)' $(ECO_WORK)/plan.log; \
			break; \
		fi; \
		if ! grep -q '$(LAYOUT_NO_PIN_ACCESS)' $(ECO_WORK)/route.log; then \
			grep -E 'ERROR|Error' $(ECO_WORK)/route.log | head -5; exit 1; \
		fi; \
		echo "spare of rank $$rank: no router access to a pin: $$(grep -m1 '$(LAYOUT_NO_PIN_ACCESS)' $(ECO_WORK)/route.log | cut -c1-100)"; \
		rm -f $(ECO_WORK)/plan.json; \
	done; \
	test -s $(ECO_WORK)/plan.json || { echo "ECO FAIL: no spare of ranks $(ECO_SPARE_RANKS) could be routed"; exit 1; }
	@grep -E '^held|GRT-0018|violations =|LAYER (Metal|Top)' $(ECO_WORK)/route.log | grep -v ' = 0 um' | tail -8
	python3 scripts/eco_splice.py --base $(ECO_BASE_DEF) --edited $(ECO_WORK)/edited.def --routed $(ECO_WORK)/routed.def \
		--plan $(ECO_WORK)/plan.json --output $(ECO_WORK)/spliced.def
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_PLAN_TCL=$(ECO_WORK)/plan.tcl ECO_DIR=$(ECO_WORK) \
		$(LAYOUT_RUN) flow/metal_eco_finish.tcl > $(ECO_WORK)/finish.log 2>&1 \
		|| { grep -E 'STAGE FAIL|Error' $(ECO_WORK)/finish.log | head -5; exit 1; }

$(ECO_ROUTED)/flow_tracker.def $(ECO_ROUTED)/flow_tracker.v: $(ECO_ROUTED)/flow_tracker.odb

eco-route: $(ECO_ROUTED)/flow_tracker.odb

# TIMING BEFORE AND AFTER
# The endpoints that the rerouted nets reach, found on the ECO layout, and the
# block's worst, in every mode at both corners.
$(ECO_WORK)/timing_after.txt: $(ECO_ROUTED)/flow_tracker.odb flow/metal_eco_timing.tcl
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_WORK) ECO_TIMING_NAME=after ECO_PLAN_TCL=$(ECO_WORK)/plan.tcl \
		ECO_TIMING_ODB=$(ECO_ROUTED)/flow_tracker.odb $(LAYOUT_RUN) flow/metal_eco_timing.tcl \
		> $(ECO_WORK)/timing_after.log 2>&1 || { grep -E 'Error' $(ECO_WORK)/timing_after.log | head -5; exit 1; }

$(ECO_WORK)/timing_before.txt: $(ECO_WORK)/timing_after.txt
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_WORK) ECO_TIMING_NAME=before ECO_PLAN_TCL=$(ECO_WORK)/plan.tcl \
		ECO_TIMING_ODB=$(ECO_BASE_ODB) $(LAYOUT_RUN) flow/metal_eco_timing.tcl \
		> $(ECO_WORK)/timing_before.log 2>&1 || { grep -E 'Error' $(ECO_WORK)/timing_before.log | head -5; exit 1; }

eco-timing: $(ECO_WORK)/timing_before.txt $(ECO_WORK)/timing_after.txt
	python3 scripts/eco_timing_table.py $^

# EXTRACTION, STREAM AND VIEWS
$(ECO_ROUTED)/flow_tracker.spef: $(ECO_ROUTED)/flow_tracker.odb flow/extract.tcl
	LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(SYNTH_SDC) $(LAYOUT_RUN) flow/extract.tcl > $(ECO_ROUTED)/extract.log 2>&1 \
		|| { grep -E 'STAGE FAIL|Error' $(ECO_ROUTED)/extract.log | head -20; exit 1; }
	@grep -E '^(worst slack|tns)' $(ECO_ROUTED)/extract.log | sed 's/^/extracted: /'

$(ECO_VIEWS)/flow_tracker.gds: $(ECO_ROUTED)/flow_tracker.def $(ECO_BASE_DEF) $(ECO_BASE_GDS) scripts/eco_gds.py \
		scripts/write_gds.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_gds.py --base-def $(ECO_BASE_DEF) --base-gds $(ECO_BASE_GDS) \
		--eco-def $(ECO_ROUTED)/flow_tracker.def --output $@ --report $(ECO_VIEWS)/masks.txt \
		> $(ECO_VIEWS)/gds.log 2>&1 || { tail -5 $(ECO_VIEWS)/gds.log; rm -f $@; exit 1; }
	@grep -E '^(layers|layer|Metal|TopMetal|masks)' $(ECO_VIEWS)/gds.log

eco-views: $(ECO_VIEWS)/flow_tracker.gds $(ECO_ROUTED)/flow_tracker.spef
	$(ECO_SUB) views ROUTED_DIR=$(ECO_ROUTED) VIEWS_DIR=$(ECO_VIEWS)

eco-views-check: eco-views
	$(ECO_SUB) views-check views-abstract-compare ROUTED_DIR=$(ECO_ROUTED) VIEWS_DIR=$(ECO_VIEWS) \
		VIEWS_CHECK_DIR=$(ECO_DIR)/views_check REFERENCE_LEF=$(VIEWS_DIR)/flow_tracker.lef

# EQUIVALENCE
# The ECO netlist against the patched RTL must prove; against the 1.0 RTL it
# must fail, at the changed register alone.
eco-equivalence: $(ECO_ROUTED)/flow_tracker.v $(ECO_SYNTH_NETLIST)
	$(ECO_SUB) equivalence EQ_NETLIST=$(ECO_ROUTED)/flow_tracker.v EQ_DIR=$(ECO_DIR)/eq/patched \
		RTL_LIST=$(ECO_TREE)/rtl/flow_tracker.f SYNTH_DIR=$(ECO_DIR)/synth

eco-equivalence-base: $(ECO_ROUTED)/flow_tracker.v
	@if $(ECO_SUB) equivalence EQ_NETLIST=$(ECO_ROUTED)/flow_tracker.v EQ_DIR=$(ECO_DIR)/eq/base \
		> $(ECO_DIR)/eq_base.log 2>&1; then \
		echo "ECO EQUIVALENCE FAIL: the ECO netlist proves equal to the 1.0 RTL"; exit 1; \
	fi; \
	grep -E 'Verdict|diagnosis|exit' $(ECO_DIR)/eq_base.log | cut -c1-300

# SIGN-OFF OF THE ECO
eco-signoff-run: eco-synth eco-route eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_RUN_OPTIONS) --out build/signoff-eco1

eco-function: eco-tree
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco1-function

# The patched model's tests, and the patched cases against what its
# generator writes.
eco-model-test: eco-tree
	python3 -m pytest -q -p no:cacheprovider $(ECO_TREE)/model/test_model.py

eco-cases-check: eco-tree
	rm -rf $(ECO_DIR)/cases
	python3 $(ECO_TREE)/model/generate_cases.py --output $(ECO_DIR)/cases > /dev/null
	diff -r $(ECO_DIR)/cases $(ECO_TREE)/tests/cases --exclude=README.rst

# The own checks read the ECO layout's files by name, so that no layout stage
# rule of the base layout reaches them.
ECO_CHECK_FILES = CHECK_STAGE=eco CHECK_LAYOUT_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_DIR)/own_checks \
	CHECK_NETLIST=$(ECO_ROUTED)/flow_tracker.v CHECK_DEF=$(ECO_ROUTED)/flow_tracker.def \
	CHECK_SPEF=$(ECO_ROUTED)/flow_tracker.spef RTL_LIST=$(ECO_TREE)/rtl/flow_tracker.f \
	BENCH_FILE=$(ECO_TREE)/tb/flow_tracker_tb.sv

eco-own-checks: eco-views
	$(ECO_SUB) own-checks $(ECO_CHECK_FILES)

eco-power-table: eco-views
	$(ECO_SUB) power-table $(ECO_CHECK_FILES) POWER_TABLE_NETLIST=$(ECO_ROUTED)/flow_tracker.v \
		POWER_TABLE_DEF=$(ECO_ROUTED)/flow_tracker.def POWER_TABLE_SPEF=$(ECO_ROUTED)/flow_tracker.spef

eco-ir-maps:
	$(ECO_SUB) ir-maps IR_SYNFLOOD_DIR=build/signoff-eco1/ir IR_SELFTEST_DIR=$(ECO_DIR)/own_checks/mbist_ir \
		IR_MAP_DEF=$(ECO_ROUTED)/flow_tracker.def IR_MAP_OUT=$(ECO_DIR)/ir_maps IR_MAP_BUILD=$(ECO_DIR)/ir_maps

# Decap in every gap and spare spacing, and the clock tree's spread and
# fanout at both corners on extracted wires.
eco-layout-checks: $(ECO_ROUTED)/flow_tracker.spef
	python3 scripts/check_layout.py fill $(ECO_ROUTED)/flow_tracker.def
	python3 scripts/check_layout.py spares $(ECO_ROUTED)/flow_tracker.def
	@for corner in slow fast; do \
		echo "=== clock tree, $$corner corner"; \
		CHECK_STAGE=eco CHECK_CORNER=$$corner LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(SYNTH_SDC) \
			$(LAYOUT_RUN) scripts/check_clock_tree.tcl > $(ECO_LAYOUT)/clock_check_$$corner.log 2>&1; \
		status=$$?; sed -n '/^clock /,$$p' $(ECO_LAYOUT)/clock_check_$$corner.log | grep -v '^\[' ; \
		test $$status -eq 0 || exit 1; \
	done

eco-macro-power-signoff: eco-tree
	$(ECO_SUB) macro-power-signoff SIGNOFF_OUT=build/signoff-eco1 CHECKS_DIR=$(ECO_DIR)/own_checks \
		RTL_LIST=$(ECO_TREE)/rtl/flow_tracker.f BENCH_FILE=$(ECO_TREE)/tb/flow_tracker_tb.sv

# THE PATCHED BENCH ON THE 1.0 RTL
# The new directed cases must fail on the frozen key compare; the run stops
# at the first mismatch, in the generated flows of tcp_states.
ECO_RTL_FILES = $(shell grep -v -E '^\s*(#|//|$$)' $(ECO_TREE)/rtl/flow_tracker.f 2>/dev/null)

eco-bench-base: eco-tree
	@mkdir -p $(ECO_DIR)/bench_base
	@printf '%s\n' -DFUNCTIONAL +incdir+. $(CELL_MODELS) $(MACRO_MODELS) \
		$(patsubst $(ECO_TREE)/rtl/key_compare.sv,rtl/key_compare.sv,$(ECO_RTL_FILES)) \
		$(ECO_TREE)/tb/flow_tracker_tb.sv > $(ECO_DIR)/bench_base/files.f
	@grep -q '^rtl/key_compare.sv$$' $(ECO_DIR)/bench_base/files.f || { echo "ECO BENCH FAIL: no 1.0 key compare in the list"; exit 1; }
	@if $(SIMULATE) -f $(ECO_DIR)/bench_base/files.f $(SIMULATION_TOP) flow_tracker_tb +test=tcp_states +period_ns=8.474 \
		> $(ECO_DIR)/bench_base/tcp_states.log 2>&1 && grep -q 'BENCH PASS' $(ECO_DIR)/bench_base/tcp_states.log; then \
		echo "ECO BENCH FAIL: the patched bench passes on the 1.0 RTL"; exit 1; \
	fi
	@grep -E 'expected|closed record' $(ECO_DIR)/bench_base/tcp_states.log | sed -n '1p;/closed record/{p;q}' | grep . \
		|| { echo "ECO BENCH FAIL: the run failed without a mismatch, log $(ECO_DIR)/bench_base/tcp_states.log"; exit 1; }
	@echo "the patched bench fails on the 1.0 RTL, as it must"

# PICTURE
# The changed region for the run record: wiring added and removed, and the
# spare used, over the unchanged Metal1 to Metal3.
eco-picture: $(ECO_ROUTED)/flow_tracker.def
	$(PYTHON_EXE) scripts/eco_picture.py --base-def $(ECO_BASE_DEF) --eco-def $(ECO_ROUTED)/flow_tracker.def \
		--plan $(ECO_WORK)/plan.json --output runs/012_eco_region.png --width 1000

# FAULTS
# Each ECO script runs once on a bad input and must fail there with its own
# verdict: the plan on two equal netlists, the splice on an edited layout with
# a moved cell and on one with another net's wiring changed, and the timing
# table on an after run with one negative slack.
ECO_FAULTS = $(ECO_DIR)/faults

define eco_expect_failure
@if $(2) > $(ECO_FAULTS)/$(1).log 2>&1; then \
	echo "$(1): the check passed a bad input"; exit 1; \
fi; \
grep -q -E '$(3)' $(ECO_FAULTS)/$(1).log || { echo "$(1): failed without its verdict"; tail -3 $(ECO_FAULTS)/$(1).log; exit 1; }; \
grep -m1 -E '$(3)' $(ECO_FAULTS)/$(1).log; echo "$(1): failed as it must"
endef

eco-faults: $(ECO_ROUTED)/flow_tracker.odb $(ECO_WORK)/timing_after.txt
	@rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	$(call eco_expect_failure,plan_unchanged,python3 scripts/eco_plan.py $(subst --patched-synth $(ECO_SYNTH_NETLIST),--patched-synth $(SYNTH_NETLIST),$(ECO_PLAN_OPTIONS)) --output $(ECO_FAULTS)/plan.json --tcl $(ECO_FAULTS)/plan.tcl,ECO PLAN FAIL: this plan handles one changed register, found 0)
	awk '/^COMPONENTS/{inside=1} inside && /^ *- / && !done && /PLACED \(/ {sub(/PLACED \( [0-9]+/, "PLACED ( 480"); done=1} {print}' \
		$(ECO_WORK)/edited.def > $(ECO_FAULTS)/moved_cell.def
	! cmp -s $(ECO_WORK)/edited.def $(ECO_FAULTS)/moved_cell.def
	$(call eco_expect_failure,splice_moved_cell,python3 scripts/eco_splice.py --base $(ECO_BASE_DEF) --edited $(ECO_FAULTS)/moved_cell.def --routed $(ECO_WORK)/routed.def --plan $(ECO_WORK)/plan.json --output $(ECO_FAULTS)/spliced.def,ECO SPLICE FAIL: COMPONENTS differ)
	awk '/^NETS/{inside=1} inside && /\+ ROUTED Metal2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ && !done {sub(/\+ ROUTED Metal2 \( [0-9]+/, "+ ROUTED Metal2 ( 480"); done=1} {print}' \
		$(ECO_WORK)/edited.def > $(ECO_FAULTS)/other_net.def
	! cmp -s $(ECO_WORK)/edited.def $(ECO_FAULTS)/other_net.def
	$(call eco_expect_failure,splice_other_net,python3 scripts/eco_splice.py --base $(ECO_BASE_DEF) --edited $(ECO_FAULTS)/other_net.def --routed $(ECO_WORK)/routed.def --plan $(ECO_WORK)/plan.json --output $(ECO_FAULTS)/spliced.def,ECO SPLICE FAIL: net .* differs from the base layout but is not in the plan)
	awk '/^pin / && !done {$$(NF-2) = "-0.010"; done=1} {print}' $(ECO_WORK)/timing_after.txt > $(ECO_FAULTS)/timing_after.txt
	$(call eco_expect_failure,timing_negative,python3 scripts/eco_timing_table.py $(ECO_WORK)/timing_before.txt $(ECO_FAULTS)/timing_after.txt,ECO TIMING FAIL: negative slack)

endif
