.PHONY: scan-shift reset-x idle-power idle-split macro-power macro-power-signoff macro-power-faults mbist-ir own-checks own-checks-faults \
	floorplan-check-fault

# NETLIST UNDER CHECK
# The checks read the layout of CHECK_STAGE as it stands and fail when a file
# is missing; they never start the layout. CHECK_STAGE=$(ROUTED_STAGE), the
# routed stage, takes the routed netlist with its extracted parasitics.
CHECK_STAGE ?= detail_place
CHECK_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE)/flow_tracker.v
CHECK_DEF ?= $(LAYOUT_DIR)/$(CHECK_STAGE)/flow_tracker.def
CHECK_SPEF ?= $(if $(filter $(ROUTED_STAGE),$(CHECK_STAGE)),$(ROUTED_SPEF))
CHECK_LAYOUT_DIR ?= $(LAYOUT_DIR)
STITCH_REPORT ?= $(LAYOUT_DIR)/scan_stitch/scan_stitch.log
CHECKS_DIR ?= build/own_checks
RESET_RTL_FILES ?= $(RTL_FILES)

# The plan's limit (Idle power) on idle standard-cell power against full load
IDLE_POWER_LIMIT_PCT = 15
POWER_WINDOW_CYCLES ?= 4096
IDLE_BENCH_OPTIONS ?=

# The RTL and the benches take the defines of synthesis (FLOWS_2048 for the
# 2,048-flow part), and the part's macros follow from them: ten table macros
# a bank and the queue's two.
SIMULATION_DEFINES ?= $(SYNTH_DEFINES)
MACRO_INSTANCES ?= $(if $(filter FLOWS_2048,$(SIMULATION_DEFINES)),22,12)

CELL_MODELS = $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
MACRO_MODELS = $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

define require_files
@for file in $(1); do \
	test -s $$file || { echo "$(2) FAIL: $$file is missing"; exit 1; }; \
done
endef

# $(call simulate,RUN,TOP,SOURCES,OPTIONS,VERDICT) runs one bench and passes
# only when the simulator exits cleanly and the bench printed VERDICT PASS.
define simulate
@mkdir -p $(CHECKS_DIR)
@printf '%s\n' -DFUNCTIONAL$(if $(SIMULATION_DEFINES), $(addprefix +define+,$(SIMULATION_DEFINES))) +incdir+. $(CELL_MODELS) $(MACRO_MODELS) $(3) > $(CHECKS_DIR)/$(1).f
@status=0; \
	$(SIMULATE) $(SIMULATION_GATE_OPTIONS) -f $(CHECKS_DIR)/$(1).f $(4) $(SIMULATION_TOP) $(2) \
		> $(CHECKS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(chain |window |[0-9.]+ ns: )|$(5) (PASS|FAIL)|^ERROR' $(CHECKS_DIR)/$(1).log | head -40 | sed 's|^|$(1): |'; \
	if [ $$status -ne 0 ] || ! grep -q '$(5) PASS' $(CHECKS_DIR)/$(1).log; then \
		echo "$(5) FAIL: $(1) on $(firstword $(3)), simulator exit $$status, log $(CHECKS_DIR)/$(1).log"; exit 1; \
	fi
endef

# SCAN SHIFT
# The chain lengths come from the stitch report, held against the netlist's
# scan flops, and each chain must return its pattern after exactly that many
# shift cycles.
$(CHECKS_DIR)/chains.args: FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_chain_lengths.py $(STITCH_REPORT) $(CHECK_NETLIST) --plusargs $@

scan-shift: $(CHECKS_DIR)/chains.args
	$(call require_files,$(CELL_MODELS) $(MACRO_MODELS),SCAN SHIFT)
	$(call simulate,scan_shift,scan_shift_tb,$(CHECK_NETLIST) tests/scan/scan_shift_tb.sv,-f $<,SCAN SHIFT)

# FOUR-STATE RESET
reset-x: $(CHECKS_DIR)/chains.args
	$(call require_files,$(RESET_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS),RESET X)
	$(call simulate,reset_x_rtl,reset_x_tb,$(RESET_RTL_FILES) tests/reset/reset_x_tb.sv,+flush_cycles=0,RESET X)
	$(call simulate,reset_x_netlist,reset_x_tb,$(CHECK_NETLIST) tests/reset/reset_x_tb.sv,-f $<,RESET X)

# IDLE POWER
# Both workloads write the activity of one window of POWER_WINDOW_CYCLES core
# cycles; the power session reads each in turn at the slow and typical corners.
POWER_DIR = $(CHECKS_DIR)/power

# $(call power_windows,FOLDER) runs both workloads into FOLDER under
# CHECKS_DIR and cuts each dump to its window.
define power_windows
$(call simulate,$(1)/full,power_tb,$(CHECK_NETLIST) tests/power/power_tb.sv,+workload=full +vcd=$(CHECKS_DIR)/$(1)/full.vcd +window_cycles=$(POWER_WINDOW_CYCLES) +period_ns=$(CORE_PERIOD_NS),POWER BENCH)
$(call simulate,$(1)/idle,power_tb,$(CHECK_NETLIST) tests/power/power_tb.sv,+workload=idle +vcd=$(CHECKS_DIR)/$(1)/idle.vcd +window_cycles=$(POWER_WINDOW_CYCLES) +period_ns=$(CORE_PERIOD_NS) $(IDLE_BENCH_OPTIONS),POWER BENCH)
@for workload in full idle; do \
	python3 scripts/vcd_window.py $(CHECKS_DIR)/$(1)/$$workload.log $(CHECKS_DIR)/$(1)/$$workload.vcd $(CHECKS_DIR)/$(1)/$$workload.window.vcd \
		--from-figure window_start_ns --to-figure window_end_ns || exit 1; \
done
endef

idle-power:
	$(call require_files,$(CHECK_NETLIST) $(CHECK_DEF) $(SYNTH_SDC) $(CHECK_SPEF),IDLE POWER)
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(call power_windows,power)
	@POWER_REPORT_DIR=$(POWER_DIR) POWER_DEF=$(CHECK_DEF) POWER_SDC=$(SYNTH_SDC) POWER_SPEF=$(CHECK_SPEF) \
		POWER_SCOPE=power_tb/dut POWER_VCD_FULL=$(POWER_DIR)/full.window.vcd POWER_VCD_IDLE=$(POWER_DIR)/idle.window.vcd \
		$(LAYOUT_RUN) scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1 \
		|| { tail -5 $(POWER_DIR)/power.log; echo "IDLE POWER FAIL: the power session stopped"; exit 1; }
	@grep -E '^parasitics:' $(POWER_DIR)/power.log
	@echo "netlist: $(CHECK_NETLIST), sha256 $$(sha256sum $(CHECK_NETLIST) | cut -c1-16)"
	python3 scripts/idle_power_ratio.py $(POWER_DIR) --limit-pct $(IDLE_POWER_LIMIT_PCT) $(if $(CHECK_SPEF),,--estimate)
	@rm -f $(POWER_DIR)/*.vcd

# IDLE POWER BY PART
# The idle power of the clock network of each domain, split by part of the
# tree, from the same windows and power session as the idle power check. The
# windows are kept, and IDLE_SPLIT_WINDOWS may name a folder that holds both
# windows of the same netlist, so that the benches need not run again.
IDLE_SPLIT_DIR = $(CHECKS_DIR)/idle_split
IDLE_SPLIT_WINDOWS ?=
split_windows = $(or $(IDLE_SPLIT_WINDOWS),$(IDLE_SPLIT_DIR))

idle-split:
	$(call require_files,$(CHECK_NETLIST) $(CHECK_DEF) $(SYNTH_SDC) $(CHECK_SPEF),IDLE SPLIT)
	@rm -rf $(IDLE_SPLIT_DIR)/reports && mkdir -p $(IDLE_SPLIT_DIR)/reports
	$(if $(IDLE_SPLIT_WINDOWS),,$(call power_windows,idle_split))
	@rm -f $(IDLE_SPLIT_DIR)/full.vcd $(IDLE_SPLIT_DIR)/idle.vcd
	$(call require_files,$(split_windows)/full.window.vcd $(split_windows)/idle.window.vcd,IDLE SPLIT)
	@POWER_REPORT_DIR=$(IDLE_SPLIT_DIR)/reports POWER_DEF=$(CHECK_DEF) POWER_SDC=$(SYNTH_SDC) POWER_SPEF=$(CHECK_SPEF) \
		POWER_SCOPE=power_tb/dut POWER_VCD_FULL=$(split_windows)/full.window.vcd POWER_VCD_IDLE=$(split_windows)/idle.window.vcd \
		$(LAYOUT_RUN) scripts/idle_split.tcl > $(IDLE_SPLIT_DIR)/reports/split.log 2>&1 \
		|| { grep -E '^(\[ERROR|Error)' $(IDLE_SPLIT_DIR)/reports/split.log | tail -3; echo "IDLE SPLIT FAIL: the power session stopped"; exit 1; }
	@grep -E '^(parasitics|clock roots|clock cells):' $(IDLE_SPLIT_DIR)/reports/split.log
	@echo "netlist: $(CHECK_NETLIST), sha256 $$(sha256sum $(CHECK_NETLIST) | cut -c1-16)"
	python3 scripts/idle_split.py $(IDLE_SPLIT_DIR)/reports $(if $(CHECK_SPEF),,--estimate)

# MACRO ACCESS POWER
# The access power of every macro over the full-rate window of the SYN flood,
# from the enable, write and read pins that a counter bound to each macro
# port prints at every clock edge and the energy that the typical Liberty
# gives each state at the clock pin. With the instance table of a power
# analysis over the same window (MACRO_POWER_ANALYSIS) it also gives the part
# that the analysis misses, which sign-off's configuration adds to each macro.
MACRO_LIBS_TYPICAL = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
# With MACRO_POWER_CONFIG as well, the configuration's power.macro_mw must
# equal that part within 2%.
MACRO_POWER_DIR = $(CHECKS_DIR)/macro_power
MACRO_POWER_ANALYSIS ?=
MACRO_POWER_CONFIG ?=
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
SIGNOFF_OUT ?= build/signoff
BENCH_FILE ?= tb/flow_tracker_tb.sv

macro-power:
	@rm -rf $(MACRO_POWER_DIR) && mkdir -p $(MACRO_POWER_DIR)
	$(call simulate,macro_power/synflood,flow_tracker_tb,$(RTL_FILES) $(BENCH_FILE) tests/power/macro_access_counter.sv,+test=synflood +period_ns=$(CORE_PERIOD_NS),BENCH)
	python3 scripts/macro_power.py $(MACRO_POWER_DIR)/synflood.log $(addprefix --liberty ,$(MACRO_LIBS_TYPICAL)) --instances $(MACRO_INSTANCES) \
		$(if $(MACRO_POWER_ANALYSIS),--analysis $(MACRO_POWER_ANALYSIS)) $(if $(MACRO_POWER_CONFIG),--config $(MACRO_POWER_CONFIG))

# The sign-off run's own power table against the configuration, and once
# against a copy whose table macro power is a quarter too low, where it must
# fail.
macro-power-signoff:
	$(MAKE) --no-print-directory macro-power MACRO_POWER_ANALYSIS=$(SIGNOFF_OUT)/power/instances.tsv MACRO_POWER_CONFIG=$(POWER_CONFIG)

macro-power-faults:
	@mkdir -p $(FAULTS_DIR)
	sed 's/^macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = .*/macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.58/' $(POWER_CONFIG) > $(FAULTS_DIR)/macro_mw_low.toml
	! cmp -s $(POWER_CONFIG) $(FAULTS_DIR)/macro_mw_low.toml
	$(call expect_failure,macro-power,macro_mw_low,MACRO_POWER_ANALYSIS=$(SIGNOFF_OUT)/power/instances.tsv MACRO_POWER_CONFIG=$(FAULTS_DIR)/macro_mw_low.toml,MACRO POWER FAIL: power.macro_mw differs)

# SELF-TEST DROP
# Design review R12: the static drop of VDD and VSS at the power of the
# memory self-test, at most 2% of the supply, on the routed layout with its
# extracted parasitics, at the typical corner where sign-off takes its own
# drop. The window opens after START and must end while March C- still runs.
MBIST_IR_LIMIT_PCT = 2
MBIST_WINDOW_CYCLES ?= 4096
IR_CORNER = typical
IR_SUPPLY_VOLTS = 1.2
IR_DIR = $(CHECKS_DIR)/mbist_ir
IR_DROP_OPTIONS ?=

mbist-ir:
	@test -n "$(CHECK_SPEF)" || { echo "MBIST IR FAIL: needs the routed layout (CHECK_STAGE=$(ROUTED_STAGE))"; exit 1; }
	$(call require_files,$(CHECK_NETLIST) $(CHECK_LAYOUT_DIR)/$(CHECK_STAGE)/flow_tracker.odb $(CHECK_SPEF),MBIST IR)
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	$(call simulate,mbist_ir/mbist,power_tb,$(CHECK_NETLIST) tests/power/power_tb.sv tests/power/macro_access_counter.sv,+workload=mbist +vcd=$(IR_DIR)/mbist.vcd +window_cycles=$(MBIST_WINDOW_CYCLES) +period_ns=$(CORE_PERIOD_NS),POWER BENCH)
	python3 scripts/macro_power.py $(IR_DIR)/mbist.log $(addprefix --liberty ,$(MACRO_LIBS_TYPICAL)) --instances $(MACRO_INSTANCES) \
		--from-figure window_start_ns --to-figure window_end_ns --table $(IR_DIR)/macro_access.tsv
	python3 scripts/vcd_window.py $(IR_DIR)/mbist.log $(IR_DIR)/mbist.vcd $(IR_DIR)/mbist.window.vcd \
		--from-figure window_start_ns --to-figure window_end_ns
	@IR_REPORT_DIR=$(IR_DIR) IR_STAGE=$(CHECK_STAGE) IR_CORNER=$(IR_CORNER) IR_SDC=$(SDC_DIR)/flow_tracker_mbist.sdc \
		IR_SPEF=$(CHECK_SPEF) IR_SCOPE=power_tb/dut IR_VCD=$(IR_DIR)/mbist.window.vcd IR_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) \
		IR_MACRO_ACCESS=$(IR_DIR)/macro_access.tsv \
		LAYOUT_DIR=$(CHECK_LAYOUT_DIR) $(IR_DROP_OPTIONS) $(LAYOUT_RUN) scripts/mbist_ir.tcl > $(IR_DIR)/ir.log 2>&1 \
		|| { tail -5 $(IR_DIR)/ir.log; echo "MBIST IR FAIL: the drop session stopped"; exit 1; }
	@grep -E '^sources ' $(IR_DIR)/ir.log
	@grep -E '^Total' $(IR_DIR)/power.txt | sed 's/^/power, self-test window, analysis alone: /'
	@grep -E '^macro power:' $(IR_DIR)/ir.log
	@echo "netlist: $(CHECK_NETLIST), sha256 $$(sha256sum $(CHECK_NETLIST) | cut -c1-16)"
	python3 scripts/ir_drop.py $(IR_DIR) --supply $(IR_SUPPLY_VOLTS) --limit-pct $(MBIST_IR_LIMIT_PCT) --label "MBIST IR"
	@rm -f $(IR_DIR)/*.vcd

own-checks:
	@failed=0; \
	for check in scan-shift reset-x idle-power mbist-ir; do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# FAULTS
# Each check runs once on a bad input and must fail there with the verdict of
# its own measure, not of a missing file:
# a netlist with two scan connections swapped, a netlist whose meta_ready
# register has its reset tied off, an RTL copy whose annot_valid register has
# no reset, an idle bench that keeps offering packets, and supply nets fed at
# one tap of their ten.
FAULTS_DIR = $(CHECKS_DIR)/faults

define expect_failure
@mkdir -p $(FAULTS_DIR)
@$(MAKE) --no-print-directory $(1) CHECKS_DIR=$(FAULTS_DIR)/$(2) $(3) > $(FAULTS_DIR)/$(2).log 2>&1; \
	if [ $$? -ne 0 ] && grep -q -E '$(4)' $(FAULTS_DIR)/$(2).log; then \
		grep -E '$(4)|chain .*wrong|ns: ' $(FAULTS_DIR)/$(2).log | head -4; echo "$(2): failed as it must"; \
	else \
		echo "$(2): the check did not fail on a bad input"; exit 1; \
	fi
endef

own-checks-faults:
	@mkdir -p $(FAULTS_DIR)/rtl
	python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(FAULTS_DIR)/scan_swapped.v --fault swap-scan
	$(call expect_failure,scan-shift,scan_swapped,CHECK_NETLIST=$(FAULTS_DIR)/scan_swapped.v,SCAN SHIFT FAIL: [0-9]+ of)
	python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(FAULTS_DIR)/reset_tied.v --fault tie-reset --port meta_ready
	$(call expect_failure,reset-x,reset_tied,CHECK_NETLIST=$(FAULTS_DIR)/reset_tied.v,RESET X FAIL: [0-9]+ unknown)
	cp $(RTL_FILES) $(FAULTS_DIR)/rtl/
	sed -i '/^      annot_valid <= 1.b0;$$/d' $(FAULTS_DIR)/rtl/annotation_queue.sv
	! cmp -s rtl/annotation_queue.sv $(FAULTS_DIR)/rtl/annotation_queue.sv
	$(call expect_failure,reset-x,reset_unreset,RESET_RTL_FILES="$(addprefix $(FAULTS_DIR)/rtl/,$(notdir $(RTL_FILES)))",RESET X FAIL: [0-9]+ unknown)
	$(call expect_failure,idle-power,idle_offers,IDLE_BENCH_OPTIONS=+idle_offers,IDLE POWER FAIL: idle above)
	$(call expect_failure,mbist-ir,ir_one_tap,IR_DROP_OPTIONS=IR_TAP_COUNT=1,MBIST IR FAIL: drop above)

# The floorplan targets must fail on the placed layout with the table macro
# of slice 1, way 0 moved one site east, off its column.
FLOORPLAN_FAULT_DEF = $(FAULTS_DIR)/macro_moved.def

floorplan-check-fault:
	$(call require_files,$(PLACED_DEF) $(FLOORPLAN_DEF),FLOORPLAN FAULT)
	@mkdir -p $(FAULTS_DIR)
	awk '$$1 == "-" && $$2 == "u_slice1.u_way0.u_macro" { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break } } 1' \
		$(PLACED_DEF) > $(FLOORPLAN_FAULT_DEF)
	! cmp -s $(PLACED_DEF) $(FLOORPLAN_FAULT_DEF)
	@python3 scripts/check_floorplan.py $(FLOORPLAN_FAULT_DEF) $(FLOORPLAN_DEF) > $(FAULTS_DIR)/macro_moved.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q -E '^FAIL [a-z]+ column: ' $(FAULTS_DIR)/macro_moved.log; then \
		grep -E '^FAIL' $(FAULTS_DIR)/macro_moved.log | head -4; echo "macro_moved: failed as it must"; \
	else \
		echo "macro_moved: the check did not fail on a bad input"; exit 1; \
	fi
