# RELEASE 1.1
# The change of release 1.1 is in the tree; it went into the routed 1.0
# layout as a metal-only ECO on spare cells. The ECO takes its patched
# netlist from the tree, synthesized as the 118 MHz part, and the 1.0 layout
# from the copy that releases/release_1_0.mk builds.
.PHONY: eco-check eco-synth eco-route eco-timing eco-views eco-equivalence eco-equivalence-base eco-equivalence-release eco-signoff-run \
	eco-own-checks eco-layout-checks eco-views-check eco-macro-power-signoff eco-function eco-faults \
	eco-power-table eco-ir-maps eco-bench-base eco-picture

# The sub-makes that build the tree's 118 MHz netlist and the ECO layout's
# views and checks read this file again with ECO_SUBMAKE set, and then see
# none of its rules, which would otherwise name their own targets.
ifeq ($(ECO_SUBMAKE),)
ECO_SUB = $(MAKE) --no-print-directory ECO_SUBMAKE=1 RELEASE_SUBMAKE=1 $(PART118_VARS) SYNTH_DIR=$(ECO_DIR)/synth LAYOUT_DIR=$(R10_LAYOUT_DIR)

ECO_DIR = build/eco1
ECO_CONFIG = signoff/flow_tracker_eco1.toml
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/flow_tracker.v
ECO_SYNTH_SDC = $(ECO_DIR)/synth/flow_tracker.sdc
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_WORK = $(ECO_LAYOUT)/work
ECO_ROUTED = $(ECO_LAYOUT)/eco
ECO_VIEWS = $(ECO_DIR)/views
ECO_BASE_ODB := $(R10_ROUTED_DIR)/flow_tracker.odb
ECO_BASE_DEF := $(R10_ROUTED_DIR)/flow_tracker.def
ECO_BASE_NETLIST := $(R10_ROUTED_DIR)/flow_tracker.v
ECO_BASE_GDS := $(R10_VIEWS_DIR)/flow_tracker.gds
ECO_LAYERS = Metal2-Metal3
ECO_SPARE_RANKS = 0 1 2 3 4 5 6 7 8 9
ECO_PLAN_OPTIONS = --base-synth $(R10_SYNTH_NETLIST) --patched-synth $(ECO_SYNTH_NETLIST) \
	--routed-netlist $(ECO_BASE_NETLIST) --routed-def $(ECO_BASE_DEF) $(addprefix --liberty ,$(SLOW_LIBS))

# The layout sessions that these rules start themselves work on the 118 MHz
# part: its constraints and none of the grade's settings.
ECO_SESSION_TARGETS = $(ECO_ROUTED)/flow_tracker.odb $(ECO_WORK)/timing_after.txt $(ECO_WORK)/timing_before.txt \
	$(ECO_ROUTED)/flow_tracker.spef eco-timing eco-layout-checks eco-faults eco-picture
$(ECO_SESSION_TARGETS): export SDC_DIR = constraints
$(ECO_SESSION_TARGETS): export LAYOUT_GRADE_SETTINGS =
$(ECO_SESSION_TARGETS): export PIN_SOURCE_DEF =

# SYNTHESIS OF THE TREE AS THE 118 MHz PART
# The sub-make decides by content whether to synthesize again.
eco-synth:
	$(ECO_SUB) synth SYNTH_DIR=$(ECO_DIR)/synth

$(ECO_SYNTH_NETLIST): eco-synth ;

# METAL-ONLY ECO
# The plan finds the register whose cone reads a new source, the node of the
# 1.0 cone that the new logic replaces and a free spare multiplexer near the
# pins that it must reach. Spares are tried from the nearest out, until one
# has router access to every pin that the plan uses.
ECO_ROUTE_INPUTS = $(ECO_BASE_ODB) $(ECO_BASE_DEF) $(ECO_BASE_NETLIST) $(R10_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	scripts/eco_plan.py scripts/eco_splice.py flow/metal_eco_edit.tcl flow/metal_eco_route.tcl \
	flow/metal_eco_finish.tcl flow/common.tcl flow/settings.tcl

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
	LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(ECO_SYNTH_SDC) $(LAYOUT_RUN) flow/extract.tcl > $(ECO_ROUTED)/extract.log 2>&1 \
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
		VIEWS_CHECK_DIR=$(ECO_DIR)/views_check REFERENCE_LEF=$(R10_VIEWS_DIR)/flow_tracker.lef

# EQUIVALENCE
# The ECO netlist against the tree's RTL must prove; against the 1.0 RTL it
# must fail, at the changed register alone.
eco-equivalence: $(ECO_ROUTED)/flow_tracker.v $(ECO_SYNTH_NETLIST)
	$(ECO_SUB) equivalence EQ_NETLIST=$(ECO_ROUTED)/flow_tracker.v EQ_DIR=$(ECO_DIR)/eq/patched \
		SYNTH_DIR=$(ECO_DIR)/synth

eco-equivalence-base: $(ECO_ROUTED)/flow_tracker.v release-1.0-tree
	@if $(ECO_SUB) equivalence EQ_NETLIST=$(ECO_ROUTED)/flow_tracker.v EQ_DIR=$(ECO_DIR)/eq/base \
		RTL_LIST=$(R10_RTL_LIST) SYNTH_DIR=$(R10_SYNTH_DIR) \
		> $(ECO_DIR)/eq_base.log 2>&1; then \
		echo "ECO EQUIVALENCE FAIL: the ECO netlist proves equal to the 1.0 RTL"; exit 1; \
	fi; \
	grep -E 'Verdict|diagnosis|exit' $(ECO_DIR)/eq_base.log | cut -c1-300

# The tree, synthesized as the 1,024-flow part, against release 1.1's own
# RTL: the release commit's sources with its ECO patch applied. The
# 2,048-flow define must leave the 1,024-flow part as it was.
R11_COMMIT = b572dc0cc066d3116f2efca13b5410f7e37187c2
R11_SOURCES_DIR = $(ECO_DIR)/release_1_1_sources

eco-equivalence-release: eco-synth
	git rev-parse --verify --quiet $(R11_COMMIT)^{commit} > /dev/null
	rm -rf $(R11_SOURCES_DIR) && mkdir -p $(R11_SOURCES_DIR)
	git archive $(R11_COMMIT) rtl model tb tests eco/release_1_1.patch | tar -x -C $(R11_SOURCES_DIR)
	patch -p1 --quiet --no-backup-if-mismatch --fuzz=0 -d $(R11_SOURCES_DIR) < $(R11_SOURCES_DIR)/eco/release_1_1.patch
	sed -i 's|^rtl/|$(R11_SOURCES_DIR)/rtl/|' $(R11_SOURCES_DIR)/rtl/flow_tracker.f
	$(ECO_SUB) equivalence EQ_NETLIST=$(ECO_SYNTH_NETLIST) EQ_DIR=$(ECO_DIR)/eq/release_1_1 \
		SYNTH_DIR=$(ECO_DIR)/synth EQ_REFERENCE_LIST=$(R11_SOURCES_DIR)/rtl/flow_tracker.f

# SIGN-OFF OF THE ECO
eco-signoff-run: eco-synth eco-route eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_OPTIONS) --out build/signoff-eco1

# The rebuilt ECO netlist must carry the digest that release 1.1 recorded.
eco-check: eco-route
	cd $(ECO_ROUTED) && sha256sum --check $(CURDIR)/releases/release_1_1.sha256

eco-function:
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco1-function

# The own checks read the ECO layout's files by name, so that no layout stage
# rule of the base layout reaches them.
ECO_CHECK_FILES = CHECK_STAGE=eco CHECK_LAYOUT_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_DIR)/own_checks \
	CHECK_NETLIST=$(ECO_ROUTED)/flow_tracker.v CHECK_DEF=$(ECO_ROUTED)/flow_tracker.def \
	CHECK_SPEF=$(ECO_ROUTED)/flow_tracker.spef SIGNOFF_CONFIG=$(ECO_CONFIG)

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
		CHECK_STAGE=eco CHECK_CORNER=$$corner LAYOUT_DIR=$(ECO_LAYOUT) SDC=$(ECO_SYNTH_SDC) \
			$(LAYOUT_RUN) scripts/check_clock_tree.tcl > $(ECO_LAYOUT)/clock_check_$$corner.log 2>&1; \
		status=$$?; sed -n '/^clock /,$$p' $(ECO_LAYOUT)/clock_check_$$corner.log | grep -v '^\[' ; \
		test $$status -eq 0 || exit 1; \
	done

eco-macro-power-signoff:
	$(ECO_SUB) macro-power-signoff SIGNOFF_OUT=build/signoff-eco1 CHECKS_DIR=$(ECO_DIR)/own_checks

# THE BENCH ON THE 1.0 KEY COMPARE
# The cases of release 1.1 must fail on the 1.0 key compare; the run stops at
# the first mismatch, in the generated flows of tcp_states.
eco-bench-base: release-1.0-tree
	@mkdir -p $(ECO_DIR)/bench_base
	@printf '%s\n' -DFUNCTIONAL +incdir+. $(CELL_MODELS) $(MACRO_MODELS) \
		$(patsubst rtl/key_compare.sv,$(R10_TREE)/rtl/key_compare.sv,$(RTL_FILES)) \
		tb/flow_tracker_tb.sv > $(ECO_DIR)/bench_base/files.f
	@grep -q '^$(R10_TREE)/rtl/key_compare.sv$$' $(ECO_DIR)/bench_base/files.f || { echo "ECO BENCH FAIL: no 1.0 key compare in the list"; exit 1; }
	@if $(SIMULATE) -f $(ECO_DIR)/bench_base/files.f $(SIMULATION_TOP) flow_tracker_tb +test=tcp_states +period_ns=8.474 \
		> $(ECO_DIR)/bench_base/tcp_states.log 2>&1 && grep -q 'BENCH PASS' $(ECO_DIR)/bench_base/tcp_states.log; then \
		echo "ECO BENCH FAIL: the bench of 1.1 passes on the 1.0 key compare"; exit 1; \
	fi
	@grep -E 'expected|closed record' $(ECO_DIR)/bench_base/tcp_states.log | sed -n '1p;/closed record/{p;q}' | grep . \
		|| { echo "ECO BENCH FAIL: the run failed without a mismatch, log $(ECO_DIR)/bench_base/tcp_states.log"; exit 1; }
	@echo "the bench of 1.1 fails on the 1.0 key compare, as it must"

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
	$(call eco_expect_failure,plan_unchanged,python3 scripts/eco_plan.py $(subst --patched-synth $(ECO_SYNTH_NETLIST),--patched-synth $(R10_SYNTH_NETLIST),$(ECO_PLAN_OPTIONS)) --output $(ECO_FAULTS)/plan.json --tcl $(ECO_FAULTS)/plan.tcl,ECO PLAN FAIL: this plan handles one changed register, found 0)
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
