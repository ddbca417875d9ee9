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
