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

# Sign-off checks that need only the sources, coverage among them
signoff-function:
	signoff run signoff/ibf.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# Constraints of both modes on the placed database
signoff-early: place
	signoff run signoff/ibf.toml --early build/flow/placed.odb -j 8 --out $(SIGNOFF_OUT)/early

# Continuous integration
ci: model-test vectors-check formal formal-kick formal-kick-bad signoff-function ci-flow signoff-early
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
