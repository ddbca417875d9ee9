# Crossing proofs of the 150 MHz grade

G150_FORMAL_OUT := $(G150_WORK)/build/g150_formal
G150_SHORT := link.safety link.broken link.reach
G150_LONG := link_full.core_rf link.core_rf kick_drop.commit link.core_apb link.rf_apb \
    link_full.tight kick_drop.commit_reach kick_drop.prove kick_drop.reach

# tasks that must fail, with the file and source text of the assertion
G150_FAIL_link.broken := link_pair.sv|assert (!(
G150_FAIL_link_full.tight := link_pair.sv|assert (running_a & running_b);
G150_FAIL_kick_drop.commit_reach := kick_commit_props.sv|assert (!(phase2_end

.PHONY: g150-formal-bounds g150-formal-bounds-bad g150-formal-copy g150-formal g150-formal-long

# Committed proof files against a fresh run of the generator
g150-formal-bounds:
	python3 g150/formal_bounds.py --check

# Both comparisons of the generator must reject a hand-edited file
g150-formal-bounds-bad:
	@bad=$$(mktemp -d); trap 'rm -rf $$bad' EXIT; \
	mkdir -p $$bad/g150 $$bad/formal; \
	cp g150/formal/link.sby g150/formal/link_full.sby $$bad/g150/; \
	cp formal/link.sby formal/link_full.sby formal/mutants.sby formal/link_pair.sv $$bad/formal/; \
	echo "g150-formal-bounds-bad: core_apb of g150/formal/link.sby with MOST_A 3"; \
	sed -i '/^core_apb: chparam/s/-set MOST_A 4 /-set MOST_A 3 /' $$bad/g150/link.sby; \
	if cmp -s g150/formal/link.sby $$bad/g150/link.sby; then \
	    echo "g150-formal-bounds-bad: the edit did not take"; exit 1; fi; \
	if python3 g150/formal_bounds.py --check --committed $$bad/g150 > $$bad/check.log 2>&1; then \
	    tail -n 3 $$bad/check.log; echo "g150-formal-bounds-bad: FAILED, the check passed"; exit 1; fi; \
	grep -E "differs|^[-+]core_apb|FAILED" $$bad/check.log; \
	grep -q "link.sby differs from the generator's output" $$bad/check.log && \
	    grep -q "formal_bounds: FAILED, 1 of 2 generated files differ" $$bad/check.log || \
	    { echo "g150-formal-bounds-bad: FAILED for another reason"; tail -n 5 $$bad/check.log; exit 1; }; \
	echo "g150-formal-bounds-bad: core_rf of formal/link_full.sby with LEAST_A 2"; \
	sed -i '/^core_rf: chparam/s/-set LEAST_A 3 /-set LEAST_A 2 /' $$bad/formal/link_full.sby; \
	if cmp -s formal/link_full.sby $$bad/formal/link_full.sby; then \
	    echo "g150-formal-bounds-bad: the edit did not take"; exit 1; fi; \
	if python3 g150/formal_bounds.py --check --formal $$bad/formal > $$bad/self.log 2>&1; then \
	    tail -n 3 $$bad/self.log; echo "g150-formal-bounds-bad: FAILED, the 140 MHz comparison passed"; exit 1; fi; \
	grep -E "DIFFERS|FAILED" $$bad/self.log; \
	grep -q "link_full.sby core_rf .*LEAST_A .*DIFFERS" $$bad/self.log && \
	    grep -q "formal_bounds: FAILED, 1 of the 140 MHz bounds differ" $$bad/self.log || \
	    { echo "g150-formal-bounds-bad: FAILED for another reason"; tail -n 5 $$bad/self.log; exit 1; }; \
	echo "g150-formal-bounds-bad: both edits rejected as expected"

# The copy must hold the ECO patches and the committed proof files
g150-formal-copy: g150-formal-bounds
	@test -f $(G150_WORK)/formal/kick_commit_props.sv || \
	    { echo "g150-formal-copy: no ECO proofs in $(G150_WORK), run make g150-src"; exit 1; }
	@for name in link link_full; do \
	    cmp -s g150/formal/$$name.sby $(G150_WORK)/g150/formal/$$name.sby || \
	        { echo "g150-formal-copy: $(G150_WORK)/g150/formal/$$name.sby is missing or old, run make g150-src"; exit 1; }; \
	done
	@echo "g150-formal-copy: proofs of $(G150_WORK)"

# Run one task of kick_drop.sby from the copy's formal folder, or of a
# generated file from its g150/formal folder. The log's last line must end
# in the expected result with rc=0, and anything else fails, an error or an
# unknown result among them. A task that must fail has to fail on its own
# assertion. make -j 4 runs four proofs at once.
G150_PROOFS := $(addprefix g150-proof-,$(G150_SHORT) $(G150_LONG))
.PHONY: $(G150_PROOFS)

$(G150_PROOFS): g150-proof-%: g150-formal-copy
	@name=$(word 1,$(subst ., ,$*)); task=$(word 2,$(subst ., ,$*)); \
	expect=$(if $(G150_FAIL_$*),FAIL,PASS); \
	folder=$(G150_WORK)/$(if $(filter kick_drop.%,$*),formal,g150/formal); \
	out=$(abspath $(G150_FORMAL_OUT))/$*; \
	echo "g150-formal: $* starts, $$expect expected"; \
	rm -rf $$out; mkdir -p $(G150_FORMAL_OUT); \
	(cd $$folder && sby -f $$name.sby $$task -d $$out > /dev/null); \
	if [ ! -f $$out/logfile.txt ]; then echo "g150-formal: $* wrote no log"; exit 1; fi; \
	last=$$(tail -n 1 $$out/logfile.txt); \
	echo "$$last"; \
	grep -h "Elapsed clock time" $$out/logfile.txt | tail -n 1 | \
	    sed -E "s/^.*\]: ([0-9:]+) \(([0-9]+)\)$$/g150-formal: $* took \1 (\2 s)/"; \
	case "$$last" in \
	    *"DONE ($$expect, rc=0)") ;; \
	    *) tail -n 20 $$out/logfile.txt; echo "g150-formal: $* FAILED, $$expect expected"; exit 1 ;; \
	esac; \
	if [ $$expect = FAIL ]; then \
	    spec='$(G150_FAIL_$*)'; file=$${spec%%|*}; text=$${spec#*|}; \
	    lines=$$(grep -nF "$$text" $(G150_WORK)/formal/$$file | cut -d: -f1); \
	    line=$$(grep -m 1 -o "failed assertion .* at $$file:[0-9]*" $$out/logfile.txt | sed 's/.*://'); \
	    if [ -z "$$lines" ] || [ -z "$$line" ] || ! echo "$$lines" | grep -qx "$$line"; then \
	        echo "g150-formal: $* FAILED, expected a failure at $$file line $$(echo $$lines), got '$$line'"; exit 1; \
	    fi; \
	    echo "g150-formal: $* fails at $$file:$$line as it must"; \
	fi

# link.sby tasks that need no settling bound
g150-formal: $(addprefix g150-proof-,$(G150_SHORT))
	@echo "g150-formal: $(words $^) proofs as expected, logs in $(G150_FORMAL_OUT)"

# Settling bounds, the full-length core-rf proof and the kick proofs. The
# kick proofs take no clock ratio and run as the ECO patch has them. abc pdr
# gives each property a share of wall time in turn, so the core-rf proofs can
# take several times longer on a loaded machine.
g150-formal-long: $(addprefix g150-proof-,$(G150_LONG))
	@echo "g150-formal-long: $(words $^) proofs as expected, logs in $(G150_FORMAL_OUT)"
