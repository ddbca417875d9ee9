# Synthesis of ibf

yosys -import

set top ibf
set out build/flow
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
set stat_libs [list -liberty $cell_lib]
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    lappend stat_libs -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Keep gates, scan flops and delay cells out of logic mapping
# Scan flops come from scan_replace and delay cells from hold repair, and
# sg13g2_dfrbp_2 has no scan twin.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dly*} {
    lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

# Read RTL
set includes {}
foreach dir $::env(RTL_INCLUDES) { lappend includes -I $dir }
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$includes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten
synth -top $top -flatten -run :coarse
yosys proc
yosys flatten

# Keep the copies of equal registers that the plan places apart
# The four lane groups run the same pipeline control, and the regional gates
# of the sequencer and the crossing buffers load the same enable. Merged,
# one register would drive the twelve lanes across the array, and one gate
# region would lose its own enable register beside its gate.
set copies {w:u_mac_array.g_group*.u_group.*_q w:*.g_lane*.* %d w:u_gate_*.enable_q %u %ci1 t:$dff t:$adff t:$aldff %u %u %i}
tee -o $out/reports/synth_kept.txt select -list {*}$copies
setattr -set keep 1 {*}$copies
synth -top $top -flatten -run coarse:fine
synth -top $top -run fine:check -noabc
opt -purge

# Registers with a synchronous reset over an enable load on their reset too
# clockgate leaves such a register ungated, since its enable alone does not
# hold it. As an enable register whose enable includes the reset, it can
# share a gate with the registers of the same enable and reset.
techmap -map flow/enable_map.v
simplemap
opt_merge
opt_clean

# Infer fine clock gates
# SCE is tied low here and connected to scan_en by connect_scan_enable.tcl.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
opt_clean

# Keep register names
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay, then size for the port load
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $cell_lib {*}$dont_use -constr $out/abc.constr \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
opt_clean -purge

# Report with ABC buffers
tee -q -o $out/reports/synth_stat_buffered.txt stat {*}$stat_libs

# Remove ABC buffers
techmap -map flow/buffer_map.v
opt_clean -purge
splitnets
insbuf -buf sg13g2_buf_1 A X

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# Report and write
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
