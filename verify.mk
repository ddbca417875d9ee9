# ibf verification targets

.PHONY: model-test vectors-check bench bench-random-sync signoff-function signoff-early ci

SIGNOFF_OUT := build/signoff-runs

# Test the reference model
model-test:
	python3 -m pytest -q tests/test_model.py

# Regenerate the model vectors and compare them with the committed ones
vectors-check:
	@mkdir -p build/vectors
	python3 model/make_vectors.py build/vectors
	diff -r tests/cases/vectors build/vectors
	@echo "vectors-check: committed vectors equal the generator's"

# Build the testbench and make every run of design.json
bench:
	python3 tb/run_bench.py --jobs 8

# The same runs with synchronizers that add a random cycle
bench-random-sync:
	python3 tb/run_bench.py --jobs 8 --random-sync

# The F-1 trial: eco/f1_bench.patch adds to the sweep run a stop of rf_clk
# with 33 frames held, so that two phase 2 issues in a row meet one free
# egress slot. Every run must pass with both synchronizer models.
BENCH_F1 := build/bench_f1
F1_RULE := (egress_spare || !phase2_ending)

.PHONY: bench-f1-src bench-f1 bench-f1-bad

bench-f1-src:
	@rm -rf $(BENCH_F1)
	@mkdir -p $(BENCH_F1)/tests
	@cp -r rtl tb design.json $(BENCH_F1)/
	@cp -r tests/cases $(BENCH_F1)/tests/
	patch -s -p1 -d $(BENCH_F1) < eco/f1_bench.patch

bench-f1: bench-f1-src
	@failed=""; \
	for model in plain random_sync; do \
	    option=""; [ $$model = random_sync ] && option=--random-sync; \
	    log=$(BENCH_F1)/bench_$$model.log; \
	    echo "bench-f1: $$model synchronizers, log in $$log"; \
	    (cd $(BENCH_F1) && python3 tb/run_bench.py --jobs 4 $$option) > $$log 2>&1 || true; \
	    grep -E "^\+test=.* FAIL|runs passed|build failed" $$log || true; \
	    grep -q "^12 of 12 runs passed" $$log || failed="$$failed $$model"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-f1: FAIL:$$failed"; exit 1; fi; \
	echo "bench-f1: PASS"

# Without the second-slot rule of phase 2 issue the trial must fail the
# sweep run, with every other run passing
bench-f1-bad: bench-f1-src
	@sed -i 's/ && $(F1_RULE));/);/' $(BENCH_F1)/rtl/ibf_sequencer.sv
	@if grep -qF '$(F1_RULE)' $(BENCH_F1)/rtl/ibf_sequencer.sv; then \
	    echo "bench-f1-bad: the second-slot rule was not removed"; exit 1; fi
	@echo "bench-f1-bad: the trial without the second-slot rule, log in $(BENCH_F1)/bench.log"
	@if (cd $(BENCH_F1) && python3 tb/run_bench.py --jobs 4) > $(BENCH_F1)/bench.log 2>&1; then \
	    tail -n 14 $(BENCH_F1)/bench.log; echo "bench-f1-bad: FAILED, every run passed"; exit 1; fi
	@grep -E "^\+test=|ERROR|runs passed" $(BENCH_F1)/bench.log
	@grep -q "^11 of 12 runs passed" $(BENCH_F1)/bench.log && \
	    grep -qE "^\+test=sweep +FAIL" $(BENCH_F1)/bench.log && \
	    grep -q "bunches written, but .* tx frames and 0 dropped kicks" $(BENCH_F1)/bench.log || \
	    { echo "bench-f1-bad: FAILED for another reason"; exit 1; }
	@echo "bench-f1-bad: rejected as expected, a kick frame is lost uncounted"

# The kit SRAM pin check: every run of the bench with tb/ibf_sram_check.sv
# bound to the macros. A select, and while it is high any other input, may
# change only in the time step of a rising edge of its clock or of that
# clock's root. The check reaches inside the design, so it is not part of
# the bench that sign-off runs.
BENCH_SRAM_BAD := build/bench_sram_bad

.PHONY: bench-sram bench-sram-bad

bench-sram:
	python3 tb/sram_check.py --jobs 4

# The egress and state write selects back on an asynchronous reset must fail
# the check in the resets run, on the egress buffer's port A
bench-sram-bad:
	@rm -rf $(BENCH_SRAM_BAD)
	@mkdir -p $(BENCH_SRAM_BAD)/tests
	@cp -r rtl tb design.json $(BENCH_SRAM_BAD)/
	@cp -r tests/cases $(BENCH_SRAM_BAD)/tests/
	patch -s -p1 -d $(BENCH_SRAM_BAD) < tests/cases/egress_select_async.patch
	@echo "bench-sram-bad: egress and state write selects with an asynchronous reset, log in $(BENCH_SRAM_BAD)/check.log"
	@if (cd $(BENCH_SRAM_BAD) && python3 tb/sram_check.py --jobs 4 +test=resets) > $(BENCH_SRAM_BAD)/check.log 2>&1; then \
	    tail -n 5 $(BENCH_SRAM_BAD)/check.log; echo "bench-sram-bad: FAILED, the check passed"; exit 1; fi
	@grep -m 3 "SRAM VIOLATION" $(BENCH_SRAM_BAD)/check.log || true
	@grep -q "SRAM VIOLATION .*u_egress_buf.u_macro port A pin A_MEN" $(BENCH_SRAM_BAD)/check.log || \
	    { tail -n 5 $(BENCH_SRAM_BAD)/check.log; echo "bench-sram-bad: FAILED for another reason"; exit 1; }
	@echo "bench-sram-bad: rejected as expected"

# Kick commits through the crossing buffer, and the reach task that must
# fail. commit takes about 8 minutes.
.PHONY: formal-commit
formal-commit:
	@mkdir -p build/formal
	@for task in commit commit_reach; do \
	    echo "formal-commit: $$task"; \
	    rm -rf build/formal/kick_$$task; \
	    (cd formal && sby -f kick_drop.sby $$task -d ../build/formal/kick_$$task > /dev/null) || \
	        { tail -n 20 build/formal/kick_$$task/logfile.txt; exit 1; }; \
	    tail -n 1 build/formal/kick_$$task/logfile.txt; \
	done
	@grep -q 'DONE (PASS' build/formal/kick_commit/logfile.txt || { echo "formal-commit: commit did not pass"; exit 1; }
	@grep -q 'DONE (FAIL' build/formal/kick_commit_reach/logfile.txt || { echo "formal-commit: commit_reach did not fail"; exit 1; }

# Sign-off checks that need only the sources, coverage among them
signoff-function:
	signoff run signoff/ibf.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# Constraints of both modes on the placed database
signoff-early: place
	signoff run signoff/ibf.toml --early build/flow/placed.odb -j 8 --out $(SIGNOFF_OUT)/early

# Continuous integration
ci: model-test vectors-check formal formal-kick formal-kick-bad g150-formal-bounds g150-formal-bounds-bad signoff-function bench-sram ci-flow signoff-early
	@echo "ci: $(words $^) passed, 0 failed"

# Prove the crossing link: safety, the broken variant that must fail, and reachability
FORMAL_QUICK := safety broken reach
FORMAL_LONG := core_apb rf_apb core_rf

.PHONY: formal formal-long
formal:
	@mkdir -p build/formal
	@for task in $(FORMAL_QUICK); do \
	    echo "formal: $$task"; \
	    rm -rf build/formal/$$task; \
	    (cd formal && sby -f link.sby $$task -d ../build/formal/$$task > /dev/null) || { tail -n 20 build/formal/$$task/logfile.txt; exit 1; }; \
	    tail -n 1 build/formal/$$task/logfile.txt; \
	done

# Settling bounds of each pair; core_rf takes about 16 minutes
formal-long:
	@mkdir -p build/formal
	@for task in $(FORMAL_LONG); do \
	    echo "formal: $$task"; \
	    rm -rf build/formal/$$task; \
	    (cd formal && sby -f link.sby $$task -d ../build/formal/$$task > /dev/null) || { tail -n 20 build/formal/$$task/logfile.txt; exit 1; }; \
	    tail -n 1 build/formal/$$task/logfile.txt; \
	done

# Prove that a commit meeting a stopped core-rf link counts as a dropped kick
.PHONY: formal-kick formal-kick-bad
formal-kick:
	@mkdir -p build/formal
	@for task in prove reach; do \
	    echo "formal-kick: $$task"; \
	    rm -rf build/formal/kick_$$task; \
	    (cd formal && sby -f kick_drop.sby $$task -d ../build/formal/kick_$$task > /dev/null) || { tail -n 20 build/formal/kick_$$task/logfile.txt; exit 1; }; \
	    tail -n 1 build/formal/kick_$$task/logfile.txt; \
	done

# The same proof on a copy of the sequencer without the commit term in
# kick_drop, must fail on the first property
KICK_BAD := build/formal/kick_bad

formal-kick-bad:
	@rm -rf $(KICK_BAD)
	@mkdir -p $(KICK_BAD)/rtl $(KICK_BAD)/formal
	@echo "formal-kick-bad: revert the kick_drop line"
	@sed 's/= kick_drop_q || (egress_commit_q && !link_running);/= kick_drop_q;/' rtl/ibf_sequencer.sv > $(KICK_BAD)/rtl/ibf_sequencer.sv
	@if cmp -s rtl/ibf_sequencer.sv $(KICK_BAD)/rtl/ibf_sequencer.sv; then \
	    echo "formal-kick-bad: no kick_drop line to revert in rtl/ibf_sequencer.sv"; exit 1; \
	fi
	@cp formal/kick_drop.sby formal/kick_drop_props.sv $(KICK_BAD)/formal/
	@echo "formal-kick-bad: prove"
	@(cd $(KICK_BAD)/formal && sby -f kick_drop.sby prove -d ../prove > /dev/null) || true
	@tail -n 1 $(KICK_BAD)/prove/logfile.txt
	@line=$$(grep -n 'assert (kick_drop);' formal/kick_drop_props.sv | cut -d: -f1); \
	    if ! grep -q 'DONE (FAIL' $(KICK_BAD)/prove/logfile.txt || \
	       ! grep -q "failed assertion .*kick_drop_props.sv:$$line\." $(KICK_BAD)/prove/logfile.txt; then \
	        echo "formal-kick-bad: expected a FAIL of the assertion at kick_drop_props.sv:$$line"; exit 1; \
	    fi
	@echo "formal-kick-bad: the reverted sequencer fails as expected"

# The core-rf settling bound with a whole phase 1 read on the core side and a
# whole tx frame on the rf side, and a bound too tight that must fail. The
# proof takes about 20 minutes.
FORMAL_OUT ?= build/formal

.PHONY: formal-long-full
formal-long-full:
	@mkdir -p $(FORMAL_OUT)
	@for task in tight core_rf; do \
	    echo "formal-long-full: $$task"; \
	    rm -rf $(FORMAL_OUT)/full_$$task; \
	    (cd formal && sby -f link_full.sby $$task -d $(abspath $(FORMAL_OUT))/full_$$task > /dev/null) || \
	        { tail -n 20 $(FORMAL_OUT)/full_$$task/logfile.txt; exit 1; }; \
	    tail -n 1 $(FORMAL_OUT)/full_$$task/logfile.txt; \
	done
	@grep -q 'DONE (FAIL' $(FORMAL_OUT)/full_tight/logfile.txt || { echo "formal-long-full: the tight bound did not fail"; exit 1; }

# Surviving mutants of the bench, each proved against a mutated copy of the
# RTL made here. The guard proof takes about 10 minutes.
MUTANTS := $(FORMAL_OUT)/mutants
MUTANT_TASKS := guard_stuck guard guard_reach capture_bare capture capture_reach open_safety

.PHONY: formal-mutants
formal-mutants:
	@rm -rf $(MUTANTS)
	@mkdir -p $(MUTANTS)/rtl $(MUTANTS)/formal
	@cp rtl/ibf_sequencer.sv rtl/ibf_sync.sv rtl/ibf_reset_sync.sv rtl/ibf_link.sv rtl/ibf_egress.sv $(MUTANTS)/rtl/
	@cp formal/mutants.sby formal/guard_miter.sv formal/capture_miter.sv formal/link_sync_model.sv $(MUTANTS)/formal/
	@echo "formal-mutants: make the mutated copies"
	@sed -e 's/^module ibf_sequencer (/module ibf_sequencer_mutant (/' \
	    -e "s/commit_guard_q  <= egress_commit_q;/commit_guard_q  <= 1'b0;/" \
	    rtl/ibf_sequencer.sv > $(MUTANTS)/rtl/ibf_sequencer_guard0.sv
	@sed -e 's/^module ibf_sequencer (/module ibf_sequencer_mutant (/' \
	    -e "s/commit_guard_q  <= egress_commit_q;/commit_guard_q  <= 1'b1;/" \
	    rtl/ibf_sequencer.sv > $(MUTANTS)/rtl/ibf_sequencer_guard1.sv
	@sed -e 's/^module ibf_egress (/module ibf_egress_mutant (/' \
	    -e "/^      capture_first <= 1'b0;/d" \
	    -e '/^      capture_first <= fetch_first;/d' \
	    -e 's/^    capture       <= egress_read_data;/    capture_first <= fetch_first;\n&/' \
	    rtl/ibf_egress.sv > $(MUTANTS)/rtl/ibf_egress_capture.sv
	@sed -e 's/^module ibf_link (/module ibf_link_open (/' \
	    -e 's/open_now    = settled & !hold & clear & !peer_hold_seen;/open_now    = settled \& !hold \& clear;/' \
	    rtl/ibf_link.sv > $(MUTANTS)/rtl/ibf_link_open.sv
	@sed -e 's/^  ibf_link u_side_b (/  ibf_link_open u_side_b (/' formal/link_pair.sv > $(MUTANTS)/formal/link_pair_open.sv

	@# check that each edit took, by the number of changed lines
	@check() { count=$$( (diff $$1 $$2 || true) | grep -c '^[<>]' || true); \
	    if [ $$count -ne $$3 ]; then echo "formal-mutants: $$2 has $$count changed lines, expected $$3"; exit 1; fi; }; \
	    check rtl/ibf_sequencer.sv $(MUTANTS)/rtl/ibf_sequencer_guard0.sv 4 && \
	    check rtl/ibf_sequencer.sv $(MUTANTS)/rtl/ibf_sequencer_guard1.sv 4 && \
	    check rtl/ibf_egress.sv $(MUTANTS)/rtl/ibf_egress_capture.sv 5 && \
	    check rtl/ibf_link.sv $(MUTANTS)/rtl/ibf_link_open.sv 4 && \
	    check formal/link_pair.sv $(MUTANTS)/formal/link_pair_open.sv 2

	@for task in $(MUTANT_TASKS); do \
	    echo "formal-mutants: $$task"; \
	    (cd $(MUTANTS)/formal && sby -f mutants.sby $$task > /dev/null) || \
	        { tail -n 20 $(MUTANTS)/formal/mutants_$$task/logfile.txt; exit 1; }; \
	    tail -n 1 $(MUTANTS)/formal/mutants_$$task/logfile.txt; \
	done
	@for task in guard_stuck guard_reach capture_bare; do \
	    grep -q 'DONE (FAIL' $(MUTANTS)/formal/mutants_$$task/logfile.txt || \
	        { echo "formal-mutants: $$task did not fail"; exit 1; }; \
	done
	@echo "formal-mutants: the survivors differ only as recorded in runs/r08_mutant_tests.rst"
