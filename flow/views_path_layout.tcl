# Port paths of the final layout at one corner

# Write the worst slack of every port path, one row a port, check, clock and edge
# The edge is the transition at the port, which selects the rise or fall
# table of the Liberty arc.
proc write_port_paths {file} {
    set rows {}
    foreach direction {input output} {
        set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
        set from_to [expr {$direction eq "input" ? "from" : "to"}]
        foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
            foreach edge {rise fall} {
                set worst {}
                foreach end [find_timing_paths -${edge}_$from_to [get_ports $port] -path_delay min_max -group_path_count 1] {
                    if {[$end is_unconstrained]} continue
                    set clock [$end target_clk]
                    set clock [expr {$clock eq "NULL" ? "-" : [sta::get_name $clock]}]
                    set key [list $port $direction [$end min_max] $clock $edge]
                    set slack [expr {[$end slack] * 1e9}]
                    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
                        dict set worst $key [list [$end check_role] $slack]
                    }
                }
                dict for {key value} $worst {
                    lappend rows [join [list {*}$key [lindex $value 0] [format %.6f [lindex $value 1]]] "\t"]
                }
            }
        }
    }
    set out [open $file w]
    puts $out [join {port direction side clock edge role slack_ns} "\t"]
    puts $out [join $rows "\n"]
    close $out
    puts "port paths: [llength $rows] rows in $file"
}

# Only the procedure when sourced by another script
if {[info exists port_paths_proc_only]} {
    return
}

# Time the layout with the hand-off constraints and their port drivers
source flow/views_corner.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc $views/ibf_${mode}_$corner.sdc
write_port_paths $::env(PORT_PATHS)
