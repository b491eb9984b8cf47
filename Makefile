# Hailsham-IBC build: RTL checks, bench, layout stages, sign-off and hand-off views

SHELL       := /bin/bash
DESIGN      := hailsham_ibc
BUILD       := build/$(DESIGN)
THREADS     ?= 8
SIGNOFF_CFG := signoff/$(DESIGN).toml

RTL_FILES := \
	rtl/hibc_pkg.sv \
	$(filter-out rtl/hibc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SIM_MODELS := sim/fakeram7_128x64.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: all test model bench signoff clean-build scan-trace scan-sim-bad xcheck-bad scan-sim-placed rate-probe \
        gate-count gate-count-record gate-count-bad gate-count-bad-mutants gate-count-bad-table

all: test

# TESTS
test:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage --out build/signoff-ci

model:
	bash model/murphi/run_models.sh build/model

# RATE PROBE
# The workload run with tb/rate_probe.sv bound in, which reports how the tag pipeline and the scoreboard
# spend the mixed window (runs/mixed_rate.rst). SEED picks the random stream.
RATE_PROBE ?= build/rate_probe
SEED ?= 1
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')

rate-probe:
	@mkdir -p $(RATE_PROBE)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    --x-initial unique --x-assign unique --build-jobs $(THREADS) --Mdir $(RATE_PROBE) \
	    --top-module hibc_tb -o bench -Itb -Imodel $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/rate_probe.sv \
	    > $(RATE_PROBE)/build.log 2>&1 || { tail -n 20 $(RATE_PROBE)/build.log; exit 1; }
	$(RATE_PROBE)/bench +test=workload +seed=$(SEED) > $(RATE_PROBE)/run.log 2>&1; status=$$?; \
	grep -E "^(FIGURE|INFO mixed|PROBE|BENCH)" $(RATE_PROBE)/run.log; \
	grep -q "^BENCH PASS" $(RATE_PROBE)/run.log && grep -q "^PROBE TR" $(RATE_PROBE)/run.log || status=1; exit $$status

# GATE COUNT
# The workload run with tb/gate_count.sv bound in (doc/plan.rst, Power recovery): for every clock_gate
# instance, the rising edges of its gated clock against the cycles in which its bank's <bank>_load was
# true. scripts/gate_count_binds.py writes a bind for each gate from Verilator's elaborated design
# (--json-only, a second of work). The run fails where edges and loads differ (a gate held open or one
# that loses a load), where a gate has no <bank>_load (but for the gates that GATE_ENABLE_ONLY names,
# which are judged on their enable pin), and with fewer gates than GATE_MIN. GATE_RTL picks the RTL
# folder, so that the cases in tests/cases can run it on a spoiled copy.
#
# A load that is true too often keeps edges equal to loads, so every gate's counts are also held to
# GATE_EXPECTED, written by gate-count-record from a passing run of rtl/. Record it again after any
# change of the RTL or of the workload that moves a count.
GATE_COUNT ?= build/gate_count
GATE_RTL ?= rtl
GATE_MIN ?= 19
GATE_ENABLE_ONLY ?= u_link.u_tx_gate
GATE_LIST ?= 40
GATE_EXPECTED ?= tests/cases/gate_count_expected.tsv
GATE_RTL_FILES = $(GATE_RTL)/hibc_pkg.sv $(filter-out $(GATE_RTL)/hibc_pkg.sv,$(sort $(wildcard $(GATE_RTL)/*.sv)))
GATE_SOURCES = --top-module hibc_tb -Itb -Imodel $(SIM_MODELS) $(GATE_RTL_FILES) $(BENCH_FILES)
GATE_VERILATOR_FLAGS = --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD

define gate_count_run
	@mkdir -p $(GATE_COUNT)/tree && rm -f $(GATE_COUNT)/gate_count_binds.sv $(GATE_COUNT)/bench $(GATE_COUNT)/run.log \
	    $(GATE_COUNT)/counts.tsv $(GATE_COUNT)/run.status
	verilator --json-only -fno-dfg $(GATE_VERILATOR_FLAGS) --Mdir $(GATE_COUNT)/tree $(GATE_SOURCES) \
	    > $(GATE_COUNT)/tree.log 2>&1 || { tail -n 20 $(GATE_COUNT)/tree.log; echo "GATE COUNT FAIL: no build"; exit 1; }
	python3 scripts/gate_count_binds.py $(GATE_COUNT)/tree/Vhibc_tb.tree.json $(GATE_COUNT)/gate_count_binds.sv
	verilator --binary $(GATE_VERILATOR_FLAGS) --x-initial unique --x-assign unique --build-jobs $(THREADS) \
	    --Mdir $(GATE_COUNT) -o bench $(GATE_SOURCES) tb/gate_count.sv $(GATE_COUNT)/gate_count_binds.sv \
	    > $(GATE_COUNT)/build.log 2>&1 || { tail -n 20 $(GATE_COUNT)/build.log; echo "GATE COUNT FAIL: no build"; exit 1; }
	$(GATE_COUNT)/bench +test=workload +seed=1 +gate_min=$(GATE_MIN) +gate_enable_only=$(GATE_ENABLE_ONLY) \
	    +gate_list=$(GATE_LIST) +gate_counts=$(GATE_COUNT)/counts.tsv > $(GATE_COUNT)/run.log 2>&1; \
	echo $$? > $(GATE_COUNT)/run.status; grep -E "^(GATE|BENCH)" $(GATE_COUNT)/run.log || true
endef

gate_count_passed = [ "$$(cat $(GATE_COUNT)/run.status)" = 0 ] && grep -q "^BENCH PASS" $(GATE_COUNT)/run.log && \
	grep -q "^GATE COUNT PASS" $(GATE_COUNT)/run.log

# The table is compared even when the run fails, so that a held-open gate is named by both rules.
gate-count:
	$(gate_count_run)
	status=0; $(gate_count_passed) || status=1; \
	python3 scripts/gate_count_table.py compare $(GATE_EXPECTED) $(GATE_COUNT)/counts.tsv || status=1; \
	exit $$status

gate-count-record:
	@[ "$(GATE_RTL)" = rtl ] || { echo "GATE TABLE FAIL: the table is recorded from rtl/ only"; exit 1; }
	$(gate_count_run)
	$(gate_count_passed) || { echo "GATE TABLE FAIL: the run did not pass, nothing recorded"; exit 1; }
	python3 scripts/gate_count_table.py record $(GATE_COUNT)/counts.tsv $(GATE_EXPECTED)

# Spoiled inputs that gate-count must refuse, each with the gates or rows named: a gate held open, the
# two mutants that sign-off's mutation run left alive (a load true too often), and broken tables.
gate-count-bad:
	tests/cases/gate_count_bad.sh build/gate_count_bad

gate-count-bad-mutants:
	tests/cases/gate_count_bad_mutants.sh build/gate_count_bad_mutants

gate-count-bad-table:
	tests/cases/gate_count_bad_table.sh build/gate_count_bad_table

# SCAN SHIFT AND RESET SIMULATIONS
# The simulator runs are in tools/tools.mk. The chains are traced from the netlist each time, because
# NETLIST may name any netlist.
NETLIST ?= $(BUILD)/final/$(DESIGN).v
SCAN_SIM ?= build/scan_sim
XCHECK ?= build/xcheck
XCHECK_BAD ?= build/xcheck_bad
XCHECK_RTL ?= $(XCHECK_FROM)
DESIGN_JSON ?= design.json
DESIGN_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
XCHECK_FROM ?= rtl
XCHECK_TB ?= tb/reset_x_tb.sv
SCAN_TB ?= tb/scan_shift_tb.sv

scan-trace: $(NETLIST)
	@mkdir -p $(SCAN_SIM)
	@python3 scripts/trace_scan_chains.py $(NETLIST) $(SCAN_SIM)/scan_chains.svh > $(SCAN_SIM)/trace.log
	@tail -n 1 $(SCAN_SIM)/trace.log
	@sh scripts/cell_models.sh $(PLATFORM_DIR) $(SCAN_SIM)/cells

scan-sim-bad: $(NETLIST)
	tests/cases/scan_sim_bad.py $(NETLIST) build/scan_sim_bad

xcheck-bad:
	XCHECK_FROM=$(XCHECK_FROM) tests/cases/xcheck_bad.sh $(XCHECK_BAD)

# CI shifts through the chains of the placed netlist, which are those of the final one.
scan-sim-placed: $(BUILD)/placed.def
	$(MAKE) --no-print-directory scan-sim scan-sim-bad NETLIST=$(BUILD)/placed.v

include flow/flow.mk
