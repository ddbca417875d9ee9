# Hand-off views of ibf at one corner

source flow/views_corner.tcl

# Read the constraints without their port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, and set_drive 0 leaves a driving cell in place, so the drivers are
# skipped here. The port paths are timed with them in a session of their own.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/ibf_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Write the model, unfolded where LIBERTY_FOLD is off
# write_timing_model sets the derates aside and folds the clock latency, at
# zero slew on the clock port, into every check, so the unfolded model is
# optimistic at most ports. With LIBERTY_FOLD=off the Liberty is the
# release 1.0 one.
set fold [expr {![info exists ::env(LIBERTY_FOLD)] || $::env(LIBERTY_FOLD) ne "off"}]
set unfolded [expr {$fold ? "$work/ibf_${corner}_unfolded.lib" : "$views/ibf_$corner.lib"}]
write_timing_model -library_name ibf_$corner -cell_name ibf $unfolded
file copy -force $flow/final.$corner.spef $views/ibf_$corner.spef

if {$fold} {
    set handoff $views/ibf_func_$corner.sdc
    if {![file exists $handoff]} {
        error "views: $handoff is missing, write the hand-off constraints before the Liberty"
    }

    # Time every port path of the layout with the hand-off constraints
    # The budgets of this session were placed without the port drivers,
    # which moves the mean clock arrival at the port registers (13 ps on
    # rf_clk at the slow corner of run r20). The layout is timed as a top
    # and make views-liberty time it, with the hand-off file and its drivers.
    set ::env(CORNER) $corner
    set ::env(VIEWS_IN) $flow
    set ::env(VIEWS_OUT) $views
    set ::env(MODE) func
    set ::env(PORT_PATHS) $work/liberty_fold_layout_$corner.tsv
    exec openroad -no_init -exit flow/views_path_layout.tcl >& $work/liberty_fold_layout_$corner.log

    # Time the same paths through the unfolded model in a top
    set ::env(CORNER) $corner
    set ::env(VIEWS_OUT) $views
    set ::env(LIBERTY) $unfolded
    set ::env(NETLIST) $flow/final.v
    set ::env(PORT_PATHS) $work/liberty_fold_model_$corner.tsv
    exec sta -no_init -exit flow/views_path_model.tcl >& $work/liberty_fold_model_$corner.log

    # Shift each arc by the slack the model gains over the layout
    # The setup view is read for max analysis and the hold view for min.
    foreach {side liberty name} [list max $views/ibf_$corner.lib ibf_$corner min $views/ibf_${corner}_min.lib ibf_${corner}_min] {
        puts [exec python3 flow/views_liberty_fold.py --liberty $unfolded --side $side --library-name $name \
            --layout $work/liberty_fold_layout_$corner.tsv --model $work/liberty_fold_model_$corner.tsv \
            --sdc $handoff --out $liberty]
    }
    puts "views: wrote $views/ibf_$corner.lib, ibf_${corner}_min.lib and ibf_$corner.spef"
} else {
    puts "views: wrote $views/ibf_$corner.lib, unfolded, and ibf_$corner.spef"
}

# Corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ibf.lef
    file copy -force $flow/final.v $views/ibf.v
    file copy -force $flow/final.gds $views/ibf.gds
    puts "views: wrote $views/ibf.lef, ibf.v and ibf.gds"
}
