# ECO patches on the frozen design

ECO := build/eco
ECO_FROZEN_BENCH := $(ECO)/frozen_bench

.PHONY: eco-bench-frozen

# The F-1 trial in the sweep run must fail on the frozen RTL
# It stops rf_clk with 33 frames held, so that two phase 2 issues in a row
# meet one free egress slot. Every other run must still pass.
eco-bench-frozen:
	@rm -rf $(ECO_FROZEN_BENCH)
	@mkdir -p $(ECO_FROZEN_BENCH)/tests
	@cp -r rtl tb design.json $(ECO_FROZEN_BENCH)/
	@cp -r tests/cases $(ECO_FROZEN_BENCH)/tests/
	patch -s -p1 -d $(ECO_FROZEN_BENCH) < eco/f1_bench.patch
	@echo "eco-bench-frozen: the patched bench on the frozen RTL, log in $(ECO_FROZEN_BENCH)/bench.log"
	@if (cd $(ECO_FROZEN_BENCH) && python3 tb/run_bench.py --jobs 8) > $(ECO_FROZEN_BENCH)/bench.log 2>&1; then \
	    tail -n 14 $(ECO_FROZEN_BENCH)/bench.log; echo "eco-bench-frozen: FAILED, every run passed"; exit 1; fi
	@grep -E "^\+test=|ERROR|runs passed" $(ECO_FROZEN_BENCH)/bench.log
	@grep -q "^11 of 12 runs passed" $(ECO_FROZEN_BENCH)/bench.log && \
	    grep -qE "^\+test=sweep +FAIL" $(ECO_FROZEN_BENCH)/bench.log && \
	    grep -q "bunches written, but .* tx frames and 0 dropped kicks" $(ECO_FROZEN_BENCH)/bench.log || \
	    { echo "eco-bench-frozen: FAILED for another reason"; exit 1; }
	@echo "eco-bench-frozen: the frozen RTL loses a kick frame uncounted, as finding F-1 predicts"

ECO_PATCHED := $(ECO)/patched
ECO_FROZEN_FORMAL := $(ECO)/frozen_formal
ECO_PATCHES := eco/f1_rtl.patch eco/f1_bench.patch eco/f1_formal.patch

.PHONY: eco-rtl eco-bench eco-function eco-formal-frozen eco-formal

# Frozen RTL, bench and proofs with the ECO patches, in a copy
# The copy's build folder is kept, so that its synthesis stays valid
eco-rtl:
	@rm -rf $(addprefix $(ECO_PATCHED)/,rtl tb formal signoff flow design.json tests)
	@mkdir -p $(ECO_PATCHED)/tests
	@cp -r rtl tb formal signoff design.json $(ECO_PATCHED)/
	@cp -r tests/cases $(ECO_PATCHED)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-rtl: apply $$patch"; \
	    patch -s -p1 -d $(ECO_PATCHED) < $$patch || exit 1; \
	done
	@python3 eco/f1_design.py --copy $(ECO_PATCHED) --out $(ECO)/ibf_eco1.json
	@echo "eco-rtl: patched copy in $(ECO_PATCHED)"

# Every run must pass on the patched copy, with both synchronizer models
eco-bench: eco-rtl
	@echo "eco-bench: bench runs, log in $(ECO_PATCHED)/bench.log"
	@(cd $(ECO_PATCHED) && python3 tb/run_bench.py --jobs 4) > $(ECO_PATCHED)/bench.log 2>&1 || \
	    { grep -E "^\+test=|ERROR|runs passed" $(ECO_PATCHED)/bench.log; exit 1; }
	@tail -n 1 $(ECO_PATCHED)/bench.log
	@echo "eco-bench: random synchronizers, log in $(ECO_PATCHED)/bench_random_sync.log"
	@(cd $(ECO_PATCHED) && python3 tb/run_bench.py --jobs 4 --random-sync) > $(ECO_PATCHED)/bench_random_sync.log 2>&1 || \
	    { grep -E "^\+test=|ERROR|runs passed" $(ECO_PATCHED)/bench_random_sync.log; exit 1; }
	@tail -n 1 $(ECO_PATCHED)/bench_random_sync.log
	@grep -q "^12 of 12 runs passed" $(ECO_PATCHED)/bench.log && \
	    grep -q "^12 of 12 runs passed" $(ECO_PATCHED)/bench_random_sync.log || \
	    { echo "eco-bench: FAILED, fewer than 12 runs passed"; exit 1; }

# Sign-off's bench, coverage and mutant checks on the patched copy
eco-function: eco-rtl
	cd $(ECO_PATCHED) && signoff run signoff/ibf.toml --only bench,coverage,mutants -j 4 --out build/eco_signoff

# The bounded crossing tasks on the frozen RTL must fail, commit_bmc on the
# slot check of kick words and commit_lost on the commit check. The frozen
# crossing buffer and sequencer get an egress_spare port that nothing reads,
# so that the harness connects. Each task takes about 16 minutes.
eco-formal-frozen:
	@rm -rf $(ECO_FROZEN_FORMAL)
	@mkdir -p $(ECO_FROZEN_FORMAL)
	@cp -r rtl formal $(ECO_FROZEN_FORMAL)/
	patch -s -p1 -d $(ECO_FROZEN_FORMAL) < eco/f1_formal.patch
	@sed -i -e 's/^  output logic             egress_space,$$/&\n  output logic             egress_spare,/' \
	    -e "s/^endmodule$$/  assign egress_spare = 1'b0;\n\nendmodule/" $(ECO_FROZEN_FORMAL)/rtl/ibf_xbuf.sv
	@sed -i 's/^  input  logic       egress_space,$$/&\n  input  logic       egress_spare,/' $(ECO_FROZEN_FORMAL)/rtl/ibf_sequencer.sv
	@check() { count=$$( (diff $$1 $$2 || true) | grep -c '^[<>]' || true); \
	    if [ $$count -ne $$3 ]; then echo "eco-formal-frozen: $$2 has $$count changed lines, expected $$3"; exit 1; fi; }; \
	    check rtl/ibf_xbuf.sv $(ECO_FROZEN_FORMAL)/rtl/ibf_xbuf.sv 3 && \
	    check rtl/ibf_sequencer.sv $(ECO_FROZEN_FORMAL)/rtl/ibf_sequencer.sv 1
	@props=$(ECO_FROZEN_FORMAL)/formal/kick_commit_props.sv; \
	    commit_line=$$(grep -n 'assert (egress_space || kick_drop);' $$props | cut -d: -f1); \
	    write_line=$$(grep -n 'assert (egress_space);' $$props | cut -d: -f1); \
	    for run in commit_bmc:$$write_line commit_lost:$$commit_line; do \
	        task=$${run%%:*}; line=$${run##*:}; log=$(ECO_FROZEN_FORMAL)/$$task/logfile.txt; \
	        echo "eco-formal-frozen: $$task"; \
	        (cd $(ECO_FROZEN_FORMAL)/formal && sby -f kick_drop.sby $$task -d ../$$task > /dev/null) || true; \
	        tail -n 1 $$log; \
	        grep -m 1 'failed assertion' $$log || true; \
	        if ! grep -q 'DONE (FAIL' $$log || ! grep -q "failed assertion .*kick_commit_props.sv:$$line\." $$log; then \
	            echo "eco-formal-frozen: expected $$task to fail at kick_commit_props.sv:$$line"; exit 1; \
	        fi; \
	    done
	@echo "eco-formal-frozen: the frozen RTL overwrites a frame and loses a commit, as finding F-1 predicts"

# The crossing proof and its reach on the patched copy, then the frozen
# design's proofs that read the sequencer. commit takes about 8 minutes and
# formal-mutants about 10.
eco-formal: eco-rtl
	@mkdir -p $(ECO_PATCHED)/build/formal
	@for task in commit commit_reach; do \
	    echo "eco-formal: $$task"; \
	    rm -rf $(ECO_PATCHED)/build/formal/kick_$$task; \
	    (cd $(ECO_PATCHED)/formal && sby -f kick_drop.sby $$task -d ../build/formal/kick_$$task > /dev/null) || \
	        { tail -n 20 $(ECO_PATCHED)/build/formal/kick_$$task/logfile.txt; exit 1; }; \
	    tail -n 1 $(ECO_PATCHED)/build/formal/kick_$$task/logfile.txt; \
	done
	@grep -q 'DONE (PASS' $(ECO_PATCHED)/build/formal/kick_commit/logfile.txt || \
	    { echo "eco-formal: commit did not pass"; exit 1; }
	@grep -q 'DONE (FAIL' $(ECO_PATCHED)/build/formal/kick_commit_reach/logfile.txt || \
	    { echo "eco-formal: commit_reach did not fail"; exit 1; }
	$(MAKE) -C $(ECO_PATCHED) -f $(CURDIR)/verify.mk formal formal-kick formal-kick-bad formal-mutants

ECO_LAYOUT := build/eco1
ECO_RELEASED := build/flow
ECO_SCAN := $(ECO)/scan

.PHONY: eco-synth eco-layout eco-timing-start eco-netlist-diff eco-scan-shift eco-scan-shift-bad

# Patched RTL through the project's synthesis script, in the patched copy
ECO_SYNTH_INPUTS := design.json $(RTL_FILES) flow/synth.tcl flow/buffer_map.v eco/f1_rtl.patch
eco-synth: eco-rtl
	@cp -r flow $(ECO_PATCHED)/
	$(call step,eco_synth,$(ECO_SYNTH_INPUTS),$(ECO_PATCHED)/build/flow/synth.v,\
	    mkdir -p $(ECO_PATCHED)/build/flow/reports && cd $(ECO_PATCHED) && yosys -c flow/synth.tcl)
	@grep -E "Chip area|cells$$" $(ECO_PATCHED)/build/flow/reports/synth_stat.txt | head -2

# F-1 cells on the released layout, written to their own folder
# The script reads the released database and writes nothing beside it.
ECO_LAYOUT_INPUTS := $(ECO_RELEASED)/final.odb eco/f1_eco.tcl eco/f1_extract.tcl eco/f1_timing.tcl \
    flow/kit.tcl flow/timing_report.tcl flow/layer_rc.tcl flow/stream.py $(SDC_FILES)
ECO_LAYOUT_FILES := final.odb final.def final.v final.gds final.slow.spef final.fast.spef
eco-layout: final
	$(call step,eco1,$(ECO_LAYOUT_INPUTS),$(addprefix $(ECO_LAYOUT)/,$(ECO_LAYOUT_FILES)),\
	    rm -rf $(ECO_LAYOUT) && ECO_START=$(ECO_RELEASED)/final.odb ECO_OUT=$(ECO_LAYOUT) $(OPENROAD) eco/f1_eco.tcl && \
	    klayout -b -zz -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_file=$(ECO_LAYOUT)/final.gds -r flow/stream.py)
	@grep -E "^eco1: (cells|fill|nets|antenna|after|done)" $(LOGS)/eco1.log

# Timing of the released layout with its own parasitics, for comparison
eco-timing-start:
	@mkdir -p $(ECO)/start
	@for mode in func shift; do \
	    DATABASE=$(ECO_RELEASED)/final.odb PARASITICS=$(ECO_RELEASED)/final REPORTS=$(ECO)/start STAGE=start MODE=$$mode \
	        $(OPENROAD) eco/f1_timing.tcl > $(ECO)/start/timing_$$mode.log 2>&1 || \
	        { tail -n 20 $(ECO)/start/timing_$$mode.log; exit 1; }; \
	    grep -E "^(slow|fast): setup WNS" $(ECO)/start/timing_$$mode.log | sed "s/^/$$mode /"; \
	done

# Only the F-1 cells and their two pins may differ from the released netlist
eco-netlist-diff: eco-layout
	python3 eco/f1_netlist_diff.py $(ECO_RELEASED)/final.v $(ECO_LAYOUT)/final.v --added 13 --rewired 2

# Scan shift of the ECO netlist, with egress_spare after egress_free in chain 5
eco-scan-shift: eco-layout
	@mkdir -p $(ECO_SCAN)
	@ODB=$(ECO_LAYOUT)/final.odb NETLIST=$(ECO_SCAN)/ibf_scan.v $(OPENROAD) tests/scan/write_netlist.tcl > $(ECO_SCAN)/netlist.log 2>&1 || \
	    { tail -n 20 $(ECO_SCAN)/netlist.log; echo "eco-scan-shift: FAILED"; exit 1; }
	python3 eco/f1_scan_chains.py --chains $(ECO_RELEASED)/reports/scan_chains.json \
	    --after 'u_xbuf.egress_free$$_DFF_PN0_' --flop 'egress_spare$$_DFF_PN0_' --out $(ECO_SCAN)/scan_chains.json
	python3 tests/scan/run_scan_shift.py --netlist $(ECO_SCAN)/ibf_scan.v --chains $(ECO_SCAN)/scan_chains.json --build $(ECO_SCAN)/sim

# With the released chain report, chain 5 is one flop short and must fail
eco-scan-shift-bad: eco-scan-shift
	@echo "eco-scan-shift-bad: the released chain lengths must fail on chain 5"
	@if python3 tests/scan/run_scan_shift.py --netlist $(ECO_SCAN)/ibf_scan.v --chains $(ECO_RELEASED)/reports/scan_chains.json \
	    --build $(ECO_SCAN)/sim > $(ECO_SCAN)/shift_bad.log 2>&1; then \
	    tail -n 3 $(ECO_SCAN)/shift_bad.log; echo "eco-scan-shift-bad: FAILED, the simulation passed"; exit 1; fi
	@grep -E "^FAIL" $(ECO_SCAN)/shift_bad.log
	@grep -q "^FAIL: chains 5$$" $(ECO_SCAN)/shift_bad.log || { echo "eco-scan-shift-bad: FAILED for another reason"; exit 1; }
	@echo "eco-scan-shift-bad: rejected as expected"

# ---------------------------------------------------------------------------
# Sign-off of the ECO: its views from its own database through the project's
# view recipes, the view checks, the sign-off command on signoff/ibf_eco1.toml
# and the own checks on its database, each run even when another fails
# ---------------------------------------------------------------------------

ECO_VIEWS_ARGS := VIEWS_SRC=$(ECO_LAYOUT) VIEWS_STEP=eco1_views VIEWS_DEP=eco-layout
ECO_SIGNOFF_RUN := build/signoff-runs/eco1
ECO_CHECKS := $(ECO_LAYOUT)/checks

.PHONY: eco-views eco-check-views eco-views-liberty eco-lef-trial eco-signoff-run eco-signoff-own eco-signoff

eco-views: eco-layout
	@$(MAKE) --no-print-directory views $(ECO_VIEWS_ARGS)

eco-check-views: eco-views
	@$(MAKE) --no-print-directory check-views $(ECO_VIEWS_ARGS)

eco-views-liberty: eco-views
	@$(MAKE) --no-print-directory views-liberty $(ECO_VIEWS_ARGS)

eco-lef-trial: eco-views
	@$(MAKE) --no-print-directory lef-trial $(ECO_VIEWS_ARGS)

eco-signoff-run: eco-synth eco-layout
	signoff run signoff/ibf_eco1.toml -j 8 --out $(ECO_SIGNOFF_RUN) $(SIGNOFF_ARGS)

eco-signoff-own: eco-layout
	@failed=""; \
	for target in check-clock check-gating check-power check-fourstate; do \
	    echo "eco-signoff-own: $$target"; \
	    $(MAKE) --no-print-directory $$target CHECK_DATABASE=$(ECO_LAYOUT)/final.odb CHECKS=$(ECO_CHECKS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff-own: FAIL:$$failed"; exit 1; fi; \
	echo "eco-signoff-own: PASS"

# The scan shift comes first, as in the frozen design's sign-off
eco-signoff: eco-views
	@failed=""; \
	for target in eco-netlist-diff eco-scan-shift eco-scan-shift-bad eco-check-views eco-views-liberty eco-lef-trial \
	        eco-signoff-run eco-signoff-own; do \
	    echo "eco-signoff: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff: FAIL:$$failed"; exit 1; fi; \
	echo "eco-signoff: PASS"

# Picture of the ECO region with the added cells highlighted (runs/eco1.png)
.PHONY: eco-image
eco-image: eco-layout
	@QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit eco/f1_image.tcl > $(ECO_LAYOUT)/logs/image.log 2>&1 || \
	    { tail -n 5 $(ECO_LAYOUT)/logs/image.log; echo "eco-image: FAILED"; exit 1; }
	@grep "^eco1 image:" $(ECO_LAYOUT)/logs/image.log
