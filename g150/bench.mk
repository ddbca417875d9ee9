# Bench runs of the 150 MHz grade

G150_FROZEN_BENCH := $(G150)/frozen_bench
G150_PERIOD_BAD := $(G150)/period_bad

# The rf-stop trial may send 400 frames and the sweep run has a 400 us
# watchdog. Both keep 10% in hand at the grade's period.
G150_STOP_FRAMES_MAX ?= 360
G150_SWEEP_END_MAX_US ?= 360
G150_LATENCY_GOAL_NS := 539.5

.PHONY: g150-bench g150-bench-bad check-period-bad

# Every run with both synchronizer models in the grade's copy
# run_bench.py prints a run's own lines only when it fails, so the sweep and
# workload runs are repeated with the same binary and plusargs to read the
# trial's frame counts, the sweep's end and the workload figures. A run is
# deterministic for a given seed, so the repeat matches the counted run. The
# sweep's end is taken from Verilator's closing line, which rounds it to 1 us.
g150-bench: g150-src
	@period=$$(python3 -c 'import json; print("%g" % json.load(open("$(G150_WORK)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=""; \
	for model in plain random_sync; do \
	    option=""; build=verilator; \
	    if [ $$model = random_sync ]; then option=--random-sync; build=random_sync; fi; \
	    log=$(G150_WORK)/bench_$$model.log; \
	    echo "g150-bench: $$model synchronizers at $$period ns, log in $$log"; \
	    (cd $(G150_WORK) && python3 tb/run_bench.py --jobs 4 $$option) > $$log 2>&1 || true; \
	    grep -E "^\+test=.* FAIL|^    |runs passed|build failed" $$log || true; \
	    grep -q "^12 of 12 runs passed" $$log || failed="$$failed $$model:runs"; \
	    for test in sweep workload; do \
	        (cd $(G150_WORK) && timeout 120 build/tb/$$build/ibf_tb +test=$$test +period_ns=$$period) \
	            > $(G150_WORK)/$${test}_$$model.log 2>&1 || true; \
	    done; \
	    sweep=$(G150_WORK)/sweep_$$model.log; \
	    grep -q "^BENCH PASS$$" $$sweep || { echo "g150-bench: $$model: the repeated sweep run did not pass"; failed="$$failed $$model:sweep"; }; \
	    for held in 32 33; do \
	        frames=$$(sed -nE "s/.*rf_clk stopped at [0-9.]+ ns for [0-9]+ ns after ([0-9]+) frames, $$held frames held$$/\1/p" $$sweep); \
	        echo "g150-bench: $$model: rf_clk stopped with $$held frames held after $${frames:-no} frames" \
	            "(cap 400, at most $(G150_STOP_FRAMES_MAX))"; \
	        [ -n "$$frames" ] && [ "$$frames" -le $(G150_STOP_FRAMES_MAX) ] || failed="$$failed $$model:trial_$$held"; \
	    done; \
	    end=$$(sed -nE 's/^- Verilator: \$$finish at ([0-9.]+)(ns|us|ms|s);.*/\1 \2/p' $$sweep | \
	        awk '{ print $$1 * ($$2 == "ns" ? 0.001 : $$2 == "us" ? 1 : $$2 == "ms" ? 1000 : 1000000) }'); \
	    echo "g150-bench: $$model: sweep run ended at $${end:-no} us (watchdog 400 us, at most $(G150_SWEEP_END_MAX_US) us)"; \
	    awk -v end="$$end" 'BEGIN { exit !(end != "" && end + 0 <= $(G150_SWEEP_END_MAX_US)) }' || failed="$$failed $$model:sweep_end"; \
	    workload=$(G150_WORK)/workload_$$model.log; \
	    cycles=$$(sed -n 's/^FIGURE cycles_per_bunch //p' $$workload); \
	    latency=$$(sed -n 's/^FIGURE latency_ns //p' $$workload); \
	    echo "g150-bench: $$model: workload $${cycles:-no} core cycles a bunch, paced latency $${latency:-no} ns" \
	        "(goal $(G150_LATENCY_GOAL_NS) ns, bench bound 566.4 ns)"; \
	    awk -v latency="$$latency" 'BEGIN { exit !(latency != "" && latency + 0 <= $(G150_LATENCY_GOAL_NS)) }' || \
	        failed="$$failed $$model:latency"; \
	done; \
	if [ -n "$$failed" ]; then echo "g150-bench: FAIL:$$failed"; exit 1; fi; \
	echo "g150-bench: PASS"

# Without the second-slot rule of phase 2 issue, the F-1 trial at the
# grade's period must fail the sweep run, with every other run passing
g150-bench-bad:
	@rm -rf $(G150_FROZEN_BENCH)
	@mkdir -p $(G150_FROZEN_BENCH)/tests
	@cp -r rtl tb $(G150_FROZEN_BENCH)/
	@cp -r tests/cases $(G150_FROZEN_BENCH)/tests/
	patch -s -p1 -d $(G150_FROZEN_BENCH) < eco/f1_bench.patch
	@sed -i 's/ && $(F1_RULE));/);/' $(G150_FROZEN_BENCH)/rtl/ibf_sequencer.sv
	@if grep -qF '$(F1_RULE)' $(G150_FROZEN_BENCH)/rtl/ibf_sequencer.sv; then \
	    echo "g150-bench-bad: the second-slot rule was not removed"; exit 1; fi
	@python3 g150/g150_design.py --period $(G150_PERIOD) --copy $(G150_FROZEN_BENCH) --out $(G150_FROZEN_BENCH)/ibf_g150.json
	@echo "g150-bench-bad: the trial without the second-slot rule, log in $(G150_FROZEN_BENCH)/bench.log"
	@if (cd $(G150_FROZEN_BENCH) && python3 tb/run_bench.py --jobs 4) > $(G150_FROZEN_BENCH)/bench.log 2>&1; then \
	    tail -n 14 $(G150_FROZEN_BENCH)/bench.log; echo "g150-bench-bad: FAILED, every run passed"; exit 1; fi
	@grep -E "^\+test=|ERROR|runs passed" $(G150_FROZEN_BENCH)/bench.log
	@grep -q "^11 of 12 runs passed" $(G150_FROZEN_BENCH)/bench.log && \
	    grep -qE "^\+test=sweep +FAIL" $(G150_FROZEN_BENCH)/bench.log && \
	    grep -q "bunches written, but .* tx frames and 0 dropped kicks" $(G150_FROZEN_BENCH)/bench.log || \
	    { echo "g150-bench-bad: FAILED for another reason"; exit 1; }
	@echo "g150-bench-bad: rejected as expected, a kick frame is lost uncounted at $(G150_PERIOD) ns"

# A design file at the grade's period against the project's constraints must
# fail the clock pin trace on its period line
check-period-bad:
	@mkdir -p $(G150_PERIOD_BAD)
	@rm -f $(G150_PERIOD_BAD)/clock_sinks.tsv
	@python3 -c 'import json, sys; design = json.load(open("design.json")); design["clocks"][0]["period_ns"] = float(sys.argv[1]); json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $(G150_PERIOD) $(G150_PERIOD_BAD)/design.json
	@echo "check-period-bad: core_clk at $(G150_PERIOD) ns in $(G150_PERIOD_BAD)/design.json must fail"
	@if DATABASE=tests/cases/clock_unbalanced.v CORNER=slow OUT=$(G150_PERIOD_BAD)/clock_sinks.tsv \
	        DESIGN_JSON=$(G150_PERIOD_BAD)/design.json \
	        timeout 300 $(OPENROAD) flow/checks/clock_sinks.tcl > $(G150_PERIOD_BAD)/clock_sinks.log 2>&1; then \
	    tail -n 5 $(G150_PERIOD_BAD)/clock_sinks.log; echo "check-period-bad: FAILED, the trace passed"; exit 1; fi
	@grep "core_clk period" $(G150_PERIOD_BAD)/clock_sinks.log
	@grep -qE "^FAIL  core_clk period: [0-9.]+ ns in the constraints, $(G150_PERIOD) ns in $(G150_PERIOD_BAD)/design.json$$" \
	    $(G150_PERIOD_BAD)/clock_sinks.log || \
	    { tail -n 5 $(G150_PERIOD_BAD)/clock_sinks.log; echo "check-period-bad: FAILED for another reason"; exit 1; }
	@echo "check-period-bad: rejected as expected"
