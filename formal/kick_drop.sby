# Run from this folder, for example: sby -f kick_drop.sby prove
# prove: a commit while the core-rf link is stopped counts as a dropped kick,
#   and a commit that the crossing buffer takes never does
# reach: both kinds of commit, and a drop without a commit, are reached
# The engine is pdr, because k-induction cannot close the second property. The
# clocks are free and may stop, which keeps an unreachable state with both the
# commit and the drop register set for any number of steps.
# The first commit after a reset is at step 92, so the cover depth must be
# greater than that.

[tasks]
prove
reach

[options]
prove: mode prove
reach: mode cover
reach: depth 100
multiclock on

[engines]
prove: abc pdr
reach: smtbmc yices

[script]
read_verilog -formal -sv -noautowire ibf_sequencer.sv kick_drop_props.sv
prep -top kick_drop_props

[files]
../rtl/ibf_sequencer.sv
kick_drop_props.sv
