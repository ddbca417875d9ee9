# Timing of the F-1 ECO in one mode

source flow/kit.tcl
source flow/clock_query.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
set reports $::env(REPORTS)
set stage $::env(STAGE)
set mode $::env(MODE)
file mkdir $reports
read_db $database
set ::clock_tree_built 1

# Read the extracted parasitics of both corners
foreach corner {slow fast} {
    if {![file exists $parasitics.$corner.spef]} {
        error "no parasitics $parasitics.$corner.spef"
    }
    read_spef -corner $corner $parasitics.$corner.spef
}
read_sdc constraints/ibf_$mode.sdc

puts "$stage, mode $mode, extracted parasitics"
timing_report $reports/${stage}_timing_$mode.txt "Timing after $stage, mode $mode, extracted parasitics"
clock_report $reports/${stage}_clock_$mode.txt "Clock tree after $stage, mode $mode, extracted parasitics"

# Report the paths through the ECO cells
set out [open $reports/${stage}_timing_$mode.txt a]
puts $out "\nPaths through the F-1 cells, worst setup and hold slack (ns)\n"
puts $out [format "%-44s %8s %8s %8s %8s" pin "slow max" "slow min" "fast max" "fast min"]
foreach pin [concat [get_pins -quiet {egress_spare$_DFF_PN0_/D egress_spare$_DFF_PN0_/SCD}] \
        [get_pins -quiet {u_xbuf.egress_count\[5\]$_SDFFE_PP0P_/SCD step_phase2$_DFF_PN0_/D}]] {
    set line [format "%-44s" [get_full_name $pin]]
    foreach corner {slow fast} {
        foreach side {max min} {
            set path [find_timing_paths -to $pin -scenes $corner -path_delay $side]
            append line [format " %8.3f" [expr {[llength $path] ? [[lindex $path 0] slack] * 1e9 : 1e9}]]
        }
    }
    puts $out $line
    puts "$stage $mode [string trim $line]"
}
close $out
