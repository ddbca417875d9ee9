# Budget paths of the final layout at one corner

source flow/views_corner.tcl
source flow/views_budgets.tcl
read_sdc constraints/ibf_func.sdc

# Report the port paths as the sign-off times them
foreach {direction port} [list input $::env(INPUT_PORT) output $::env(OUTPUT_PORT)] {
    foreach side {max min} {
        set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
        set end [lindex [find_timing_paths $from_to [get_ports $port] -path_delay $side -group_path_count 1] 0]
        set slack [expr {[$end slack] * 1e9}]
        puts [format "path %s %s %s delay %.4f slack %.4f" $direction $port $side \
            [timer_budget $port $direction $side] $slack]
    }
}
