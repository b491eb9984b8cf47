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

.PHONY: all test model bench signoff clean-build scan-trace scan-sim-bad xcheck-bad scan-sim-placed rate-probe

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
