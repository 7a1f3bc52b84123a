# RELEASE 2.1
# Release 2.1's routed layout is the tree's eco stage: release 2.2 is built as
# stages on it (flow/routed.tcl), so the tree rebuilds 2.1 on its way and no
# copy is needed. Its sign-off runs on that stage's DEF with a GDS of its own.
.PHONY: release-2.1 release-2.1-check release-2.1-views release-2.1-signoff-run

R21_ROUTED_DIR = $(LAYOUT_DIR)/eco
R21_VIEWS_DIR = build/release_2_1/views

release-2.1: layout-eco

# The rebuilt routed netlist and DEF must carry the digests that release 2.1
# recorded.
release-2.1-check: release-2.1
	cd $(R21_ROUTED_DIR) && sha256sum --check $(CURDIR)/releases/release_2_1.sha256

$(R21_VIEWS_DIR)/flow_tracker.gds: $(R21_ROUTED_DIR)/flow_tracker.def scripts/write_gds.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/write_gds.py $(R21_ROUTED_DIR)/flow_tracker.def $@ > $(R21_VIEWS_DIR)/gds.log 2>&1 \
		|| { tail -5 $(R21_VIEWS_DIR)/gds.log; rm -f $@; exit 1; }

release-2.1-views: $(R21_VIEWS_DIR)/flow_tracker.gds

# Release 2.1's sign-off, as `make signoff-earlier` runs it.
release-2.1-signoff-run: release-2.1 release-2.1-views release-2.0
	signoff run signoff/flow_tracker_g133b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_OPTIONS) --out build/signoff-2.1

# 2.2 is a drop-in for 2.1: its abstract is compared with this one.
$(R21_VIEWS_DIR)/flow_tracker.lef: $(R21_ROUTED_DIR)/flow_tracker.odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW=lef VIEW_FILE=$@ ROUTED_DIR=$(R21_ROUTED_DIR) LAYOUT_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN) flow/views.tcl \
		> $(R21_VIEWS_DIR)/lef.log 2>&1 || { tail -5 $(R21_VIEWS_DIR)/lef.log; exit 1; }

release-2.1-views: $(R21_VIEWS_DIR)/flow_tracker.lef
