# Final layout at one corner

set corner $::env(CORNER)
set flow [expr {[info exists ::env(VIEWS_IN)] ? $::env(VIEWS_IN) : "build/flow"}]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/flow/views"}]
set work ${views}_work
file mkdir $views $work
set_thread_count 8

# Load only this corner's Liberty
# With several corners in one session, the fast view would get the slow
# clock-to-output and hide hold misses at the top. Port budgets are also
# placed as the sign-off places them, one corner a session.
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Layout and its parasitics, or the hand-off netlist alone
if {[info exists netlist]} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_verilog $netlist
    link_design ibf
} else {
    read_db $flow/final.odb
    read_spef $flow/final.$corner.spef
}
set ::clock_tree_built 1
