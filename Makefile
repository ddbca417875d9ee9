# ibf build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

include verify.mk
include g150/g150.mk

# ---------------------------------------------------------------------------
# Implementation flow: synthesis to detailed placement
# ---------------------------------------------------------------------------

FLOW := build/flow
LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports
STAMPS := $(FLOW)/stamps
OPENROAD := openroad -no_init -exit

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))' 2>/dev/null)
export RTL_FILES RTL_INCLUDES

SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_INPUTS := design.json $(RTL_FILES) flow/synth.tcl flow/buffer_map.v flow/enable_map.v
NETLIST_INPUTS := $(FLOW)/synth.v flow/connect_scan_enable.tcl
FLOORPLAN_INPUTS := $(FLOW)/netlist.v flow/kit.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := $(FLOW)/floorplan.odb flow/kit.tcl flow/place.tcl flow/pins.tcl $(SDC_FILES)
TIMING_INPUTS := $(FLOW)/placed.odb flow/kit.tcl flow/placed_timing.tcl flow/image.tcl $(SDC_FILES)
CONSTRAINT_INPUTS := $(FLOW)/placed.odb flow/kit.tcl flow/check_constraints.tcl $(SDC_FILES)
REPORT_INPUTS := $(FLOW)/placed.odb flow/floorplan_report.tcl

# Run a step unless the content of its inputs matches its stamp
# $(call step,NAME,INPUTS,OUTPUTS,COMMAND)
define step
@mkdir -p $(LOGS) $(REPORTS) $(STAMPS)
@hash=$$(for file in $(2); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-64); \
if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
    echo "$(1): up to date"; \
else \
    rm -f $(STAMPS)/$(1); \
    start=$$(date +%s); \
    echo "$(1): running, log in $(LOGS)/$(1).log"; \
    if ( $(4) ) > $(LOGS)/$(1).log 2>&1; then \
        echo "$$hash" > $(STAMPS)/$(1); \
        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
    else \
        tail -n 30 $(LOGS)/$(1).log; \
        echo "$(1): FAILED after $$(( $$(date +%s) - start )) s"; \
        exit 1; \
    fi; \
fi
endef

.PHONY: synth floorplan place placed-timing check-constraints check-constraints-bad check-scan check-scan-bad \
    check-floorplan check-floorplan-bad ci-flow clean-flow

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL"; exit 1; }
	$(call step,synth,$(SYNTH_INPUTS),$(FLOW)/synth.v $(REPORTS)/synth_stat.txt,yosys -c flow/synth.tcl)
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | head -2
	$(call step,netlist,$(NETLIST_INPUTS),$(FLOW)/netlist.v,yosys -c flow/connect_scan_enable.tcl)
	@grep "clock gates:" $(LOGS)/netlist.log || true

floorplan: synth
	$(call step,floorplan,$(FLOORPLAN_INPUTS),$(FLOW)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

place: floorplan
	$(call step,place,$(PLACE_INPUTS),$(FLOW)/placed.odb,$(OPENROAD) flow/place.tcl)

placed-timing: place
	$(call step,placed_timing,$(TIMING_INPUTS),$(REPORTS)/placed_timing_func.txt $(REPORTS)/placed_timing_shift.txt $(REPORTS)/placed.png,\
	    MODE=func $(OPENROAD) flow/placed_timing.tcl && MODE=shift $(OPENROAD) flow/placed_timing.tcl && \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/image.tcl)
	@grep -E "WNS" $(LOGS)/placed_timing.log

# Every endpoint constrained and every constraint matched, in both modes
check-constraints: place
	$(call step,constraints,$(CONSTRAINT_INPUTS),$(STAMPS)/constraints,\
	    MODE=func $(OPENROAD) flow/check_constraints.tcl && MODE=shift $(OPENROAD) flow/check_constraints.tcl)
	@grep -E "^(func|shift):" $(LOGS)/constraints.log

# A constraint on a port that does not exist must fail the check
check-constraints-bad: place
	@echo "check-constraints-bad: an SDC naming a missing port must fail"
	@if MODE=func SDC=tests/cases/ibf_missing_port.sdc $(OPENROAD) flow/check_constraints.tcl > $(LOGS)/constraints_bad.log 2>&1; then \
	    tail -n 5 $(LOGS)/constraints_bad.log; echo "check-constraints-bad: FAILED, the check passed"; exit 1; fi
	@grep -q "rx_dta" $(LOGS)/constraints_bad.log || { tail -n 5 $(LOGS)/constraints_bad.log; echo "check-constraints-bad: FAILED for another reason"; exit 1; }
	@echo "check-constraints-bad: rejected as expected"

check-floorplan: place
	$(call step,floorplan_report,$(REPORT_INPUTS),$(REPORTS)/floorplan.json,$(OPENROAD) flow/floorplan_report.tcl)
	python3 flow/checks/floorplan_check.py $(REPORTS)/floorplan.json

# A clock gate with a tied test enable, on an outline from before the freeze,
# must fail the floorplan check on both
check-floorplan-bad:
	@mkdir -p $(LOGS)
	@echo "check-floorplan-bad: a clock gate with its test enable tied and a moved outline must fail"
	@if python3 flow/checks/floorplan_check.py tests/cases/floorplan_tied_gate.json > $(LOGS)/floorplan_bad.log 2>&1; then \
	    cat $(LOGS)/floorplan_bad.log; echo "check-floorplan-bad: FAILED, the check passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/floorplan_bad.log
	@grep -q "not on scan_en: .*clock_gate_18" $(LOGS)/floorplan_bad.log || { echo "check-floorplan-bad: FAILED for another reason"; exit 1; }
	@grep -q "^FAIL  die .*(frozen outline" $(LOGS)/floorplan_bad.log || { echo "check-floorplan-bad: FAILED, the moved outline passed"; exit 1; }
	@echo "check-floorplan-bad: rejected as expected"

# Eight chains on their planned clocks, none ending on a synchronizer's first stage
check-scan: place
	python3 flow/checks/scan_check.py $(REPORTS)/scan_chains.json

# A chain on the wrong clock or ending on a first stage must fail the scan check
check-scan-bad:
	@mkdir -p $(LOGS)
	@echo "check-scan-bad: a chain on the wrong clock must fail"
	@if python3 flow/checks/scan_check.py tests/cases/scan_chains_bad.json > $(LOGS)/scan_bad.log 2>&1; then \
	    cat $(LOGS)/scan_bad.log; echo "check-scan-bad: FAILED, the check passed"; exit 1; fi
	@grep -q "chain 6 on core_clk (plan rf_clk)" $(LOGS)/scan_bad.log || { cat $(LOGS)/scan_bad.log; echo "check-scan-bad: FAILED for another reason"; exit 1; }
	@echo "check-scan-bad: rejected as expected"

# The flow through placement, which stops on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply
ci-flow: place check-constraints check-floorplan check-floorplan-bad check-constraints-bad check-scan check-scan-bad

clean-flow:
	rm -rf $(FLOW)

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

# Placement also stitches the chains
PLACE_INPUTS += flow/scan_stitch.tcl

SCAN := build/scan
SCAN_ODB ?= $(FLOW)/placed.odb

.PHONY: scan-netlist scan-shift scan-shift-bad

scan-netlist: place
	@mkdir -p $(SCAN)
	@ODB=$(SCAN_ODB) NETLIST=$(SCAN)/ibf_scan.v $(OPENROAD) tests/scan/write_netlist.tcl > $(SCAN)/netlist.log 2>&1 || \
	    { tail -n 20 $(SCAN)/netlist.log; echo "scan-netlist: FAILED"; exit 1; }
	@grep "^scan netlist: wrote" $(SCAN)/netlist.log

# Every chain shifts a random pattern in order from a random functional state
scan-shift: scan-netlist
	python3 tests/scan/run_scan_shift.py --netlist $(SCAN)/ibf_scan.v --build $(SCAN)/sim

# A clock gate with its test enable tied low must fail the shift
scan-shift-bad: scan-netlist
	@echo "scan-shift-bad: a clock gate with its test enable tied low must fail"
	@if python3 tests/scan/run_scan_shift.py --netlist $(SCAN)/ibf_scan.v --build $(SCAN)/tied --tie-gate auto \
	    > $(SCAN)/scan_shift_bad.log 2>&1; then \
	    tail -n 5 $(SCAN)/scan_shift_bad.log; echo "scan-shift-bad: FAILED, the simulation passed"; exit 1; fi
	@grep -E "^(tied SCE|FAIL)" $(SCAN)/scan_shift_bad.log
	@grep -q "^failing chains hold the tied gate's flops" $(SCAN)/scan_shift_bad.log || \
	    { tail -n 12 $(SCAN)/scan_shift_bad.log; echo "scan-shift-bad: FAILED for another reason"; exit 1; }
	@echo "scan-shift-bad: rejected as expected"

# ---------------------------------------------------------------------------
# Implementation flow: clock tree to hand-off views
# ---------------------------------------------------------------------------

CLOCK_SCRIPTS := flow/clock_query.tcl flow/clock_report.tcl flow/clock_balance.tcl flow/clock_tree.tcl flow/timing_report.tcl
CTS_INPUTS := $(FLOW)/placed.odb flow/kit.tcl flow/cts.tcl $(CLOCK_SCRIPTS) $(SDC_FILES)
ROUTE_INPUTS := $(FLOW)/cts.odb flow/kit.tcl flow/layer_rc.tcl flow/route.tcl flow/extract.tcl flow/stage_timing.tcl $(CLOCK_SCRIPTS) $(SDC_FILES)
ECO_INPUTS := $(FLOW)/route.odb flow/kit.tcl flow/layer_rc.tcl flow/eco.tcl flow/extract.tcl flow/stage_timing.tcl $(CLOCK_SCRIPTS) $(SDC_FILES)
ECO_FIX_INPUTS := $(FLOW)/eco.odb $(FLOW)/eco.slow.spef $(FLOW)/eco.fast.spef flow/kit.tcl flow/layer_rc.tcl \
    flow/eco_fix.tcl flow/extract.tcl flow/stage_timing.tcl $(CLOCK_SCRIPTS) $(SDC_FILES)
FINAL_INPUTS := $(FLOW)/eco_fix.odb flow/finish.tcl flow/final_image.tcl flow/stream.py

# Two ECO rounds run on the routed database, the second on the first's
# extracted parasitics, and each stops at once when nothing is violated.

# Report both modes of a stage
# $(call stage_timing,STAGE)
define stage_timing
STAGE=$(1) MODE=func $(OPENROAD) flow/stage_timing.tcl && STAGE=$(1) MODE=shift $(OPENROAD) flow/stage_timing.tcl
endef

.PHONY: cts route eco eco-fix final gds views

cts: place
	$(call step,cts,$(CTS_INPUTS),$(FLOW)/cts.odb $(REPORTS)/cts_clock.txt,\
	    $(OPENROAD) flow/cts.tcl && $(call stage_timing,cts))
	@grep -E "^(slow|fast):|balance pass" $(LOGS)/cts.log

route: cts
	$(call step,route,$(ROUTE_INPUTS),$(FLOW)/route.odb $(FLOW)/route.slow.spef $(FLOW)/route.fast.spef,\
	    $(OPENROAD) flow/route.tcl && STAGE=route $(OPENROAD) flow/extract.tcl && $(call stage_timing,route))
	@grep -E "^(slow|fast):|^\[INFO DRT-0198\]|violations" $(LOGS)/route.log | tail -n 12

eco: route
	$(call step,eco,$(ECO_INPUTS),$(FLOW)/eco.odb,\
	    SOURCE=route $(OPENROAD) flow/eco.tcl && STAGE=eco $(OPENROAD) flow/extract.tcl && $(call stage_timing,eco) && \
	    SOURCE=eco $(OPENROAD) flow/eco.tcl && STAGE=eco $(OPENROAD) flow/extract.tcl && $(call stage_timing,eco))
	@grep -E "^eco:|^(slow|fast):" $(LOGS)/eco.log

# The electrical ECO buffers SRAM pins and twins slow clock leaves, a timing
# ECO round repairs what that moved, and a second electrical pass judges the
# clock leaves again on the new parasitics
eco-fix: eco
	$(call step,eco_fix,$(ECO_FIX_INPUTS),$(FLOW)/eco_fix.odb,\
	    $(OPENROAD) flow/eco_fix.tcl && STAGE=eco_fix $(OPENROAD) flow/extract.tcl && $(call stage_timing,eco_fix) && \
	    SOURCE=eco_fix TARGET=eco_fix $(OPENROAD) flow/eco.tcl && STAGE=eco_fix $(OPENROAD) flow/extract.tcl && $(call stage_timing,eco_fix) && \
	    SOURCE=eco_fix $(OPENROAD) flow/eco_fix.tcl && STAGE=eco_fix $(OPENROAD) flow/extract.tcl && $(call stage_timing,eco_fix))
	@grep -E "^eco_fix:|^(slow|fast):" $(LOGS)/eco_fix.log

final: eco-fix
	$(call step,final,$(FINAL_INPUTS),$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.gds $(REPORTS)/final.png,\
	    $(OPENROAD) flow/finish.tcl && STAGE=final $(OPENROAD) flow/extract.tcl && \
	    klayout -b -zz -r flow/stream.py && \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/final_image.tcl)
	@grep -E "^final:" $(LOGS)/final.log

gds: final

# The views of another layout folder, such as an ECO's, come from the same
# recipes with VIEWS_SRC, VIEWS_STEP and VIEWS_DEP set on the command line
VIEWS_SRC := $(FLOW)
VIEWS_STEP := views
VIEWS_DEP := final
VIEWS := $(VIEWS_SRC)/views
VIEWS_WORK := $(VIEWS)_work
VIEWS_ENV := VIEWS_IN=$(VIEWS_SRC) VIEWS_OUT=$(VIEWS)
VIEWS_INPUTS := $(addprefix $(VIEWS_SRC)/,final.odb final.slow.spef final.fast.spef final.v final.gds) \
    flow/views.tcl flow/views_corner.tcl flow/views_budgets.tcl flow/views_lef_obs.py flow/views_sdc.tcl flow/views_sdc_write.tcl \
    flow/views_path_layout.tcl flow/views_path_model.tcl flow/views_liberty_fold.py $(SDC_FILES)

# Committed: ibf.lef, the four Liberty files and the four SDC files
VIEW_SDC := ibf_func_slow.sdc ibf_func_fast.sdc ibf_shift_slow.sdc ibf_shift_fast.sdc
VIEW_LIB := ibf_slow.lib ibf_slow_min.lib ibf_fast.lib ibf_fast_min.lib
VIEW_FILES := ibf.gds ibf.lef ibf.v ibf_slow.spef ibf_fast.spef $(VIEW_LIB) $(VIEW_SDC)

.PHONY: check-views check-views-bad views-liberty views-liberty-bad lef-trial lef-trial-bad

# One timing session a corner for the Liberty, and one a mode and corner for
# the port budgets, which the sign-off also places one corner a session
views: $(VIEWS_DEP)
	$(call step,$(VIEWS_STEP),$(VIEWS_INPUTS),$(addprefix $(VIEWS)/,$(VIEW_FILES)),\
	    for mode in func shift; do \
	        MODE=$$mode CORNER=slow $(VIEWS_ENV) $(OPENROAD) flow/views_sdc.tcl && \
	        MODE=$$mode CORNER=fast $(VIEWS_ENV) $(OPENROAD) flow/views_sdc.tcl && \
	        MODE=$$mode $(VIEWS_ENV) $(OPENROAD) flow/views_sdc_write.tcl || exit 1; \
	    done && \
	    CORNER=slow $(VIEWS_ENV) $(OPENROAD) flow/views.tcl && \
	    python3 flow/views_lef_obs.py --abstract $(VIEWS)/ibf.lef --out $(VIEWS)/ibf.lef \
	        --tech $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef && \
	    CORNER=fast $(VIEWS_ENV) $(OPENROAD) flow/views.tcl)
	@missing=""; for file in $(VIEW_FILES); do [ -s $(VIEWS)/$$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: FAILED, missing or empty:$$missing"; exit 1; fi
	@for lib in $(basename $(VIEW_LIB)); do \
	    grep -qE 'cell \("?ibf"?\)' $(VIEWS)/$$lib.lib || { echo "views: FAILED, no ibf cell in $$lib.lib"; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS)"

# Each mode's constraints read back on the netlist at their own corner, and
# the LEF against the netlist, the interface and the floorplan
check-views: views
	@mkdir -p $(VIEWS_WORK)
	@failed=""; \
	for mode in func shift; do for corner in slow fast; do \
	    log=$(VIEWS_WORK)/readback_$${mode}_$$corner.log; \
	    echo "check-views: $$mode constraints at $$corner on the netlist, log in $$log"; \
	    MODE=$$mode CORNER=$$corner $(VIEWS_ENV) timeout 600 $(OPENROAD) flow/views_sdc_check.tcl > $$log 2>&1 || \
	        failed="$$failed $$mode/$$corner"; \
	    grep -E "^$$mode $$corner: " $$log | head -n 20 || true; \
	done; done; \
	python3 flow/checks/views_lef.py --lef $(VIEWS)/ibf.lef --netlist $(VIEWS)/ibf.v || failed="$$failed lef"; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL:$$failed"; exit 1; fi; \
	echo "check-views: PASS"

# A changed port budget, a port missing from the constraints, a Tcl variable
# in the constraints and a LEF without a pin and with the wrong height must
# each fail
check-views-bad: views
	@mkdir -p $(VIEWS_WORK)
	@echo "check-views-bad: rx_data[3] given its raw budget of 9.5 ns at the slow corner must fail"
	@sed '0,/-max [0-9.]* \[get_ports {rx_data\[3\]}\]/s//-max 9.5000 [get_ports {rx_data[3]}]/' \
	    $(VIEWS)/ibf_func_slow.sdc > $(VIEWS_WORK)/ibf_func_bad_budget.sdc
	@if SDC=$(VIEWS_WORK)/ibf_func_bad_budget.sdc MODE=func CORNER=slow $(VIEWS_ENV) \
	        $(OPENROAD) flow/views_sdc_check.tcl > $(VIEWS_WORK)/bad_budget.log 2>&1; then \
	    tail -n 5 $(VIEWS_WORK)/bad_budget.log; echo "check-views-bad: FAILED, the readback passed"; exit 1; fi
	@grep -F "FAIL input delay of rx_data[3]" $(VIEWS_WORK)/bad_budget.log
	@grep -qF "FAIL input delay of rx_data[3] (rf_clk, max) is 9.5000 ns" $(VIEWS_WORK)/bad_budget.log || \
	    { tail -n 12 $(VIEWS_WORK)/bad_budget.log; echo "check-views-bad: FAILED for another reason"; exit 1; }
	@echo "check-views-bad: rx_valid renamed to rx_vld in the constraints must fail"
	@sed 's/{rx_valid}/{rx_vld}/' $(VIEWS)/ibf_func_slow.sdc > $(VIEWS_WORK)/ibf_func_bad_port.sdc
	@if SDC=$(VIEWS_WORK)/ibf_func_bad_port.sdc MODE=func CORNER=slow $(VIEWS_ENV) \
	        $(OPENROAD) flow/views_sdc_check.tcl > $(VIEWS_WORK)/bad_port.log 2>&1; then \
	    tail -n 5 $(VIEWS_WORK)/bad_port.log; echo "check-views-bad: FAILED, the readback passed"; exit 1; fi
	@grep -E "warnings while reading|FAIL" $(VIEWS_WORK)/bad_port.log
	@grep -qF "input delay of rx_valid (rf_clk, max) is missing" $(VIEWS_WORK)/bad_port.log && \
	    grep -q "port 'rx_vld' not found" $(VIEWS_WORK)/bad_port.log || \
	    { tail -n 12 $(VIEWS_WORK)/bad_port.log; echo "check-views-bad: FAILED for another reason"; exit 1; }
	@echo "check-views-bad: constraints that set a Tcl variable must fail"
	@sed '/^# Port delays$$/a set ibf_corner slow' $(VIEWS)/ibf_func_slow.sdc > $(VIEWS_WORK)/ibf_func_bad_plain.sdc
	@if SDC=$(VIEWS_WORK)/ibf_func_bad_plain.sdc MODE=func CORNER=slow $(VIEWS_ENV) \
	        $(OPENROAD) flow/views_sdc_check.tcl > $(VIEWS_WORK)/bad_plain.log 2>&1; then \
	    tail -n 5 $(VIEWS_WORK)/bad_plain.log; echo "check-views-bad: FAILED, the readback passed"; exit 1; fi
	@grep -F "is not plain SDC" $(VIEWS_WORK)/bad_plain.log
	@grep -qF "is not plain SDC: set ibf_corner slow" $(VIEWS_WORK)/bad_plain.log || \
	    { tail -n 12 $(VIEWS_WORK)/bad_plain.log; echo "check-views-bad: FAILED for another reason"; exit 1; }
	@echo "check-views-bad: a LEF without tx_valid and 1200 um high must fail"
	@sed -e 's/^  SIZE \([0-9.]*\) BY [0-9.]* ;/  SIZE \1 BY 1200 ;/' -e '/^  PIN tx_valid$$/,/^  END tx_valid$$/d' \
	    $(VIEWS)/ibf.lef > $(VIEWS_WORK)/ibf_bad.lef
	@if python3 flow/checks/views_lef.py --lef $(VIEWS_WORK)/ibf_bad.lef --netlist $(VIEWS)/ibf.v \
	        > $(VIEWS_WORK)/bad_lef.log 2>&1; then \
	    cat $(VIEWS_WORK)/bad_lef.log; echo "check-views-bad: FAILED, the LEF check passed"; exit 1; fi
	@grep "^FAIL" $(VIEWS_WORK)/bad_lef.log
	@grep -q "^FAIL  size 1948.32 x 1200.00 um" $(VIEWS_WORK)/bad_lef.log && \
	    grep -q "^FAIL  .*missing tx_valid" $(VIEWS_WORK)/bad_lef.log || \
	    { cat $(VIEWS_WORK)/bad_lef.log; echo "check-views-bad: FAILED for another reason"; exit 1; }
	@echo "check-views-bad: rejected as expected"

# The hand-off LEF in a trial top with a TopMetal2 grid and a route to every
# signal pin
LEF_TRIAL := $(VIEWS_WORK)/lef_trial
lef-trial: views
	@mkdir -p $(LEF_TRIAL)
	@echo "lef-trial: $(VIEWS)/ibf.lef in a trial top, log in $(LEF_TRIAL)/lef_trial.log"
	@TRIAL_LEF=$(VIEWS)/ibf.lef TRIAL_LIB=$(VIEWS)/ibf_slow.lib TRIAL_OUT=$(LEF_TRIAL) \
	    timeout 1200 $(OPENROAD) flow/lef_trial.tcl > $(LEF_TRIAL)/lef_trial.log 2>&1; \
	status=$$?; grep "^lef-trial: " $(LEF_TRIAL)/lef_trial.log; \
	if [ $$status -ne 0 ] || ! grep -q "^lef-trial: PASS, " $(LEF_TRIAL)/lef_trial.log; then \
	    tail -n 20 $(LEF_TRIAL)/lef_trial.log; echo "lef-trial: FAIL, exit status $$status"; exit 1; fi

# The LEF as write_abstract_lef writes it, each layer obstructed over the
# whole outline, must fail the trial on the wires that touch its obstructions
lef-trial-bad: views
	@mkdir -p $(LEF_TRIAL)_bad
	@python3 flow/views_lef_obs.py --whole --abstract $(VIEWS)/ibf.lef --out $(LEF_TRIAL)_bad/ibf_whole.lef \
	    --tech $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef > /dev/null
	@echo "lef-trial-bad: a LEF obstructed over the whole outline must fail, log in $(LEF_TRIAL)_bad/lef_trial.log"
	@if TRIAL_LEF=$(LEF_TRIAL)_bad/ibf_whole.lef TRIAL_LIB=$(VIEWS)/ibf_slow.lib TRIAL_OUT=$(LEF_TRIAL)_bad \
	        timeout 1200 $(OPENROAD) flow/lef_trial.tcl > $(LEF_TRIAL)_bad/lef_trial.log 2>&1; then \
	    grep "^lef-trial: " $(LEF_TRIAL)_bad/lef_trial.log; echo "lef-trial-bad: FAILED, the trial passed"; exit 1; fi
	@grep "^lef-trial: FAIL" $(LEF_TRIAL)_bad/lef_trial.log
	@grep -q "^lef-trial: FAIL  184 top nets with wires touching an obstruction" $(LEF_TRIAL)_bad/lef_trial.log || \
	    { tail -n 12 $(LEF_TRIAL)_bad/lef_trial.log; echo "lef-trial-bad: FAILED for another reason"; exit 1; }
	@echo "lef-trial-bad: rejected as expected"

# Every func-mode port path through both Liberty views of each corner
# against the layout's own timing, with the hand-off drivers and budgets
views-liberty: views
	$(VIEWS_ENV) python3 flow/checks/views_liberty.py

# The Liberty as write_timing_model writes it, without the fold, must fail on
# the input hold of rx_data[0] at the slow corner
views-liberty-bad: views
	@mkdir -p $(VIEWS_WORK)
	@for corner in slow fast; do \
	    LIBERTY_FOLD=off CORNER=$$corner VIEWS_IN=$(VIEWS_SRC) VIEWS_OUT=$(VIEWS_WORK)/unfolded \
	        $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/unfolded_$$corner.log 2>&1 || \
	        { tail -n 12 $(VIEWS_WORK)/unfolded_$$corner.log; echo "views-liberty-bad: FAILED, no unfolded Liberty at $$corner"; exit 1; }; \
	done
	@if $(VIEWS_ENV) python3 flow/checks/views_liberty.py --liberty-dir $(VIEWS_WORK)/unfolded --tag _unfolded \
	        > $(VIEWS_WORK)/liberty_unfolded.log 2>&1; then \
	    cat $(VIEWS_WORK)/liberty_unfolded.log; echo "views-liberty-bad: FAILED, the check passed"; exit 1; fi
	@grep -E "^FAIL" $(VIEWS_WORK)/liberty_unfolded.log | head -n 5
	@awk -F'\t' '$$1 == "slow" && $$2 == "rx_data[0]" && $$5 == "input hold" && $$8 > 0.1 { found = 1 } END { exit !found }' \
	    $(VIEWS_WORK)/liberty_ports_func_unfolded.tsv || \
	    { tail -n 12 $(VIEWS_WORK)/liberty_unfolded.log; echo "views-liberty-bad: FAILED for another reason"; exit 1; }
	@echo "views-liberty-bad: rejected as expected"

# ---------------------------------------------------------------------------
# Own sign-off checks: clock regions, gated flops, idle power, four-state reset
# ---------------------------------------------------------------------------

CHECKS := build/checks
CHECK_DATABASE ?= $(FLOW)/final.odb

.PHONY: check-clock check-clock-bad check-gating check-gating-bad check-power check-power-bad \
    check-fourstate check-fourstate-bad signoff-own

# Region insertion and skew at both corners, on parasitics extracted from the layout
check-clock:
	@mkdir -p $(CHECKS)/clock
	@rm -f $(CHECKS)/clock/sinks_*.tsv $(CHECKS)/clock.json
	@pids=""; \
	for corner in slow fast; do \
	    echo "check-clock: $$corner corner of $(CHECK_DATABASE), log in $(CHECKS)/clock/$$corner.log"; \
	    DATABASE=$(CHECK_DATABASE) CORNER=$$corner OUT=$(CHECKS)/clock/sinks_$$corner.tsv \
	        timeout 600 $(OPENROAD) flow/checks/clock_sinks.tcl > $(CHECKS)/clock/$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then \
	    tail -n 5 $(CHECKS)/clock/slow.log $(CHECKS)/clock/fast.log; \
	    echo "check-clock: a timing session did not finish"; \
	fi; \
	python3 flow/checks/clock_check.py slow=$(CHECKS)/clock/sinks_slow.tsv fast=$(CHECKS)/clock/sinks_fast.tsv \
	    $(CHECKS)/clock.json && [ $$failed = 0 ]

# A netlist with a slow MAC branch and an unbalanced rf_clk must fail on skew
check-clock-bad:
	@mkdir -p $(CHECKS)/bad
	@echo "check-clock-bad: unbalanced clock branches must fail"
	@rm -f $(CHECKS)/bad/clock_sinks.tsv
	@DATABASE=tests/cases/clock_unbalanced.v CORNER=slow OUT=$(CHECKS)/bad/clock_sinks.tsv \
	    timeout 300 $(OPENROAD) flow/checks/clock_sinks.tcl > $(CHECKS)/bad/clock_sinks.log 2>&1
	@if python3 flow/checks/clock_check.py slow=$(CHECKS)/bad/clock_sinks.tsv $(CHECKS)/bad/clock.json \
	        > $(CHECKS)/bad/clock.log 2>&1; then \
	    cat $(CHECKS)/bad/clock.log; echo "check-clock-bad: FAILED, the check passed"; exit 1; fi
	@grep -E "^FAIL  slow: (core_clk|rf_clk) skew" $(CHECKS)/bad/clock.log
	@grep -q "^FAIL  slow: core_clk skew" $(CHECKS)/bad/clock.log || \
	    { cat $(CHECKS)/bad/clock.log; echo "check-clock-bad: FAILED for another reason"; exit 1; }
	@echo "check-clock-bad: rejected as expected"

# Share of flops behind at least one clock gate
check-gating:
	@mkdir -p $(CHECKS)/gating
	@rm -f $(CHECKS)/gating/sinks.tsv $(CHECKS)/gating.json
	@echo "check-gating: clock pins of $(CHECK_DATABASE), log in $(CHECKS)/gating/sinks.log"
	@failed=0; \
	DATABASE=$(CHECK_DATABASE) CORNER=none OUT=$(CHECKS)/gating/sinks.tsv \
	    timeout 300 $(OPENROAD) flow/checks/clock_sinks.tcl > $(CHECKS)/gating/sinks.log 2>&1 || \
	    { failed=1; tail -n 5 $(CHECKS)/gating/sinks.log; echo "check-gating: the trace did not finish"; }; \
	python3 flow/checks/gating_check.py $(CHECKS)/gating/sinks.tsv $(CHECKS)/gating.json && [ $$failed = 0 ]

# The same netlist, with one gated flop of nine, must fail
check-gating-bad:
	@mkdir -p $(CHECKS)/bad
	@echo "check-gating-bad: one gated flop of nine must fail"
	@rm -f $(CHECKS)/bad/gating_sinks.tsv
	@DATABASE=tests/cases/clock_unbalanced.v CORNER=none OUT=$(CHECKS)/bad/gating_sinks.tsv \
	    timeout 300 $(OPENROAD) flow/checks/clock_sinks.tcl > $(CHECKS)/bad/gating_sinks.log 2>&1
	@if python3 flow/checks/gating_check.py $(CHECKS)/bad/gating_sinks.tsv $(CHECKS)/bad/gating.json \
	        > $(CHECKS)/bad/gating.log 2>&1; then \
	    cat $(CHECKS)/bad/gating.log; echo "check-gating-bad: FAILED, the check passed"; exit 1; fi
	@grep -q "^FAIL  1 of 9 flops gated" $(CHECKS)/bad/gating.log || \
	    { cat $(CHECKS)/bad/gating.log; echo "check-gating-bad: FAILED for another reason"; exit 1; }
	@grep "^FAIL" $(CHECKS)/bad/gating.log
	@echo "check-gating-bad: rejected as expected"

# Standard-cell idle power against full load, from the bench on the final netlist
check-power:
	python3 flow/checks/power_check.py --database $(CHECK_DATABASE) --work $(CHECKS)/power --result $(CHECKS)/power.json

# Beam-on activity taken as the idle run must fail on the idle ratio
check-power-bad:
	@mkdir -p $(CHECKS)/bad
	@echo "check-power-bad: the workload's activity in place of the idle run's must fail"
	@if python3 flow/checks/power_check.py --database $(CHECK_DATABASE) --runs tests/cases/power_idle_under_load.json \
	        --work $(CHECKS)/power_bad --result $(CHECKS)/bad/power.json > $(CHECKS)/bad/power.log 2>&1; then \
	    cat $(CHECKS)/bad/power.log; echo "check-power-bad: FAILED, the check passed"; exit 1; fi
	@grep -q "^FAIL  idle .* of full load" $(CHECKS)/bad/power.log || \
	    { tail -n 12 $(CHECKS)/bad/power.log; echo "check-power-bad: FAILED for another reason"; exit 1; }
	@grep "^FAIL  idle" $(CHECKS)/bad/power.log
	@echo "check-power-bad: rejected as expected"

# No unknown control output after each reset, from an all-unknown start in Icarus
check-fourstate:
	python3 flow/checks/fourstate_check.py --database $(CHECK_DATABASE) --work $(CHECKS)/fourstate --result $(CHECKS)/fourstate.json

# A tx_valid register without reset must fail
check-fourstate-bad:
	@mkdir -p $(CHECKS)/bad
	@echo "check-fourstate-bad: a tx_valid register without reset must fail"
	@if python3 flow/checks/fourstate_check.py --netlist tests/cases/fourstate_unreset.v \
	        --work $(CHECKS)/fourstate_bad --result $(CHECKS)/bad/fourstate.json > $(CHECKS)/bad/fourstate.log 2>&1; then \
	    cat $(CHECKS)/bad/fourstate.log; echo "check-fourstate-bad: FAILED, the check passed"; exit 1; fi
	@grep -q "^FAIL  no control output unknown .*tx_valid x" $(CHECKS)/bad/fourstate.log || \
	    { tail -n 12 $(CHECKS)/bad/fourstate.log; echo "check-fourstate-bad: FAILED for another reason"; exit 1; }
	@grep "^FAIL  no control" $(CHECKS)/bad/fourstate.log
	@echo "check-fourstate-bad: rejected as expected"

# Every own check, each run even when another fails
signoff-own:
	@failed=""; \
	for target in check-floorplan check-clock check-gating check-power check-fourstate; do \
	    echo "signoff-own: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-own: PASS"

# Every own check's bad input, each of which must be rejected
signoff-own-bad:
	@failed=""; \
	for target in check-floorplan-bad check-scan-bad check-clock-bad check-gating-bad check-power-bad check-fourstate-bad; do \
	    echo "signoff-own-bad: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own-bad: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-own-bad: PASS"

# ---------------------------------------------------------------------------
# Sign-off: the command on the final layout, the scan shift of the final
# netlist and the own checks, each run even when another fails
# ---------------------------------------------------------------------------

SIGNOFF_RUN := build/signoff-runs/full
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-1x signoff-run scan-shift-final signoff-own-bad timing-excerpt

signoff-run: final
	signoff run signoff/ibf.toml -j 8 --out $(SIGNOFF_RUN) $(SIGNOFF_ARGS)

# Worst endpoints of the sign-off run for its record, as runs/RUN_timing.rst
timing-excerpt:
	@test -n "$(RUN)" || { echo "timing-excerpt: give the run's name, make timing-excerpt RUN=rNN"; exit 1; }
	python3 flow/timing_excerpt.py $(SIGNOFF_RUN) --name $(RUN) --commit $$(git rev-parse --short HEAD) \
	    --out runs/$(RUN)_timing.rst

scan-shift-final: final
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_ODB=$(FLOW)/final.odb SCAN=build/scan-final

# The scan shift of the final netlist comes first, because a planted fault
# of the sign-off run shifts its netlist. The views are read back before the
# sign-off run compares them with the committed ones.
signoff-1x: views
	@failed=""; \
	for target in scan-shift-final check-views check-views-bad lef-trial lef-trial-bad views-liberty views-liberty-bad \
	        signoff-run signoff-own signoff-own-bad bench-f1 bench-f1-bad bench-sram bench-sram-bad formal-commit; do \
	    echo "signoff-1x: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1x: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-1x: PASS"

# The 140 MHz release on the 1.x build, and the 150 MHz grade (g150/g150.mk)
# beside it in its own copy
signoff:
	@mkdir -p $(G150)
	@rm -f $(G150)/signoff.status
	@echo "signoff: signoff-g150 beside the 1.x build, log in $(G150)/signoff.log"
	@( $(MAKE) --no-print-directory signoff-g150 > $(G150)/signoff.log 2>&1; echo $$? > $(G150)/signoff.status ) & \
	failed=""; \
	$(MAKE) --no-print-directory signoff-1x || failed=" signoff-1x"; \
	wait; \
	grep -E "^signoff-g150: " $(G150)/signoff.log || true; \
	[ "$$(cat $(G150)/signoff.status 2>/dev/null)" = 0 ] || failed="$$failed signoff-g150"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	if grep -q "^signoff-g150: OPEN" $(G150)/signoff.log; then echo "signoff: OPEN, see signoff/pending"; exit 0; fi; \
	echo "signoff: PASS"
