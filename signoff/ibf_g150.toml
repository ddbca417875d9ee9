# Sign-off of the 150 MHz grade of release 1.3
include = ["signoff/ibf.limits.toml", "signoff/ibf_block.toml"]
name = "ibf-g150"
# RTL and bench of the grade's copy, written by make g150-src
design = "build/g150/ibf_g150.json"

# Functional mode at 150 MHz and scan shift
[[mode]]
name = "func"
sdc = ["constraints/g150/ibf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibf_shift.sdc"]

[vars]
layout = "build/g150/work/build/flow"

# Release 1.3 synthesized and laid out at 6.66 ns
[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Targets of the grade
[[goal]]
figure = "period_ns"
max = 6.66

# 56 core_clk plus 7 rf_clk cycles at 6.66 and 23.8 ns
[[goal]]
figure = "bench_latency_ns"
max = 539.5

# Hand-off views of the grade, committed and rebuilt by make g150-views

[[rebuilt]]
committed = "views/g150/ibf.lef"
built = "$layout/views/ibf.lef"

[[rebuilt]]
committed = "views/g150/ibf_slow.lib"
built = "$layout/views/ibf_slow.lib"

[[rebuilt]]
committed = "views/g150/ibf_fast.lib"
built = "$layout/views/ibf_fast.lib"

[[rebuilt]]
committed = "views/g150/ibf_slow_min.lib"
built = "$layout/views/ibf_slow_min.lib"

[[rebuilt]]
committed = "views/g150/ibf_fast_min.lib"
built = "$layout/views/ibf_fast_min.lib"

[[rebuilt]]
committed = "views/g150/ibf_func_slow.sdc"
built = "$layout/views/ibf_func_slow.sdc"

[[rebuilt]]
committed = "views/g150/ibf_func_fast.sdc"
built = "$layout/views/ibf_func_fast.sdc"

[[rebuilt]]
committed = "views/g150/ibf_shift_slow.sdc"
built = "$layout/views/ibf_shift_slow.sdc"

[[rebuilt]]
committed = "views/g150/ibf_shift_fast.sdc"
built = "$layout/views/ibf_shift_fast.sdc"

# Wrong kicks in the frames that leave after a core reset, planted in the
# sources and carried into the grade's copy
[[fault]]
name = "kick_flip_after_core_reset"
patch = "tests/faults/kick_flip_after_core_reset.patch"
build = "make g150-src"
fails = "bench:run/test=reset_min"
