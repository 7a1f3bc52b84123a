.PHONY: power-table power-table-runs power-table-faults

# POWER TABLE
# The hand-off power of the routed netlist: idle, the SYN flood over its
# full-rate window and the memory self-test, each at the slow, typical and
# fast corners. Every simulation, session and report must succeed, or the
# target fails.
POWER_TABLE_NETLIST ?= $(ROUTED_DIR)/flow_tracker.v
POWER_TABLE_DEF ?= $(ROUTED_DEF)
POWER_TABLE_SPEF ?= $(ROUTED_SPEF)
POWER_TABLE_DIR = $(CHECKS_DIR)/power_table
POWER_TABLE_JOBS ?= 2
POWER_CORNERS = slow typical fast
POWER_WORKLOADS = idle synflood mbist

POWER_SDC_idle = $(FUNC_SDC)
POWER_SDC_synflood = $(FUNC_SDC)
POWER_SDC_mbist = $(SDC_DIR)/flow_tracker_mbist.sdc
POWER_SCOPE_idle = power_tb/dut
POWER_SCOPE_synflood = synflood_power/bench/dut
POWER_SCOPE_mbist = power_tb/dut
POWER_FIGURE_idle = window
POWER_FIGURE_synflood = full_rate
POWER_FIGURE_mbist = window
# In idle only the aging scan reads the table macros, and the export queue
# stays empty.
POWER_ACCESSED_MACROS_idle = 10
POWER_ACCESSED_MACROS_synflood = $(MACRO_INSTANCES)
POWER_ACCESSED_MACROS_mbist = $(MACRO_INSTANCES)

POWER_LIB_slow = slow_1p08V_125C
POWER_LIB_typical = typ_1p20V_25C
POWER_LIB_fast = fast_1p32V_m55C
power_macro_libs = $(foreach master,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	$(KIT_REF)/sg13g2_sram/lib/$(master)_$(POWER_LIB_$(1)).lib)

POWER_FLOOD_TEST ?= synflood
POWER_CYCLES_idle = $(POWER_WINDOW_CYCLES)
POWER_CYCLES_mbist = $(MBIST_WINDOW_CYCLES)

power-table:
	@test -n "$(LAYOUT_RUN)" || { echo "POWER TABLE FAIL: LAYOUT_RUN, the command that runs a layout script, is not set"; exit 1; }
	$(call require_files,$(POWER_TABLE_NETLIST) $(POWER_TABLE_DEF) $(POWER_TABLE_SPEF) $(CELL_MODELS) $(MACRO_MODELS) \
		$(foreach corner,$(POWER_CORNERS),$(call power_macro_libs,$(corner))),POWER TABLE)
	@rm -rf $(POWER_TABLE_DIR) && mkdir -p $(POWER_TABLE_DIR)
	@$(MAKE) --no-print-directory -j $(POWER_TABLE_JOBS) power-table-runs \
		|| { echo "POWER TABLE FAIL: a simulation, window or power session failed, logs in $(POWER_TABLE_DIR)"; exit 1; }
	python3 scripts/power_table.py $(POWER_TABLE_DIR) --netlist $(POWER_TABLE_NETLIST) \
		--workloads $(POWER_WORKLOADS) --corners $(POWER_CORNERS) \
		$(foreach workload,$(POWER_WORKLOADS),--window $(workload)=$(POWER_FIGURE_$(workload)))
	@rm -f $(POWER_TABLE_DIR)/*.vcd

power-table-runs: $(foreach workload,$(POWER_WORKLOADS),$(POWER_TABLE_DIR)/$(workload).vcd) \
	$(foreach workload,$(POWER_WORKLOADS),$(foreach corner,$(POWER_CORNERS),$(POWER_TABLE_DIR)/$(workload)_$(corner).macros.tsv))

# SIMULATIONS
# The flood's full-rate window is the same in every run, so the RTL run gives
# it to the netlist run, whose wrapper dumps only that window. The netlist
# run must then print the same window.
$(POWER_TABLE_DIR)/synflood.args:
	$(call simulate,power_table/synflood_rtl,flow_tracker_tb,$(RTL_FILES) $(BENCH_FILE) tests/power/macro_access_counter.sv,+test=$(POWER_FLOOD_TEST) +period_ns=$(CORE_PERIOD_NS),BENCH)
	@log=$(POWER_TABLE_DIR)/synflood_rtl.log; \
		start=$$(sed -n 's/^FIGURE full_rate_start_ns //p' $$log); end=$$(sed -n 's/^FIGURE full_rate_end_ns //p' $$log); \
		if [ -z "$$start" ] || [ -z "$$end" ]; then echo "POWER TABLE FAIL: no full-rate window in $$log"; exit 1; fi; \
		printf '+vcd_start_ns=%s\n+vcd_end_ns=%s\n' $$start $$end > $@
	@sed 's/^/synflood window: /' $@

$(POWER_TABLE_DIR)/synflood.vcd: $(POWER_TABLE_DIR)/synflood.args
	$(call simulate,power_table/synflood,synflood_power,$(POWER_TABLE_NETLIST) $(BENCH_FILE) tests/power/synflood_power.sv tests/power/macro_access_counter.sv,+test=$(POWER_FLOOD_TEST) +period_ns=$(CORE_PERIOD_NS) +vcd=$@ -f $<,BENCH)
	@diff <(grep '^FIGURE full_rate' $(POWER_TABLE_DIR)/synflood_rtl.log) <(grep '^FIGURE full_rate' $(POWER_TABLE_DIR)/synflood.log) \
		|| { echo "POWER TABLE FAIL: the netlist's full-rate window differs from the RTL's"; exit 1; }

$(POWER_TABLE_DIR)/idle.vcd $(POWER_TABLE_DIR)/mbist.vcd: $(POWER_TABLE_DIR)/%.vcd:
	$(call simulate,power_table/$*,power_tb,$(POWER_TABLE_NETLIST) tests/power/power_tb.sv tests/power/macro_access_counter.sv,+workload=$* +vcd=$@ +window_cycles=$(POWER_CYCLES_$*) +period_ns=$(CORE_PERIOD_NS),POWER BENCH)

$(POWER_TABLE_DIR)/%.window.vcd: $(POWER_TABLE_DIR)/%.vcd
	python3 scripts/vcd_window.py $(POWER_TABLE_DIR)/$*.log $< $@ \
		--from-figure $(POWER_FIGURE_$*)_start_ns --to-figure $(POWER_FIGURE_$*)_end_ns

# POWER SESSIONS
# Each workload and corner runs in a session of its own, with the corner's
# Liberty for the macros' access energy as well.
define power_session
$(POWER_TABLE_DIR)/access_$(1)_$(2).tsv: $(POWER_TABLE_DIR)/$(1).vcd
	python3 scripts/macro_power.py $(POWER_TABLE_DIR)/$(1).log $$(addprefix --liberty ,$$(call power_macro_libs,$(2))) \
		--instances $(POWER_ACCESSED_MACROS_$(1)) --from-figure $(POWER_FIGURE_$(1))_start_ns --to-figure $(POWER_FIGURE_$(1))_end_ns \
		--table $$@ > $(POWER_TABLE_DIR)/access_$(1)_$(2).txt || { tail -3 $(POWER_TABLE_DIR)/access_$(1)_$(2).txt; exit 1; }
	@tail -1 $(POWER_TABLE_DIR)/access_$(1)_$(2).txt | sed 's/^/$(1), $(2): /'

$(POWER_TABLE_DIR)/$(1)_$(2).macros.tsv: $(POWER_TABLE_DIR)/$(1).window.vcd $(POWER_TABLE_DIR)/access_$(1)_$(2).tsv
	@POWER_CORNER=$(2) POWER_REPORT=$(POWER_TABLE_DIR)/$(1)_$(2) POWER_DEF=$(POWER_TABLE_DEF) POWER_SDC=$(POWER_SDC_$(1)) \
		POWER_SPEF=$(POWER_TABLE_SPEF) POWER_SCOPE=$(POWER_SCOPE_$(1)) POWER_VCD=$(POWER_TABLE_DIR)/$(1).window.vcd \
		POWER_MACRO_ACCESS=$(POWER_TABLE_DIR)/access_$(1)_$(2).tsv \
		$(LAYOUT_RUN) scripts/power_table.tcl > $(POWER_TABLE_DIR)/$(1)_$(2).log 2>&1 \
		|| { tail -5 $(POWER_TABLE_DIR)/$(1)_$(2).log; echo "POWER TABLE FAIL: the $(1) session at the $(2) corner stopped"; exit 1; }
	@echo "$(1), $(2): power session done"
endef

$(foreach workload,$(POWER_WORKLOADS),$(foreach corner,$(POWER_CORNERS),\
	$(eval $(call power_session,$(workload),$(corner)))))

# FAULTS
# The table must fail on a netlist that is missing, on a flood run that
# prints no full-rate window (the TCP state case measures no rate), and on
# parasitics with a net that the layout lacks.
power-table-faults:
	@mkdir -p $(FAULTS_DIR)
	sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' $(POWER_TABLE_SPEF) > $(FAULTS_DIR)/renamed_net.spef
	! cmp -s $(POWER_TABLE_SPEF) $(FAULTS_DIR)/renamed_net.spef
	$(call expect_failure,power-table,power_no_netlist,POWER_TABLE_NETLIST=$(FAULTS_DIR)/missing.v,POWER TABLE FAIL: .* is missing)
	$(call expect_failure,power-table,power_no_window,POWER_FLOOD_TEST=tcp_states,POWER TABLE FAIL: no full-rate window)
	$(call expect_failure,power-table,power_renamed_net,POWER_TABLE_SPEF=$(FAULTS_DIR)/renamed_net.spef,POWER TABLE FAIL: the .* session .* stopped)
