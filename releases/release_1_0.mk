# RELEASE 1.0
# The tree holds the current design. Release 1.0's sources are restored in a
# copy of the tree by a committed reverse patch, and its layout is built from
# that copy with the 118 MHz part's constraints and no grade settings, into
# folders of its own. The ECO of release 1.1 and the grade's frozen start read
# that layout, which must carry release 1.0's digests.
.PHONY: release-1.0-patch release-1.0-pins release-1.0 release-1.0-tree release-1.0-check release-1.0-function release-1.0-signoff-steps

ifeq ($(RELEASE_SUBMAKE),)
R10_DIR = build/release_1_0
R10_PATCH = releases/release_1_0.patch
R10_TREE = $(R10_DIR)/tree
R10_COMMIT = d14f52536ae9fb59f8c771a759d09ba078a676b3
# The 2,048-flow part's cases are not part of release 1.0.
R10_TREE_SOURCES = $(sort $(filter-out tests/cases/flows_2048%,$(wildcard rtl/* tb/*.sv tb/*.svh tb/models/* model/*.py \
	tests/cases/*/* tests/cases/README.rst)) design.json)
R10_RTL_LIST = $(R10_TREE)/rtl/flow_tracker.f

# The 118 MHz part: its constraints, its power configuration and no grade
# settings. Release 1.1's sub-make takes these too.
PART118_VARS = ROUTED_STAGE=eco SDC_DIR=constraints CORE_PERIOD_NS=8.474 LAYOUT_GRADE_SETTINGS= PIN_SOURCE_DEF= CLOCK_SPREAD_LIMITS= \
	POWER_CONFIG=signoff/flow_tracker.part118.toml

R10_SYNTH_DIR = $(R10_DIR)/synth
R10_SYNTH_NETLIST = $(R10_SYNTH_DIR)/flow_tracker.v
R10_SYNTH_SDC = $(R10_SYNTH_DIR)/flow_tracker.sdc
R10_LAYOUT_DIR = $(R10_DIR)/layout
R10_ROUTED_DIR = $(R10_LAYOUT_DIR)/eco
R10_VIEWS_DIR = $(R10_DIR)/views
R10_VARS = RELEASE_SUBMAKE=1 $(PART118_VARS) RTL_LIST=$(R10_RTL_LIST) SYNTH_DIR=$(R10_SYNTH_DIR) \
	LAYOUT_DIR=$(R10_LAYOUT_DIR) VIEWS_DIR=$(R10_VIEWS_DIR) SIGNOFF_CONFIG=signoff/flow_tracker.toml \
	CHECKS_DIR=$(R10_DIR)/own_checks SIGNOFF_OUT=build/signoff-1.0 EQ_DIR=$(R10_DIR)/eq/placed \
	DENSITY_DIR=$(R10_DIR)/density BENCH_FILE=$(R10_TREE)/tb/flow_tracker_tb.sv \
	IR_SYNFLOOD_DIR=build/signoff-1.0/ir IR_SELFTEST_DIR=$(R10_DIR)/own_checks/mbist_ir \
	IR_MAP_OUT=$(R10_DIR)/ir_maps IR_MAP_BUILD=$(R10_DIR)/ir_maps
R10_SUB = $(MAKE) --no-print-directory $(R10_VARS)

# THE COPY
# Paths in the copy that name the project's root are made to name the copy.
$(R10_DIR)/tree.sha256: FORCE
	$(call content_stamp,$@,$(R10_PATCH) $(R10_TREE_SOURCES) scripts/copy_design.py,patch)

$(R10_RTL_LIST) $(R10_DIR)/design.json: $(R10_DIR)/tree.sha256
	rm -rf $(R10_TREE) && mkdir -p $(R10_TREE)
	cp -r --parents $(R10_TREE_SOURCES) $(R10_TREE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(R10_TREE) < $(R10_PATCH)
	sed -i 's|^rtl/|$(R10_TREE)/rtl/|' $(R10_RTL_LIST)
	sed -i -e 's|`include "tb/|`include "$(R10_TREE)/tb/|' -e 's|"tests/cases/"|"$(R10_TREE)/tests/cases/"|' \
		$(R10_TREE)/tb/*.sv $(R10_TREE)/tb/*.svh
	python3 scripts/copy_design.py design.json $(R10_TREE) $(R10_DIR)/design.json

release-1.0-tree: $(R10_DIR)/design.json

# The reverse patch takes every copied file back to the release commit's. A
# change to any of them in the tree needs the patch written again.
release-1.0-patch:
	git rev-parse --verify --quiet $(R10_COMMIT)^{commit} > /dev/null
	mkdir -p $(R10_DIR)
	git diff --no-ext-diff --no-textconv --no-renames --no-color -R $(R10_COMMIT) -- $(R10_TREE_SOURCES) \
		> $(R10_DIR)/release.patch
	@! grep -E '^Binary files' $(R10_DIR)/release.patch || { echo "RELEASE 1.0 FAIL: a binary file differs from the release"; exit 1; }
	mv $(R10_DIR)/release.patch $(R10_PATCH)
	@echo "release 1.0: $$(grep -c '^diff ' $(R10_PATCH)) of $(words $(R10_TREE_SOURCES)) files differ"

# THE LAYOUT AND ITS DIGESTS
# The sub-make decides by content what to build again.
release-1.0: release-1.0-tree
	$(R10_SUB) synth route views

# The grade's pins stage reads the 1.0 pins, which need only the first two
# stages of the 1.0 layout.
release-1.0-pins: release-1.0-tree
	$(R10_SUB) layout-pins

$(R10_LAYOUT_DIR)/pins/flow_tracker.def: release-1.0-pins ;

$(R10_SYNTH_NETLIST) $(R10_ROUTED_DIR)/flow_tracker.odb $(R10_ROUTED_DIR)/flow_tracker.def $(R10_ROUTED_DIR)/flow_tracker.v \
	$(R10_VIEWS_DIR)/flow_tracker.gds $(R10_VIEWS_DIR)/flow_tracker.lef: release-1.0 ;

# The rebuilt routed netlist and DEF must carry the digests that release 1.0
# recorded.
release-1.0-check: release-1.0
	cd $(R10_ROUTED_DIR) && sha256sum --check $(CURDIR)/releases/release_1_0.sha256

# The copy's model, cases, bench, coverage and mutants.
release-1.0-function: release-1.0-tree
	signoff run signoff/flow_tracker.toml --only lock,design,bench,coverage,mutants --out build/signoff-1.0-function

# Sign-off and the own checks of the 1.0 layout, each step in the sub-make.
R10_SIGNOFF_STEPS = release-1.0-check signoff-run macro-power-signoff own-checks-routed layout-checks floorplan-check \
	macro-inputs-check views-check power-table ir-maps

release-1.0-step-%: release-1.0-tree
	$(R10_SUB) $*
endif
