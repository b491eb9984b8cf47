# ECO 1 on the release 1.3 layout: a patched copy of the sources, its synthesis as the reference
# netlist, the patch logic mapped alone, and the layout stage on the base's final database.
BASE_BUILD ?= $(BUILD)
ECO_BUILD  := build/hailsham_ibc_eco1
ECO_SRC    := $(ECO_BUILD)/src
ECO_JSON   := eco/design.json
ECO_CFG    := signoff/hailsham_ibc_eco1.toml
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_JSON)"))["files"])')
ECO_SOURCES = $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard model/*.sv)

.PHONY: eco-src eco-synth eco-logic eco-layout eco-finish test-eco1 record-eco1 signoff eco-picture

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/synth.v
eco-logic: $(ECO_BUILD)/eco1_logic.v
eco-layout: $(ECO_BUILD)/eco.odb
eco-finish: $(ECO_BUILD)/final/$(DESIGN).gds

# The sub-makes of the own checks run with BUILD set to the ECO's folder, where these rules stay out.
ifneq ($(BUILD),$(ECO_BUILD))

$(ECO_BUILD)/src.sum: $(ECO_SOURCES) $(ECO_PATCHES)
$(ECO_BUILD)/synth.sum: $(ECO_SRC)/applied tools/synth.tcl $(FUNC_SDC)
$(ECO_BUILD)/logic.sum: $(ECO_SRC)/applied eco/eco1_logic.sv tools/synth_eco.tcl constraints/eco1_logic.sdc
$(ECO_BUILD)/eco.sum: $(BASE_BUILD)/eco.odb $(ECO_BUILD)/eco1_logic.v $(ECO_BUILD)/synth.v flow/settings.tcl flow/eco1.tcl \
	$(FUNC_SDC)
$(ECO_BUILD)/finish.sum: $(ECO_BUILD)/eco.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(FUNC_SDC)

$(ECO_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES
# rtl/, tb/ and model/ of the release are copied and every patch in eco/ is applied in name order.
$(ECO_SRC)/applied: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# REFERENCE NETLIST
# The patched RTL synthesized as the base was; equivalence compares the ECO's netlist with it.
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	printf '%s\n' $(abspath $(ECO_RTL_FILES)) > $(ECO_BUILD)/rtl_files.f
	$(ECO_SYNTHESIS) $(ECO_BUILD)/rtl_files.f $(FUNC_SDC) $(ECO_BUILD) $(THREADS) > $(ECO_BUILD)/synth.log 2>&1 \
	    || { tail -n 40 $(ECO_BUILD)/synth.log; exit 1; }

# PATCH LOGIC
$(ECO_BUILD)/eco1_logic.v: $(ECO_BUILD)/logic.sum
	printf '%s\n' $(abspath $(ECO_SRC)/rtl/illegal_capture.sv eco/eco1_logic.sv) > $(ECO_BUILD)/logic_files.f
	$(ECO_LOGIC_SYNTHESIS) $(ECO_BUILD)/logic_files.f eco1_logic constraints/eco1_logic.sdc $(ECO_BUILD) $(THREADS) \
	    > $(ECO_BUILD)/logic.log 2>&1 || { tail -n 40 $(ECO_BUILD)/logic.log; exit 1; }

# LAYOUT
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(ECO_BUILD) BASE_BUILD=$(BASE_BUILD) FUNC_SDC=$(FUNC_SDC) \
	NETLIST=$(ECO_BUILD)/synth.v ECO_LOGIC=$(ECO_BUILD)/eco1_logic.v

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sum
	$(ECO_ENV) $(LAYOUT) flow/eco1.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -n 40 $(ECO_BUILD)/eco.log; exit 1; }

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/finish.sum
	@mkdir -p $(@D)
	$(ECO_ENV) $(LAYOUT) flow/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 || { tail -n 40 $(ECO_BUILD)/finish.log; exit 1; }
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/final/$(DESIGN).def $@ > $(ECO_BUILD)/merge_gds.log 2>&1 \
	    || { tail -n 40 $(ECO_BUILD)/merge_gds.log; exit 1; }

endif

# SIGN-OFF OF RELEASE 1.4
# The own checks and spoiled-input tests of the base, called on the ECO's build folder, its
# configuration and its patched sources.
ECO_CHECK_VARS = BUILD=$(ECO_BUILD) BASE_BUILD=$(BASE_BUILD) FINAL_GDS= SIGNOFF_CFG=$(ECO_CFG) \
	DESIGN_JSON=$(ECO_JSON) XCHECK_FROM=$(ECO_SRC)/rtl XCHECK_TB=$(ECO_SRC)/tb/reset_x_tb.sv \
	SCAN_TB=$(ECO_SRC)/tb/scan_shift_tb.sv SCAN_SIM=$(ECO_BUILD)/scan_sim XCHECK=$(ECO_BUILD)/xcheck \
	XCHECK_BAD=$(ECO_BUILD)/xcheck_bad FLOORPLAN_BAD_DEF=$(ECO_BUILD)/final/$(DESIGN).def

test-eco1: $(ECO_SRC)/applied
	signoff run $(ECO_CFG) --only lock,design,bench,mutants,coverage --out build/signoff-ci-eco1

record-eco1: $(BASE_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory record $(ECO_CHECK_VARS) RECORD_CHECKS=$(RECORD_CHECKS),frozen,sdc,exceptions,constrained

# The base's final DEF must be that of release 1.3 byte for byte, so its SHA-256 is printed first.
signoff: $(BASE_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/final/$(DESIGN).gds
	sha256sum $(BASE_BUILD)/final/$(DESIGN).def > $(ECO_BUILD)/base_def.sha256
	@cat $(ECO_BUILD)/base_def.sha256
	$(MAKE) --no-print-directory signoff-base $(ECO_CHECK_VARS)

# One own check on the ECO layout, such as make eco-check-views.
eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# The picture of runs/eco1.rst: the ECO's new cells in red over the base layout.
eco-picture: $(BASE_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/final/$(DESIGN).gds
	$(PYTHON_EXE) flow/eco_picture.py $(BASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def \
	    $(ECO_BUILD)/eco1_layout.png $(ECO_BUILD)/eco1_zoom.png \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
