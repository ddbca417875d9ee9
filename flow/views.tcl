# Hand-off views of ibf at one corner

source flow/views_corner.tcl

# Read the constraints without their port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, and set_drive 0 leaves a driving cell in place, so the drivers are
# never set here and the top adds its own.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/ibf_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

write_timing_model -library_name ibf_$corner -cell_name ibf $views/ibf_$corner.lib
file copy -force $flow/final.$corner.spef $views/ibf_$corner.spef
puts "views: wrote $views/ibf_$corner.lib and ibf_$corner.spef"

# Corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ibf.lef
    file copy -force $flow/final.v $views/ibf.v
    file copy -force $flow/final.gds $views/ibf.gds
    puts "views: wrote $views/ibf.lef, ibf.v and ibf.gds"
}
