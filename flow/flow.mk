include tools/tools.mk

BUILD ?= build/hailsham_ibc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
THREADS ?= 8
OPENROAD ?= openroad

# The own checks judge the final layout of BUILD, which FINAL_GDS builds first.
FINAL_GDS ?= $(BUILD)/final/$(DESIGN).gds
FLOORPLAN_BAD_DEF ?= $(BUILD)/placed.def

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) FUNC_SDC=$(FUNC_SDC) NETLIST=$(BUILD)/synth.v

.PHONY: synth floorplan pdn scan place cts route eco finish picture gated-picture check-floorplan check-floorplan-bad \
	check-floorplan-final record \
	checks checks-bad lane-table views views-open views-check views-check-bad views-compare views-compare-bad \
	views-load views-load-bad signoff placement-picture FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final/$(DESIGN).gds

# STAGE INPUTS
# A stage runs again when the content of one of its inputs changes, not on a new time stamp alone.
$(BUILD)/synth.sum: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
$(BUILD)/floorplan.sum: $(BUILD)/synth.v flow/settings.tcl flow/floorplan.tcl $(FUNC_SDC)
$(BUILD)/pdn.sum: $(BUILD)/floorplan.odb flow/settings.tcl flow/pdn.tcl
$(BUILD)/scan.sum: $(BUILD)/pdn.odb flow/settings.tcl flow/scan_swap.tcl
$(BUILD)/place.sum: $(BUILD)/scan.odb flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC)
$(BUILD)/cts.sum: $(BUILD)/placed.def flow/settings.tcl flow/cts.tcl $(FUNC_SDC)
$(BUILD)/route.sum: $(BUILD)/cts.odb flow/settings.tcl flow/route.tcl $(FUNC_SDC)
$(BUILD)/eco.sum: $(BUILD)/routed.odb flow/settings.tcl flow/eco.tcl
$(BUILD)/finish.sum: $(BUILD)/eco.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(FUNC_SDC)

$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.sum
	printf '%s\n' $(abspath $(RTL_FILES)) > $(BUILD)/rtl_files.f
	$(SYNTHESIS) $(BUILD)/rtl_files.f $(FUNC_SDC) $(BUILD) $(THREADS) > $(BUILD)/synth.log 2>&1 || { tail -n 40 $(BUILD)/synth.log; exit 1; }

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -n 40 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(LAYOUT_ENV) $(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -n 40 $(BUILD)/pdn.log; exit 1; }

$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(LAYOUT_ENV) $(LAYOUT) flow/scan_swap.tcl > $(BUILD)/scan.log 2>&1 || { tail -n 40 $(BUILD)/scan.log; exit 1; }

$(BUILD)/placed.def: $(BUILD)/place.sum
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -n 40 $(BUILD)/place.log; exit 1; }

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -n 40 $(BUILD)/cts.log; exit 1; }

$(BUILD)/routed.odb: $(BUILD)/route.sum
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -n 40 $(BUILD)/route.log; exit 1; }

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -n 40 $(BUILD)/eco.log; exit 1; }

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/finish.sum
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -n 40 $(BUILD)/finish.log; exit 1; }
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/final/$(DESIGN).def $@ > $(BUILD)/merge_gds.log 2>&1 || { tail -n 40 $(BUILD)/merge_gds.log; exit 1; }

# CHECKS AND PICTURE
check-floorplan: $(BUILD)/placed.def
	$(LAYOUT_ENV) DEF=$(BUILD)/placed.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

picture: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/placed.png \
	    $(OPENROAD) -exit -no_init flow/picture.tcl

# The README's picture: placed cells, macros, and the cells of the through-bus and lane regions.
placement-picture: $(BUILD)/placed.def
	$(PYTHON_EXE) flow/placement_picture.py $(BUILD)/placed.def $(BUILD)/placement.png \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# The final layout with the flops behind each clock gate coloured by structure and the gates marked.
gated-picture: $(FINAL_GDS)
	$(PYTHON_EXE) flow/gated_picture.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v \
	    $(BUILD)/gated_banks.png \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# The same check on the final layout, which the release run holds to the floorplan and scan targets.
check-floorplan-final: $(FINAL_GDS)
	$(LAYOUT_ENV) DEF=$(BUILD)/final/$(DESIGN).def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOORPLAN_BAD_DEF)
	$(LAYOUT_ENV) tests/cases/check_floorplan_bad.sh $(FLOORPLAN_BAD_DEF)

# HAND-OFF VIEWS
# LEF, a timing model for each corner, and an SDC for each mode and corner that needs no script of
# ours, beside the GDS, netlist, SPEF and SDC in final/. Each hand-off SDC holds scan enable as
# sign-off does in its mode.
VIEWS = $(BUILD)/views
VIEW_MODES = func:$(FUNC_SDC) shift:$(SHIFT_SDC)

# The timing models are written by the layout tool (layout) or by the open timer (open), whose
# models views-open also writes beside the others as $(DESIGN)_<corner>_open.lib. The LEF comes from
# the layout tool in both cases.
VIEW_WRITER ?= layout
VIEWS_OPEN_ENV = $(LAYOUT_ENV) THREADS=$(THREADS)

views: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	for corner in slow fast; do \
	    $(LAYOUT_ENV) THREADS=$(THREADS) CORNER=$$corner TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) \
	        $(LAYOUT) flow/views.tcl > $(VIEWS)/$$corner.log 2>&1 \
	        || { tail -n 20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	if [ "$(VIEW_WRITER)" = open ]; then \
	    for corner in slow fast; do \
	        $(VIEWS_OPEN_ENV) CORNER=$$corner MODEL=$(VIEWS)/$(DESIGN)_$$corner.lib $(OPENROAD) -exit -no_init \
	            flow/views_open.tcl > $(VIEWS)/open_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/open_$$corner.log; exit 1; }; \
	    done; \
	elif [ "$(VIEW_WRITER)" != layout ]; then \
	    echo "VIEW_WRITER is '$(VIEW_WRITER)', not layout or open"; exit 1; \
	fi
	for run in $(VIEW_MODES); do \
	    mode=$${run%%:*}; \
	    for corner in slow fast; do \
	        log=$(VIEWS)/sdc_$${mode}_$$corner.log; \
	        $(LAYOUT_ENV) THREADS=$(THREADS) MODE=$$mode CORNER=$$corner SDC=$${run#*:} SIGNOFF_MODE=1 \
	            $(OPENROAD) -exit -no_init flow/views_sdc.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	        tclsh scripts/check_plain_sdc.tcl $(VIEWS)/$(DESIGN)_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done
	@ls $(VIEWS)/$(DESIGN)*

# Each hand-off SDC is read in a new timer session on the final netlist and must give every slack of
# the constraints within 1 ps at its corner.
VIEWS_CHECK_ENV = $(LAYOUT_ENV) NETLIST=$(BUILD)/final/$(DESIGN).v SPEF=$(BUILD)/final/$(DESIGN).spef \
	OPENROAD=$(OPENROAD)

views-check: $(FINAL_GDS)
	@status=0; \
	for run in $(VIEW_MODES); do \
	    for corner in slow fast; do \
	        $(VIEWS_CHECK_ENV) python3 scripts/check_handoff_sdc.py --mode $${run%%:*} --corner $$corner \
	            --constraints $${run#*:} --handoff $(VIEWS)/$(DESIGN)_$${run%%:*}_$$corner.sdc --work $(VIEWS)/check \
	            || status=1; \
	    done; \
	done; \
	exit $$status

views-check-bad: $(FINAL_GDS)
	$(VIEWS_CHECK_ENV) tests/cases/handoff_sdc_bad.sh $(VIEWS) $(VIEWS)/check_bad

# Each timing model against flat timing at its corner: the final netlist with its SPEF in one timer
# session, and the model under a top level of the same ports in another, both from the external
# constraints of tests/cases/views_compare.sdc. Every port's setup and hold slacks, for a rising and a
# falling edge, must agree within 2 ps.
VIEWS_COMPARE_ENV = $(VIEWS_CHECK_ENV) THREADS=$(THREADS)

# MODEL_SUFFIX=_open compares the open timer's models of views-open instead of the shipped ones.
MODEL_SUFFIX ?=

views-compare:
	@status=0; \
	for corner in slow fast; do \
	    $(VIEWS_COMPARE_ENV) python3 scripts/check_timing_model.py --corner $$corner \
	        --model $(VIEWS)/$(DESIGN)_$$corner$(MODEL_SUFFIX).lib --lef $(VIEWS)/$(DESIGN).lef \
	        --work $(VIEWS)/compare$(MODEL_SUFFIX) || status=1; \
	done; \
	exit $$status

views-compare-bad:
	$(VIEWS_COMPARE_ENV) tests/cases/views_compare_bad.py $(VIEWS) $(VIEWS)/compare_bad$(MODEL_SUFFIX) \
	    $(VIEWS)/$(DESIGN)_slow$(MODEL_SUFFIX).lib

views-open: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	for corner in slow fast; do \
	    $(VIEWS_OPEN_ENV) CORNER=$$corner MODEL=$(VIEWS)/$(DESIGN)_$${corner}_open.lib $(OPENROAD) -exit -no_init \
	        flow/views_open.tcl > $(VIEWS)/open_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/open_$$corner.log; exit 1; }; \
	    grep "^model " $(VIEWS)/open_$$corner.log; \
	done

# The views as an integrator reads them: a small top level around the block is linked and timed
# at each corner, and the block is placed in a floorplan of its own.
VIEWS_TOP ?= tests/cases/views_top.v
VIEWS_LOAD_ENV = $(LAYOUT_ENV) VIEWS=$(VIEWS) TOP_NETLIST=$(VIEWS_TOP)

views-load:
	@for corner in slow fast; do \
	    $(VIEWS_LOAD_ENV) CORNER=$$corner $(OPENROAD) -exit -no_init scripts/load_views.tcl \
	        > $(VIEWS)/load.$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/load.$$corner.log; exit 1; }; \
	    grep "^views " $(VIEWS)/load.$$corner.log || exit 1; \
	done

views-load-bad:
	$(VIEWS_LOAD_ENV) OPENROAD=$(OPENROAD) tests/cases/views_load_bad.sh $(VIEWS)/load_bad

# OWN CHECKS ON THE FINAL LAYOUT
# Targets that sign-off does not measure, each printed against its limit. All run, and any miss
# fails the target.
FINAL_ENV = $(LAYOUT_ENV) DEF=$(BUILD)/final/$(DESIGN).def SPEF=$(BUILD)/final/$(DESIGN).spef

# Each check runs with its corner and leaves its log in $(BUILD)/checks.
CHECK_RUNS = check_utilization:slow check_slvt:slow check_clocks:slow check_tx_spread:slow check_tx_spread:fast

checks: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks
	@status=0; \
	for run in $(CHECK_RUNS); do \
	    script=$${run%%:*}; corner=$${run##*:}; log=$(BUILD)/checks/$$script.$$corner.log; \
	    $(FINAL_ENV) CORNER=$$corner $(OPENROAD) -exit -no_init scripts/$$script.tcl > $$log 2>&1 || status=1; \
	    grep -E " (ok|MISS)$$|check:|^no |expected|error|Error" $$log || { echo "$$script: no result in $$log"; status=1; }; \
	done; \
	exit $$status

# The per-lane table of the hand-off: slack at both corners, clock insertion and skew.
lane-table: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks
	@for corner in slow fast; do \
	    $(FINAL_ENV) CORNER=$$corner $(OPENROAD) -exit -no_init scripts/lane_table.tcl \
	        > $(BUILD)/checks/lane_table.$$corner.log 2>&1 || { tail -n 5 $(BUILD)/checks/lane_table.$$corner.log; exit 1; }; \
	    grep -A4 "^lane " $(BUILD)/checks/lane_table.$$corner.log || exit 1; \
	done

# The figures of the checks that a layout or bench change moves, written to runs/signoff.csv. The
# endpoint and exception counts of sdc, exceptions and constrained are left as recorded: the clock
# gates moved timed_endpoints by 0.5% (86,990 to 87,442 in the early run of CI), within the record's
# 2%, and those checks' timing audit takes over an hour.
RECORD_CHECKS = placement,routing,parasitics,slack,corners,power,bench,size,goals

record: $(FINAL_GDS)
	signoff run $(SIGNOFF_CFG) -j 8 --only $(RECORD_CHECKS) --record --out build/signoff-record

checks-bad: $(FINAL_GDS)
	$(FINAL_ENV) tests/cases/own_checks_bad.sh

# SIGN-OFF
# A release run compares its figures with runs/signoff.csv, so the record is written beforehand in
# a run of its own (make record) and committed. Every own check and every spoiled-input test runs
# even after a miss, each in a make call of its own, and the table of results is printed at the end
# and kept in build/signoff-summary.txt.
SIGNOFF_CHECKS = check-floorplan-final checks lane-table scan-sim xcheck gate-count views views-check \
	views-compare views-load
SIGNOFF_BAD = check-floorplan-bad checks-bad scan-sim-bad xcheck-bad gate-count-bad gate-count-bad-mutants \
	gate-count-bad-table views-check-bad views-compare-bad views-load-bad
SIGNOFF_SUMMARY = build/signoff-summary.txt

signoff: $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CFG) -j 8 --release --out build/signoff-full; rc=$$?; \
	[ $$rc -eq 0 ] || status=1; \
	printf '%-24s %s\n' "signoff run" "$$rc" > $(SIGNOFF_SUMMARY); \
	for target in $(SIGNOFF_CHECKS) $(SIGNOFF_BAD); do \
	    echo "== make $$target"; \
	    $(MAKE) --no-print-directory $$target; rc=$$?; \
	    [ $$rc -eq 0 ] || status=1; \
	    printf '%-24s %s\n' "$$target" "$$rc" >> $(SIGNOFF_SUMMARY); \
	done; \
	echo "== results (exit status of each step)"; \
	cat $(SIGNOFF_SUMMARY); \
	[ $$status -eq 0 ] && echo "make signoff: every step passed" || echo "make signoff: a step missed"; \
	exit $$status
