SYNTHESIS = gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl
LAYOUT = laypnr -exit

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real build
# folder, with its inputs in eqcheck/ and the synthesis stages in stages/ one level below.
EQ_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS = $(foreach vt,R L SL,\
	$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz))) \
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_128x64.lib
EQ_CLOCKS = core_clk rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3
EQ_BUDGET_S = 1800
comma := ,
space := $(subst ,, )

# Job file: $(1) name, $(2) reference, $(3) netlist, $(4) extra line
define eq_job
	{ echo "input_paths:"; \
	  echo "  - ['eqcheck/$(2)', 'eqcheck/$(2).boxes']"; \
	  echo "  - ['eqcheck/$(3)', 'eqcheck/$(2).boxes']"; \
	  echo "verilog_design1_top: 'hailsham_ibc'"; \
	  echo "verilog_design2_top: 'hailsham_ibc'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: eqcheck/$(1).json"; \
	  echo "log_file: eqcheck/$(1).log"; \
	  $(if $(4),echo "$(4)";) } > $(BUILD)/eqcheck/$(1).yaml
endef

.PHONY: eqcheck eqcheck-synth eqcheck-placed early ci

eqcheck: eqcheck-synth eqcheck-placed

$(BUILD)/eqcheck/ref.v: $(BUILD)/synth.v
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) -o $@ --findings $@.findings \
	    $(abspath $(RTL_FILES)) > $@.log 2>&1 || { cat $@.log; exit 1; }

# The scan outputs are rewired by the stitching, so both sides leave them out.
$(BUILD)/eqcheck/ref_scan.v: $(BUILD)/synth.v
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $@ \
	    --findings $@.findings $(abspath $(RTL_FILES)) > $@.log 2>&1 || { cat $@.log; exit 1; }

eqcheck-synth: $(BUILD)/eqcheck/ref.v
	cp $(BUILD)/synth.v $(BUILD)/eqcheck/synth.v
	$(call eq_job,synth,ref.v,synth.v,)
	cd $$(realpath $(BUILD)) && eqcheck --config eqcheck/synth.yaml > eqcheck/synth.out 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck/synth.out; exit $$status

eqcheck-placed: $(BUILD)/eqcheck/ref_scan.v $(BUILD)/placed.def
	awk 'NR < 200 && /^ +scan_out,$$/ { next } \
	     NR < 200 && /^ output \[19:0\] scan_out;$$/ { print " wire [19:0] scan_out;"; next } \
	     { print }' $(BUILD)/placed.v > $(BUILD)/eqcheck/placed.v
	$(call eq_job,placed,ref_scan.v,placed.v,constants: {scan_en: 0})
	cd $$(realpath $(BUILD)) && eqcheck --config eqcheck/placed.yaml > eqcheck/placed.out 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck/placed.out; exit $$status

# EARLY SIGN-OFF AND CI
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/placed.def --out build/signoff-early

# Each step is timed into build/ci_times.txt.
CI_STEPS = test gate-count gate-count-bad gate-count-bad-mutants gate-count-bad-table place eqcheck early \
	check-floorplan check-floorplan-bad xcheck xcheck-bad scan-sim-placed

ci:
	@mkdir -p build
	@: > build/ci_times.txt
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: make $$step failed"; exit 1; }; \
	    echo "$$step $$(( $$(date +%s) - start )) s" >> build/ci_times.txt; \
	done
	@cat build/ci_times.txt

# SCAN SHIFT AND RESET SIMULATIONS
# Both runs are four-state. Only a printed pass line and exit status 0 together pass.
SIM_TIMEOUT_S = 1800

.PHONY: scan-sim xcheck

scan-sim: scan-trace
	timeout $(SIM_TIMEOUT_S) poppy sim -nospecify --seed 1 --top scan_shift_tb -f $(SCAN_SIM)/cells/cells.f \
	    $(filter sim/fakeram%,$(SIM_MODELS)) $(NETLIST) $(SCAN_TB) +incdir+$(SCAN_SIM) \
	    > $(SCAN_SIM)/sim.log 2>&1; status=$$?; \
	grep -E "^(scan shift|chain |SCAN|ERROR)|error:" $(SCAN_SIM)/sim.log; \
	grep -q "^SCAN SHIFT PASS" $(SCAN_SIM)/sim.log || status=1; exit $$status

xcheck:
	@mkdir -p $(XCHECK)
	timeout $(SIM_TIMEOUT_S) poppy sim --top reset_x_tb $(patsubst $(XCHECK_FROM)/%,$(XCHECK_RTL)/%,$(DESIGN_FILES)) \
	    $(SIM_MODELS) $(XCHECK_TB) > $(XCHECK)/sim.log 2>&1; status=$$?; \
	grep -E "^(xcheck|    |[a-z_]+(\[[0-9:]+\])? +(known|UNKNOWN)|XCHECK|ERROR)|error:" $(XCHECK)/sim.log; \
	grep -q "^XCHECK PASS" $(XCHECK)/sim.log || status=1; \
	if grep -q "ProcAssertFail" $(XCHECK)/sim.log; then echo "xcheck: design assertion failed"; status=1; fi; \
	exit $$status

# BENCH IN FOUR STATES
# One bench run, with SEED for every process (--seed) and for the test's own stream (+seed). It passes on
# its BENCH PASS line with no assertion failure from 2 ns on (Time 20000 in 100 fs).
BENCH_SIM ?= build/bench_sim
TEST ?= workload

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(BENCH_SIM)
	timeout $(SIM_TIMEOUT_S) poppy sim --threads 1 --top hibc_tb +incdir+tb $(SIM_MODELS) $(RTL_FILES) \
	    $(BENCH_FILES) --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=0.8888 \
	    > $(BENCH_SIM)/$(TEST).$(SEED).log 2>&1; \
	grep -E "^(FIGURE|INFO mixed|BENCH)" $(BENCH_SIM)/$(TEST).$(SEED).log; \
	awk '/^ERROR:/ { errors++ } /^ +Time: / && $$2 >= 20000 { late++ } /^BENCH PASS/ { pass = 1 } \
	     END { printf "bench-sim: %d assertion messages, %d from 2 ns on\n", errors, late; exit !(pass && !late) }' \
	    $(BENCH_SIM)/$(TEST).$(SEED).log

# Timer settings of the sessions that write the timing models (tools/README.rst, Timing models).
VIEW_TIMER_SETTINGS = tools/view_timer.tcl
