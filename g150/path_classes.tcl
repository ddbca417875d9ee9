# Setup slack by path class

source flow/kit.tcl
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/$stage.odb"}]
read_db $database

# Extracted parasitics where the stage has them, else placement estimates
set spef [file rootname $database]
if {[file exists $spef.slow.spef]} {
    set ::clock_tree_built 1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef.$corner.spef
    }
    set parasitics "extracted parasitics"
} else {
    set ::clock_tree_built [expr {$stage ne "placed"}]
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
read_sdc constraints/ibf_$mode.sdc
if {[llength [info commands check_core_period]] == 0} { source flow/period_check.tcl }
check_core_period $mode

# Class of a path from its end points and clocks
proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_full_name $launch] ne [get_full_name $capture]} {
        return crossing
    }
    if {[regexp {u_gate_[a-z]+\.(enable_q|u_gate\.u_cell)} $end] || [regexp {/GATE$} $end]} {
        return gate_enable
    }
    if {[regexp {u_macro/} $start] || [regexp {u_macro/} $end]} {
        return sram
    }
    if {[regexp {u_lane\.(operand_q|coefficient_q)} $start] && [regexp {u_lane\.} $end]} {
        return mac_lane
    }
    if {[regexp {\.dumps\[} $start] && [regexp {bank_q} $end]} {
        return dumps_bank
    }
    if {[regexp {^u_mac_array} $end]} {
        return mac_other
    }
    return other
}

# Histogram of the worst slack of each endpoint
set classes {mac_lane dumps_bank mac_other gate_enable sram crossing other}
set edges {0.0 0.1 0.2 0.3 0.5 1.0}
set out [open build/flow/reports/${stage}_classes_$mode.txt w]
puts $out "Setup slack by path class after $stage, mode $mode, $parasitics"
puts $out "core_clk period [format %.3f [get_property [get_clocks core_clk] period]] ns\n"
foreach corner {slow fast} {
    foreach class $classes {
        dict set count $class [lrepeat [expr {[llength $edges] + 1}] 0]
        dict set worst $class ""
    }
    set paths [find_timing_paths -scenes $corner -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [lindex $edges end] -sort_by_slack]
    foreach path $paths {
        set slack [expr {[$path slack] * 1e9}]
        set class [path_class $path]
        set bin 0
        foreach edge $edges {
            if {$slack < $edge} break
            incr bin
        }
        dict set count $class [lreplace [dict get $count $class] $bin $bin [expr {[lindex [dict get $count $class] $bin] + 1}]]
        if {[dict get $worst $class] eq ""} {
            dict set worst $class [format "%.3f" $slack]
        }
    }
    puts $out "$corner corner, endpoints below [lindex $edges end] ns of setup slack"
    set header [format "%-12s %8s" class worst]
    set previous "<"
    foreach edge $edges {
        append header [format " %9s" "$previous$edge"]
        set previous "$edge-"
    }
    puts $out $header
    foreach class $classes {
        set line [format "%-12s %8s" $class [dict get $worst $class]]
        foreach value [lrange [dict get $count $class] 0 end-1] {
            append line [format " %9d" $value]
        }
        puts $out $line
        puts "$stage $mode $corner $class: worst [dict get $worst $class], [lindex [dict get $count $class] 0] failing"
    }
    puts $out ""
}
close $out
