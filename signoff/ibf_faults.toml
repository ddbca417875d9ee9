# Faults of the design's own hazards

# Raw core reset on rf-side flops
[[fault]]
name = "raw_core_reset_in_egress"
patch = "tests/faults/raw_core_reset_in_egress.patch"
build = "bash tests/faults/resynthesize.sh"
fails = "crossings:reset/core_rst_n"

# Regional gate enable taken without its register
[[fault]]
name = "lost_enable_register"
patch = "tests/faults/lost_enable_register.patch"
fails = "bench:run/test=workload"

# No free cycle for a waiting coefficient access
[[fault]]
name = "no_coefficient_hold"
patch = "tests/faults/no_coefficient_hold.patch"
fails = "bench:run/test=apb"

# Inferred clock gates left with SCE tied low
# The chains are stitched at placement, so the tied gates are carried into
# the netlist of the stitched layout and shifted there.
[[fault]]
name = "scan_enable_left_tied"
patch = "tests/faults/scan_enable_left_tied.patch"
build = "python3 tests/faults/carry_scan_enable.py"
needs = ["build/flow/synth.v", "build/scan-final/ibf_scan.v"]
command = "python3 tests/scan/run_scan_shift.py --netlist build/scan-final/ibf_scan.v --build build/faults/scan_shift --jobs 2"
says = "FAIL: chains"

# Wrong kicks in the frames that leave after a core reset
[[fault]]
name = "kick_flip_after_core_reset"
patch = "tests/faults/kick_flip_after_core_reset.patch"
fails = "bench:run/test=reset_min"
