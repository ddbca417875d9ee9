# The 150 MHz grade on the outline and pins of release 1.1

G150_PERIOD := 6.66
G150 := build/g150
G150_WORK := $(G150)/work
G150_FLOW := $(G150_WORK)/build/flow
G150_DESIGN := $(G150)/ibf_g150.json
G150_RELEASE := views/eco1/ibf.lef
G150_PATCHES := eco/f1_bench.patch

.PHONY: g150-src

# The grade's copy: the sources with the F-1 trial in the bench, the
# grade's constraints and design file. The copy's build folder is kept, so
# that its stages rerun only when their inputs' content changes.
g150-src:
	@mkdir -p $(G150_WORK)
	@rm -rf $(addprefix $(G150_WORK)/,Makefile verify.mk design.json rtl tb formal flow constraints tests model eco doc signoff g150 views)
	@cp -r Makefile verify.mk design.json rtl tb formal flow constraints tests model eco doc signoff g150 $(G150_WORK)/
	@for patch in $(G150_PATCHES); do \
	    echo "g150-src: apply $$patch"; \
	    patch -s -p1 -d $(G150_WORK) < $$patch || exit 1; \
	done
	@for patch in g150/flow.patch g150/make.patch; do \
	    echo "g150-src: apply $$patch"; \
	    patch -s -p1 -d $(G150_WORK) < $$patch || exit 1; \
	done
	@cp constraints/g150/ibf_func.sdc $(G150_WORK)/constraints/ibf_func.sdc
	@mkdir -p $(G150_WORK)/views/eco1
	@cp $(G150_RELEASE) $(G150_WORK)/views/eco1/ibf.lef
	@python3 g150/liberty_nominal.py --out $(G150_WORK)/build/liberty \
	    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_,slow_1p08V_125C.lib fast_1p32V_m40C.lib)
	@python3 g150/g150_design.py --period $(G150_PERIOD) --copy $(G150_WORK) --out $(G150_DESIGN)
	@echo "g150-src: the grade's copy in $(G150_WORK)"

-include g150/formal.mk g150/bench.mk

G150_MAKE := $(MAKE) --no-print-directory -C $(G150_WORK)
G150_SIGNOFF_RUN := build/signoff-runs/g150

.PHONY: g150-final g150-views g150-period-bad g150-footprint g150-footprint-bad g150-scan-shift g150-check-views \
    g150-views-liberty g150-lef-trial g150-signoff-run g150-signoff-own g150-stage-classes g150-gate-slack signoff-g150

# The grade's flow runs in its copy, with the copy's constraints and design file
g150-final: g150-src
	$(G150_MAKE) final

g150-views: g150-final
	$(G150_MAKE) views

# Setup slack by path class at each stage of the grade's flow
g150-stage-classes: g150-final
	@for stage in placed cts route eco eco_fix eco_clock eco_pins final; do \
	    (cd $(G150_WORK) && STAGE=$$stage timeout 900 openroad -no_init -exit $(CURDIR)/g150/path_classes.tcl) \
	        > $(G150_FLOW)/logs/classes_$$stage.log 2>&1 || { tail -n 5 $(G150_FLOW)/logs/classes_$$stage.log; exit 1; }; \
	    grep -E "^$$stage func slow (mac_lane|dumps_bank|gate_enable|sram):" $(G150_FLOW)/logs/classes_$$stage.log; \
	done

# Gating slack of every regional and fine gate at both corners of the final layout
g150-gate-slack: g150-final
	@for mode in func shift; do \
	    (cd $(G150_WORK) && STAGE=final MODE=$$mode timeout 900 openroad -no_init -exit $(CURDIR)/g150/gate_slack.tcl) \
	        > $(G150_FLOW)/logs/gate_slack_$$mode.log 2>&1 || { tail -n 5 $(G150_FLOW)/logs/gate_slack_$$mode.log; exit 1; }; \
	    grep -E "^final $$mode " $(G150_FLOW)/logs/gate_slack_$$mode.log; \
	done

# A stage of the grade's flow given the 7.14 ns constraints must stop on the period
G150_STAGE_BAD := $(G150)/stage_period_bad
g150-period-bad: g150-src
	@$(G150_MAKE) place > /dev/null
	@rm -rf $(G150_STAGE_BAD)
	@mkdir -p $(G150_STAGE_BAD)/build/flow/reports
	@cp -r constraints $(G150_WORK)/flow $(G150_WORK)/design.json $(G150_STAGE_BAD)/
	@ln -s $(abspath $(G150_FLOW))/placed.odb $(G150_STAGE_BAD)/build/flow/placed.odb
	@ln -s $(abspath $(G150_WORK))/build/liberty $(G150_STAGE_BAD)/build/liberty
	@echo "g150-period-bad: the placed stage's timing with the 7.14 ns constraints must fail"
	@if (cd $(G150_STAGE_BAD) && STAGE=placed MODE=func openroad -no_init -exit flow/stage_timing.tcl) \
	        > $(G150_STAGE_BAD)/stage_timing.log 2>&1; then \
	    tail -n 5 $(G150_STAGE_BAD)/stage_timing.log; echo "g150-period-bad: FAILED, the stage ran"; exit 1; fi
	@grep "core_clk period" $(G150_STAGE_BAD)/stage_timing.log
	@grep -q "core_clk period 7.140 ns in the constraints differs from design.json" $(G150_STAGE_BAD)/stage_timing.log || \
	    { tail -n 5 $(G150_STAGE_BAD)/stage_timing.log; echo "g150-period-bad: FAILED for another reason"; exit 1; }
	@echo "g150-period-bad: rejected as expected"

# Outline and pins of the grade's LEF equal release 1.1's
g150-footprint: g150-views
	python3 g150/footprint_check.py --lef $(G150_FLOW)/views/ibf.lef --reference $(G150_RELEASE)

# The same LEF with apb_paddr[10] moved by one track must fail
g150-footprint-bad: g150-views
	@mkdir -p $(G150)/footprint_bad
	@sed '0,/RECT  1064.54 0 1064.74 0.72 ;/s//RECT  1065.02 0 1065.22 0.72 ;/' $(G150_FLOW)/views/ibf.lef > $(G150)/footprint_bad/ibf.lef
	@echo "g150-footprint-bad: a LEF with apb_paddr[10] moved must fail"
	@if python3 g150/footprint_check.py --lef $(G150)/footprint_bad/ibf.lef --reference $(G150_RELEASE) \
	        > $(G150)/footprint_bad/check.log 2>&1; then \
	    cat $(G150)/footprint_bad/check.log; echo "g150-footprint-bad: FAILED, the check passed"; exit 1; fi
	@grep "^FAIL" $(G150)/footprint_bad/check.log
	@grep -q "^FAIL  pin apb_paddr\[10\] shapes differ" $(G150)/footprint_bad/check.log || \
	    { echo "g150-footprint-bad: FAILED for another reason"; exit 1; }
	@echo "g150-footprint-bad: rejected as expected"

# Scan shift of the grade's final netlist, and its tied-gate bad input
g150-scan-shift: g150-final
	$(G150_MAKE) scan-shift-final

g150-check-views: g150-views
	$(G150_MAKE) check-views

g150-views-liberty: g150-views
	$(G150_MAKE) views-liberty

g150-lef-trial: g150-views
	$(G150_MAKE) lef-trial

g150-signoff-run: g150-final
	signoff run signoff/ibf_g150.toml -j 8 --out $(G150_SIGNOFF_RUN) $(SIGNOFF_ARGS)

# Own checks in the copy, so that they read the grade's design file
g150-signoff-own: g150-final
	$(G150_MAKE) signoff-own

# The grade's sign-off, each part run even when another fails
# A part that fails and has a row of its own name in signoff/pending is
# reported as open, and the rest must pass.
G150_SIGNOFF_TARGETS := g150-period-bad check-period-bad g150-formal-bounds g150-formal-bounds-bad g150-bench g150-bench-bad g150-bench-sram \
    g150-footprint g150-footprint-bad g150-scan-shift g150-check-views g150-views-liberty g150-lef-trial \
    g150-gate-slack g150-signoff-run g150-signoff-own
# The kit SRAM pin check at the grade's period, on the grade's bench
.PHONY: g150-bench-sram
g150-bench-sram: g150-src
	cd $(G150_WORK) && python3 tb/sram_check.py --jobs 4 --period-ns $(G150_PERIOD)

signoff-g150: g150-views
	@failed=""; open=""; \
	for target in $(G150_SIGNOFF_TARGETS); do \
	    echo "signoff-g150: $$target"; \
	    if ! $(MAKE) --no-print-directory $$target; then \
	        if grep -q "^$$target " signoff/pending; then open="$$open $$target"; else failed="$$failed $$target"; fi; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-g150: FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff-g150: OPEN, listed in signoff/pending:$$open"; exit 0; fi; \
	echo "signoff-g150: PASS"
