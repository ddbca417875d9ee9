# Run from the copy that make formal-mutants sets up, beside the mutated RTL
# guard: commit_guard_q stuck at 0, the first difference is an early phase 2
# guard_stuck: commit_guard_q stuck at 1, must fail
# capture: capture_first never reset, equal ports behind the reset synchronizer
# capture_bare: the same without the synchronizer, must fail
# open_safety, open_core_rf: the rf side of the core-rf link opens with the
#   peer hold still seen, link safety and the settling bound at full lengths
# guard_reach, capture_reach: the early phase 2 and a tx frame are reached

[tasks]
guard sequencer miter
guard_stuck sequencer miter
guard_reach sequencer miter
capture egress miter
capture_bare egress miter
capture_reach egress miter
open_safety link
open_core_rf link

[options]
guard: mode prove
guard_stuck: mode prove
guard_stuck: expect fail
guard_reach: mode prove
guard_reach: expect fail
capture: mode prove
capture_bare: mode prove
capture_bare: expect fail
capture_reach: mode cover
capture_reach: depth 40
open_safety: mode prove
open_core_rf: mode prove
multiclock on

[engines]
guard: abc pdr
guard_stuck: abc pdr
guard_reach: abc pdr
capture: abc pdr
capture_bare: abc pdr
capture_reach: smtbmc yices
open_safety: abc pdr
open_core_rf: abc pdr

[script]
guard: read_verilog -formal -sv -noautowire ibf_sequencer.sv ibf_sequencer_guard0.sv guard_miter.sv
guard_reach: read_verilog -formal -sv -noautowire ibf_sequencer.sv ibf_sequencer_guard0.sv guard_miter.sv
guard_stuck: read_verilog -formal -sv -noautowire ibf_sequencer.sv ibf_sequencer_guard1.sv guard_miter.sv
guard_reach: chparam -set EQUAL 1 guard_miter
sequencer: prep -top guard_miter
egress: read_verilog -formal -sv -noautowire ibf_sync.sv ibf_reset_sync.sv ibf_link.sv ibf_egress.sv ibf_egress_capture.sv capture_miter.sv
capture_bare: chparam -set BARE 1 capture_miter
egress: prep -top capture_miter
link: read_verilog -formal -sv -noautowire ibf_sync_model.sv ibf_reset_sync.sv ibf_link.sv ibf_link_open.sv link_pair_open.sv
open_core_rf: chparam -set BOUNDED 1 -set MOST_A 5 -set LEAST_A 3 -set MOST_B 1 -set LONGEST_A 20 -set LONGEST_B 8 -set SETTLED 20 link_pair
link: prep -top link_pair

# The packed bunch table is read through a shift whose unused range is x,
# and both copies must start from the same state.
miter: techmap t:$shiftx
miter: opt_clean
miter: setundef -zero
miter: zinit -all

[files]
../rtl/ibf_sequencer.sv
../rtl/ibf_sequencer_guard0.sv
../rtl/ibf_sequencer_guard1.sv
../rtl/ibf_sync.sv
../rtl/ibf_reset_sync.sv
../rtl/ibf_link.sv
../rtl/ibf_link_open.sv
../rtl/ibf_egress.sv
../rtl/ibf_egress_capture.sv
ibf_sync_model.sv link_sync_model.sv
link_pair_open.sv
guard_miter.sv
capture_miter.sv
