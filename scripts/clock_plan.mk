.PHONY: clock-plan-check clock-plan-check-fault

# MACRO CLOCK BOUNDS
# At the slow corner on the routed layout, every macro clock pin on core_clk
# must arrive this much before the earliest register that captures its read
# data, by port and in the modes named: port A of all 12 macros in func and
# mbist, port B of the queue macros in mbist, where the export side runs on
# core_clk. The inputs of port A pay for its offset, so their worst setup
# must keep the margin below. The self-test run at the fast corner gives the
# hold slack around the macros and is not judged, but it must run to its end.
CLOCK_PLAN_PORT_A_OFFSET = 0.25
CLOCK_PLAN_PORT_A_MODES = func mbist
CLOCK_PLAN_PORT_B_OFFSET = 0.70
CLOCK_PLAN_PORT_B_MODES = mbist
CLOCK_PLAN_INPUT_SETUP = 0.3
CLOCK_PLAN_INPUT_PORTS = A
CLOCK_PLAN_DIR = $(CHECKS_DIR)/clock_plan
CLOCK_PLAN_RUNS = func:slow mbist:slow mbist:fast
CLOCK_PLAN_BOUNDS = CLOCK_PLAN_PORT_A_OFFSET='$(CLOCK_PLAN_PORT_A_OFFSET)' \
	CLOCK_PLAN_PORT_A_MODES='$(CLOCK_PLAN_PORT_A_MODES)' CLOCK_PLAN_PORT_B_OFFSET='$(CLOCK_PLAN_PORT_B_OFFSET)' \
	CLOCK_PLAN_PORT_B_MODES='$(CLOCK_PLAN_PORT_B_MODES)' CLOCK_PLAN_INPUT_SETUP='$(CLOCK_PLAN_INPUT_SETUP)' \
	CLOCK_PLAN_INPUT_PORTS='$(CLOCK_PLAN_INPUT_PORTS)'

# BAD INPUTS
# Release 2.0 clocked port B 0.60 ns before its capture registers in mbist,
# short of the 0.70 ns bound, and release 1.0 had no planned offset at all.
# Each is read without grade settings and with its own release's
# constraints, and must fail on the bound named.
CLOCK_PLAN_FAULT_LAYOUT_DIR ?= build/release_2_0/build/layout
CLOCK_PLAN_FAULT_SDC_DIR ?= build/release_2_0/tree/constraints/g133
CLOCK_PLAN_FAULT_R10_LAYOUT_DIR ?= build/release_1_0/layout
CLOCK_PLAN_FAULT_R10_SDC_DIR ?= constraints

# $(call clock_plan_session,LAYOUT,SDC FOLDER,MODE,CORNER,LOG,SETTINGS,STAGE)
# runs the check once on the routed STAGE (eco where none is named) and
# leaves its exit status in the shell variable status.
define clock_plan_session
for file in $(1)/$(or $(7),eco)/flow_tracker.odb $(1)/$(or $(7),eco)/flow_tracker.spef; do \
	test -s $$file || { echo "clock plan: $$file is missing, so the check cannot run"; exit 1; }; \
done; \
status=0; \
$(6) CHECK_STAGE=$(or $(7),eco) CHECK_MODE=$(3) CHECK_CORNER=$(4) $(CLOCK_PLAN_BOUNDS) \
	LAYOUT_DIR=$(1) SDC_DIR=$(2) $(LAYOUT_RUN) scripts/check_clock_plan.tcl > $(5) 2>&1 || status=$$?; \
if grep -q '^MODE ' $(5); then sed -n '/^MODE /,$$p' $(5) | grep -v '^\['; else tail -5 $(5); fi
endef

clock-plan-check:
	@rm -rf $(CLOCK_PLAN_DIR) && mkdir -p $(CLOCK_PLAN_DIR)
	@failed=0; \
	for run in $(CLOCK_PLAN_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(CLOCK_PLAN_DIR)/$${mode}_$${corner}.log; \
		echo "=== clock plan, $$mode mode, $$corner corner"; \
		$(call clock_plan_session,$(LAYOUT_DIR),$(SDC_DIR),$$mode,$$corner,$$log,,$(ROUTED_STAGE)); \
		if [ $$corner = slow ]; then \
			verdict='^CLOCK PLAN PASS: '; \
		else \
			verdict='^CLOCK PLAN NOT JUDGED: '; \
		fi; \
		if [ $$status -ne 0 ] || ! grep -q "$$verdict" $$log; then \
			echo "clock plan: $$mode mode, $$corner corner failed, exit $$status, log $$log"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# $(call clock_plan_fault,LAYOUT,SDC FOLDER,BOUND,LOG) expects the judged
# self-test run to fail on that bound's own verdict, with no fault of the
# run itself: a crash or a missing object does not count.
define clock_plan_fault
log=$(CLOCK_PLAN_DIR)/$(4); \
echo "=== clock plan on $(1), mbist mode, slow corner, must fail on $(3)"; \
$(call clock_plan_session,$(1),$(2),mbist,slow,$$log,LAYOUT_GRADE_SETTINGS=); \
if [ $$status -ne 0 ] && grep -q -E '^CLOCK PLAN $(3) FAIL: [1-9][0-9]* of [0-9]+ ' $$log \
		&& ! grep -q '^FAULT ' $$log; then \
	echo "clock plan fault: $(1) failed on $(3) as it must"; \
else \
	echo "CLOCK PLAN FAULT FAIL: the check did not fail on its $(3) bound on $(1), exit $$status, log $$log"; exit 1; \
fi
endef

clock-plan-check-fault:
	@mkdir -p $(CLOCK_PLAN_DIR)
	@$(call clock_plan_fault,$(CLOCK_PLAN_FAULT_LAYOUT_DIR),$(CLOCK_PLAN_FAULT_SDC_DIR),PORT B,fault_2_0_mbist_slow.log)
	@$(call clock_plan_fault,$(CLOCK_PLAN_FAULT_R10_LAYOUT_DIR),$(CLOCK_PLAN_FAULT_R10_SDC_DIR),PORT A,fault_1_0_mbist_slow.log)
