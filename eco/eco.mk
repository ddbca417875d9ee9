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
eco-rtl:
	@rm -rf $(ECO_PATCHED)
	@mkdir -p $(ECO_PATCHED)/tests
	@cp -r rtl tb formal signoff design.json $(ECO_PATCHED)/
	@cp -r tests/cases $(ECO_PATCHED)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-rtl: apply $$patch"; \
	    patch -s -p1 -d $(ECO_PATCHED) < $$patch || exit 1; \
	done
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
