# Equivalence of a layout netlist with a synthesized netlist

yosys -import
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set gold $::env(GOLD)
set gate $::env(GATE)
set work $::env(WORK)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 3600}]
file mkdir $work
foreach file [list $gold $gate] {
    if {![file exists $file]} { error "equiv: no netlist $file" }
}
puts "equiv: $gate against $gold"

# Read the cell functions and the SRAMs as black boxes
# The Liberty leaves out the clock gate's latch, so it is modelled here as
# the scan bench models it.
read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog -overwrite tests/scan/sg13g2_slgcp_1.v
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read both netlists
read_verilog $gold
yosys rename ibf gold
read_verilog $gate
yosys rename ibf gate

# Hold scan off and leave the chain outputs out
# This is sign-off's [[inserted]] setting, so the chains are compared in
# functional mode only. The constants go in ahead of flattening, which
# would otherwise leave the cells' scan pins undriven.
foreach top {gold gate} {
    delete -input $top/w:scan_en $top/w:scan_mode
    delete -output $top/w:scan_out
    yosys cd $top
    connect -set scan_en 1'b0
    connect -set scan_mode 1'b0
    yosys cd
}
yosys proc
flatten
tee -q -o $work/check.txt check
set in [open $work/check.txt]
set undriven [regexp -all {has no driver} [read $in]]
close $in
if {$undriven} { error "equiv: $undriven undriven wires, listed in $work/check.txt" }

# Turn each SRAM into inputs for its outputs and outputs for its inputs
expose -evert gold/t:RM_* gate/t:RM_*

# Model every clock, gate latch and reset on one global clock
clk2fflogic
opt_clean

# Build the miter from zero start states
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -zero -init
opt_clean
tee -q -o $work/miter_stat.txt stat
write_aiger -zinit $work/miter.aig

# Prove that the miter output never rises
puts "equiv: proving with ABC, at most $limit s"
set started [clock seconds]
catch {exec timeout [expr {$limit + 60}] yosys-abc -c "read_aiger $work/miter.aig; strash; dprove -T $limit -v" > $work/abc.log 2>@1}
set in [open $work/abc.log]
set text [read $in]
close $in
puts "equiv: ABC finished in [expr {[clock seconds] - $started}] s"
if {[regexp -line {^Networks are equivalent.*$} $text line]} {
    puts "equiv: PROVEN, $line"
} else {
    if {[regexp -line {^Networks are not equivalent.*$} $text]} {
        set line "ABC found a difference"
        regexp -line {^Output \d+ of miter .* was asserted in frame \d+.*$} $text line
        puts "equiv: NOT EQUIVALENT, $line"
    } else {
        puts "equiv: NOT PROVEN, ABC gave no verdict in $limit s, see $work/abc.log"
    }
    error "equiv: $gate does not match $gold"
}
