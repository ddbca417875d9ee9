# Run from this folder, for example: sby -f kick_drop.sby prove
# prove: a commit while the core-rf link is stopped counts as a dropped kick,
#   and a commit that the crossing buffer takes never does
# reach: both kinds of commit, and a drop without a commit, are reached
# commit: with the crossing buffer and the rf side of the egress buffer, every
#   commit enters the buffer or counts as a dropped kick, and kick words are
#   written only into a free slot, also when two phase 2 issues in a row
#   meet one free slot
# commit_bmc: the same properties to a bounded depth, for a design without
#   the second-slot rule, which overwrites a frame before it loses a commit
# commit_lost: commit_bmc without the slot check of kick words, so that it
#   stops at the lost commit
# commit_reach: a phase 2 ends at one free slot with the next bunch waiting,
#   claimed never to happen, must fail
# The engine is pdr, because k-induction cannot close the second property. The
# clocks are free and may stop, which keeps an unreachable state with both the
# commit and the drop register set for any number of steps.
# The first commit after a reset is at step 92, so the cover depth must be
# greater than that.
# The commit tasks run on core_clk alone, and a stopped rf_clk is rf_read
# held low in the harness.

[tasks]
prove
reach
commit crossing
commit_bmc crossing
commit_lost crossing
commit_reach crossing

[options]
prove: mode prove
reach: mode cover
reach: depth 100
commit: mode prove
commit_bmc: mode bmc
commit_bmc: depth 150
commit_lost: mode bmc
commit_lost: depth 150
commit_reach: mode bmc
commit_reach: depth 150
commit_reach: expect fail
prove: multiclock on
reach: multiclock on

[engines]
prove: abc pdr
reach: smtbmc yices
commit: abc pdr
commit_bmc: abc bmc3
commit_lost: abc bmc3
commit_reach: abc bmc3

[script]
prove: read_verilog -formal -sv -noautowire ibf_sequencer.sv kick_drop_props.sv
reach: read_verilog -formal -sv -noautowire ibf_sequencer.sv kick_drop_props.sv
prove: prep -top kick_drop_props
reach: prep -top kick_drop_props
crossing: read_verilog -formal -sv -noautowire ibf_sync.sv ibf_link.sv ibf_sram_2p_256x32.sv ibf_xbuf.sv
crossing: read_verilog -formal -sv -noautowire ibf_sequencer.sv kick_commit_props.sv
commit_reach: chparam -set REACH 1 kick_commit_props
commit_lost: chparam -set WRITES 0 kick_commit_props
crossing: prep -top kick_commit_props

# The packed bunch tables are read through shifts whose unused range is x.
crossing: techmap t:$shiftx
crossing: opt_clean
crossing: setundef -zero

[files]
../rtl/ibf_sequencer.sv
kick_drop_props.sv
crossing: ../rtl/ibf_sync.sv
crossing: ../rtl/ibf_link.sv
crossing: ../rtl/ibf_sram_2p_256x32.sv
crossing: ../rtl/ibf_xbuf.sv
crossing: kick_commit_props.sv
