# Sign-off of release 1.3 at 140 MHz
include = ["signoff/ibf.limits.toml", "signoff/ibf_block.toml", "signoff/ibf_faults.toml"]
design = "design.json"

# Functional mode at 140 MHz and scan shift
[[mode]]
name = "func"
sdc = ["constraints/ibf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibf_shift.sdc"]

# Reset edges and the egress backlog at an rf_clk stop, written for the
# mutants that the bench of design.json leaves
[[extra_bench]]
top = "ibf_reset_edges_tb"
files = ["tests/ibf_reset_edges_tb.sv"]
plusargs = ["+test=apb_in_reset", "+test=core_reset_kicks", "+test=core_reset_kicks +seed=2", "+test=rf_stop_full"]

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/ibf.lef"
built = "$layout/views/ibf.lef"

[[rebuilt]]
committed = "views/ibf_slow.lib"
built = "$layout/views/ibf_slow.lib"

[[rebuilt]]
committed = "views/ibf_fast.lib"
built = "$layout/views/ibf_fast.lib"

[[rebuilt]]
committed = "views/ibf_slow_min.lib"
built = "$layout/views/ibf_slow_min.lib"

[[rebuilt]]
committed = "views/ibf_fast_min.lib"
built = "$layout/views/ibf_fast_min.lib"

[[rebuilt]]
committed = "views/ibf_func_slow.sdc"
built = "$layout/views/ibf_func_slow.sdc"

[[rebuilt]]
committed = "views/ibf_func_fast.sdc"
built = "$layout/views/ibf_func_fast.sdc"

[[rebuilt]]
committed = "views/ibf_shift_slow.sdc"
built = "$layout/views/ibf_shift_slow.sdc"

[[rebuilt]]
committed = "views/ibf_shift_fast.sdc"
built = "$layout/views/ibf_shift_fast.sdc"
