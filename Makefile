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

.PHONY: all test model bench signoff clean-build

all: test

# TESTS
test:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff-ci

model:
	bash model/murphi/run_models.sh build/model

include flow/flow.mk
