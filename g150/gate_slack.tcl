# Gating slack of every regional and fine gate

source flow/kit.tcl
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db build/flow/$stage.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/$stage.$corner.spef
}
read_sdc constraints/ibf_$mode.sdc
check_core_period $mode

# Worst slack into a pin, in ns
proc pin_slack {pin corner side} {
    set paths [find_timing_paths -to $pin -scenes $corner -path_delay $side]
    if {![llength $paths]} { return "" }
    return [format "%.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
}

# Regional enable registers and gates, then every fine gate and clone
set pins {}
foreach pin [get_pins -quiet {u_gate_*.enable_q*/D}] { lappend pins regional_enable $pin }
foreach pin [get_pins -quiet {u_gate_*.u_gate.u_cell/GATE}] { lappend pins regional_gate $pin }
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [regexp {^u_gate_} [$inst getName]]} continue
    lappend pins fine_gate [get_pins [$inst getName]/GATE]
}

set out [open build/flow/reports/${stage}_gate_slack_$mode.tsv w]
puts $out [join {kind pin setup_slow hold_slow setup_fast hold_fast} "\t"]
foreach {kind pin} $pins {
    set row [list $kind [get_full_name $pin]]
    foreach corner {slow fast} {
        lappend row [pin_slack $pin $corner max] [pin_slack $pin $corner min]
    }
    puts $out [join $row "\t"]
    lappend rows($kind) $row
}
close $out

# Worst of each kind
foreach kind {regional_enable regional_gate fine_gate} {
    if {![info exists rows($kind)]} {
        puts "$stage $mode $kind: none found"
        exit 1
    }
    set line "$stage $mode $kind: [llength $rows($kind)] pins, worst"
    foreach column {2 3 4 5} label {"setup slow" "hold slow" "setup fast" "hold fast"} {
        set values [lsearch -all -inline -not [lmap row $rows($kind) {lindex $row $column}] ""]
        append line [format " %s %s," $label [expr {[llength $values] ? [format %.3f [tcl::mathfunc::min {*}$values]] : "-"}]]
    }
    puts [string trimright $line ","]
}
