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

.PHONY: all test model bench signoff clean-build scan-trace scan-sim-bad xcheck-bad scan-sim-placed

all: test

# TESTS
test:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage --out build/signoff-ci

model:
	bash model/murphi/run_models.sh build/model

# SCAN SHIFT AND RESET SIMULATIONS
# The simulator runs are in tools/tools.mk. The chains are traced from the netlist each time, because
# NETLIST may name any netlist.
NETLIST ?= $(BUILD)/final/$(DESIGN).v
SCAN_SIM ?= build/scan_sim
XCHECK ?= build/xcheck
XCHECK_RTL ?= rtl
DESIGN_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

scan-trace: $(NETLIST)
	@mkdir -p $(SCAN_SIM)
	@python3 scripts/trace_scan_chains.py $(NETLIST) $(SCAN_SIM)/scan_chains.svh > $(SCAN_SIM)/trace.log
	@tail -n 1 $(SCAN_SIM)/trace.log
	@sh scripts/cell_models.sh $(PLATFORM_DIR) $(SCAN_SIM)/cells

scan-sim-bad: $(NETLIST)
	tests/cases/scan_sim_bad.py $(NETLIST) build/scan_sim_bad

xcheck-bad:
	tests/cases/xcheck_bad.sh build/xcheck_bad

# CI shifts through the chains of the placed netlist, which are those of the final one.
scan-sim-placed: $(BUILD)/placed.def
	$(MAKE) --no-print-directory scan-sim scan-sim-bad NETLIST=$(BUILD)/placed.v

include flow/flow.mk
