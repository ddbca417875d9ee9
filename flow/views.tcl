# Hand-off views of ibf at one corner

# Load only this corner's Liberty
# With several corners in one session, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set_thread_count 8
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db build/flow/final.odb
read_spef build/flow/final.$corner.spef
set ::clock_tree_built 1
read_sdc constraints/ibf_func.sdc

# Drop the port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the ports are driven ideally here and the top adds its own.
set_drive 0 [all_inputs]

set views build/flow/views
file mkdir $views
write_timing_model -library_name ibf_$corner -cell_name ibf $views/ibf_$corner.lib
file copy -force build/flow/final.$corner.spef $views/ibf_$corner.spef
puts "views: wrote $views/ibf_$corner.lib and ibf_$corner.spef"

# Corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ibf.lef
    file copy -force build/flow/final.v $views/ibf.v
    file copy -force build/flow/final.gds $views/ibf.gds
    foreach sdc [glob constraints/*.sdc] {
        file copy -force $sdc $views/[file tail $sdc]
    }
    puts "views: wrote $views/ibf.lef, ibf.v, ibf.gds and the constraints of both modes"
}
