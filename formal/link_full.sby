# Run from this folder, for example: sby -f link_full.sby core_rf
# core_rf: both sides of the core-rf link run within 20 rf cycles of the last
#   reset, with core transfers as long as a phase 1 read and whole tx frames
# tight: the same with a bound of 10 cycles, must fail

[tasks]
core_rf
tight

[options]
core_rf: mode prove
tight: mode bmc
tight: depth 200
tight: expect fail
multiclock on

[engines]
core_rf: abc pdr
tight: abc bmc3

[script]
read_verilog -formal -sv -noautowire ibf_sync_model.sv ibf_reset_sync.sv ibf_link.sv link_pair.sv
core_rf: chparam -set BOUNDED 1 -set MOST_A 5 -set LEAST_A 3 -set MOST_B 1 -set LONGEST_A 20 -set LONGEST_B 8 -set SETTLED 20 link_pair
tight: chparam -set BOUNDED 1 -set MOST_A 5 -set LEAST_A 3 -set MOST_B 1 -set LONGEST_A 20 -set LONGEST_B 8 -set SETTLED 10 link_pair
prep -top link_pair

[files]
ibf_sync_model.sv link_sync_model.sv
../rtl/ibf_reset_sync.sv
../rtl/ibf_link.sv
link_pair.sv
