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
