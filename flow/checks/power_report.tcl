# Power of ibf from a simulated activity

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work $::env(WORK)
set run $::env(RUN)
set_thread_count 2

# Read the typical views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)
source flow/checks/rename_nets.tcl

# Read the extracted parasitics, or estimate them from placement
# A warning while reading means a net lost its parasitics.
if {[file exists $work/typical.spef]} {
    utl::teeStringBegin
    read_spef $work/typical.spef
    set warnings [regexp -all -line {^\[WARNING STA-\d+\]} [utl::teeStringEnd]]
    set parasitics [expr {$warnings ? "incomplete" : "extracted"}]
} else {
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
    set parasitics estimated
}
puts "parasitics: $parasitics"

# Propagate the functional clocks
set ::clock_tree_built 1
read_sdc constraints/ibf_func.sdc

# Annotate the activity and report
read_saif -scope ibf_power_tb/bench/dut $work/$run.saif
report_activity_annotation > $work/${run}_annotation.txt
report_power -digits 5 > $work/${run}_power.txt
report_power -digits 5 -format json > $work/${run}_power.json
set out [open $work/${run}_parasitics.txt w]
puts $out $parasitics
close $out
set out [open $work/${run}_core_period.txt w]
puts $out [get_property [get_clocks core_clk] period]
close $out
puts "wrote $work/${run}_power.json"
