include = ["signoff/ibf.limits.toml", "signoff/ibf_block.toml"]
name = "ibf-eco1"
# RTL and bench of the patched copy, written by make eco-rtl
design = "build/eco/ibf_eco1.json"

# Functional mode at 140 MHz and scan shift
[[mode]]
name = "func"
sdc = ["constraints/ibf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibf_shift.sdc"]

[vars]
released = "build/flow"
eco = "build/eco1"

# Resynthesized RTL with the F-1 fix, routed as an ECO of release 1.0.1
[files]
synth = "build/eco/patched/build/flow/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$released/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["egress_spare$_DFF_PN0_"]
reason = "egress_spare is a new flop of the F-1 fix on the leaf clock net of egress_free"

# Start cells stay in place, and the change stays small
# The 40 rerouted nets are the 34 that the ECO rips up and 6 neighbours that
# the detailed router changed as well (three of them clock nets).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "nets_rerouted"
max = 40

# Slack of release 1.0.1 (0.369 ns setup, 0.070 ns hold) less 2% of the core_clk period
# The hold bound lies below zero, so the timing check's own bar of zero is the
# one that holds there.
[[goal]]
figure = "setup_slack_ns"
min = 0.226

[[goal]]
figure = "hold_slack_ns"
min = -0.073

# Hand-off views of release 1.1, committed and rebuilt by make eco-views

[[rebuilt]]
committed = "views/eco1/ibf.lef"
built = "$eco/views/ibf.lef"

[[rebuilt]]
committed = "views/eco1/ibf_slow.lib"
built = "$eco/views/ibf_slow.lib"

[[rebuilt]]
committed = "views/eco1/ibf_fast.lib"
built = "$eco/views/ibf_fast.lib"

[[rebuilt]]
committed = "views/eco1/ibf_slow_min.lib"
built = "$eco/views/ibf_slow_min.lib"

[[rebuilt]]
committed = "views/eco1/ibf_fast_min.lib"
built = "$eco/views/ibf_fast_min.lib"

[[rebuilt]]
committed = "views/eco1/ibf_func_slow.sdc"
built = "$eco/views/ibf_func_slow.sdc"

[[rebuilt]]
committed = "views/eco1/ibf_func_fast.sdc"
built = "$eco/views/ibf_func_fast.sdc"

[[rebuilt]]
committed = "views/eco1/ibf_shift_slow.sdc"
built = "$eco/views/ibf_shift_slow.sdc"

[[rebuilt]]
committed = "views/eco1/ibf_shift_fast.sdc"
built = "$eco/views/ibf_shift_fast.sdc"
