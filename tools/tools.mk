SYNTHESIS = gatesyn
EQUIVALENCE = eqcheck
LAYOUT_TOOL = laypnr
SIMULATOR = poppy

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# LAYOUT
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_splash -threads 4
# laypnr's own settings beyond OpenROAD's: no buffering against crosstalk, which no limit asks for;
# estimates that foretell extraction from the platform's rules, so that the tree builder balances
# what extraction will see (with PLATFORM_DIR set, the rules stay in force when the platform's RC
# script is sourced again); and a bound on the skew that its tree builder would otherwise spend on
# timing.
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export LAYOUT_SESSION = set_signoff_parts -noise_cures 0; set_extraction_rules_file -flow $$::rcx_rules
export LAYOUT_CTS_SKEW_OPTION = -max_skew
# Its tree builder builds a latency set on a clock pin as skew and then takes
# the latency off, which a grade's clock plan uses to clock the macros early.
export LAYOUT_CTS_PLANNED_SKEW_OPTION = -latency_as_skew
# The slew that its tree builder aims at on register clock pins.
export LAYOUT_CTS_SLEW_OPTION = -max_slew
# Its repair stops where a step gains less slack than it costs in area; a
# grade's last repair on the routed layout may set that price lower.
export LAYOUT_ECO_SETUP_EFFORT = set_opt_config -area_per_period 20
# The router's message for a pin that it cannot reach, on which the ECO tries
# the next spare.
LAYOUT_NO_PIN_ACCESS = DRT-0073

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(EQUIVALENCE) --version 2>&1 | head -1)

# SYNTHESIS
SYNTH_INPUTS += tools/synth.tcl $(SLOW_LIBS)
# Macros defined for the RTL reader, such as FLOWS_2048 for the 2,048-flow part.
SYNTH_DEFINES ?=

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTHESIS) tools/synth.tcl $(RTL_LIST) $(FUNC_SDC) $(SYNTH_DIR) $(SYNTH_DEFINES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/flow_tracker_cells.txt
	@! grep -E '^Warning: \[SDC-' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/hints $(SYNTH_DIR)/flow_tracker_cells.txt: $(SYNTH_NETLIST)

# The same synthesis with the hierarchy kept, for the count of cells by unit.
SYNTH_UNITS_DIR = $(SYNTH_DIR)/units

$(SYNTH_UNITS_DIR)/flow_tracker.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_UNITS_DIR) && mkdir -p $(SYNTH_UNITS_DIR)
	SYNTH_KEEP_HIERARCHY=1 $(SYNTHESIS) tools/synth.tcl $(RTL_LIST) $(FUNC_SDC) $(SYNTH_UNITS_DIR) $(SYNTH_DEFINES) \
		> $(SYNTH_UNITS_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQ_INPUTS += tools/equivalence_job.py $(SLOW_LIBS) $(SYNTH_DIR)/hints/hints.lec

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/inputs $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log $@
	mkdir -p $(EQ_DIR)/inputs
	$(SYNTHESIS) ref --top flow_tracker $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/inputs/findings.txt -o $(EQ_DIR)/inputs/reference.v $(EQ_REFERENCE_FILES) \
		> $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/equivalence_job.py --netlist $(EQ_NETLIST) --reference $(EQ_DIR)/inputs/reference.v \
		--hints $(SYNTH_DIR)/hints --folder $(EQ_DIR) --top flow_tracker $(addprefix --lib ,$(SLOW_LIBS)) \
		--clock core_clk --clock exp_clk --clock ring_clk \
		--reset core_rst_n=0 --reset exp_rst_n=0 --reset ring_rst_n=0 --reset-cycles 4 \
		--constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
		--budget $(EQ_BUDGET_SECONDS) --threads 4
	cd "$$(realpath $(EQ_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -E 'Verdict|diagnosis' run.log | cut -c1-400; \
		echo "equivalence of $(EQ_NETLIST): exit $$status"; test $$status -eq 0
	touch $@

# SIMULATION
# Netlists run with the kit's cell models, without their timing paths and checks.
SIMULATE = $(SIMULATOR) sim --threads 4
SIMULATION_TOP = --top
SIMULATION_GATE_OPTIONS = -nospecify
