# Readback of the hand-off constraints on the hand-off netlist

set mode $::env(MODE)
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/flow/views"}]
set netlist $views/ibf.v
source flow/views_corner.tcl
source flow/views_budgets.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/ibf_${mode}_$corner.sdc"}]
set label "$mode $corner"
set failures 0

# Check that the file is plain SDC
# A top's tools read it as it is, so every statement must be an SDC command
# with literal values: no variable, condition or procedure.
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_load
    set_driving_cell set_input_transition set_timing_derate set_max_transition set_max_capacitance
    set_max_fanout set_disable_timing set_clock_sense set_sense set_units
}
set object_commands {list get_ports get_clocks get_pins get_cells get_nets all_inputs all_outputs all_registers all_clocks}
set in [open $sdc]
set text [read $in]
close $in
set statement ""
set number 0
set plain_failures 0
foreach line [split $text "\n"] {
    incr number
    if {$statement eq ""} {
        set first_line $number
    }
    if {[regexp {\\$} $line]} {
        append statement [string range $line 0 end-1] " "
        continue
    }
    append statement $line
    set statement [string trim $statement]
    if {$statement ne "" && ![string match "#*" $statement]} {
        set command [lindex [split $statement] 0]
        set unknown {}
        foreach {match name} [regexp -all -inline {\[([A-Za-z_]\w*)[\s\]]} $statement] {
            if {$name ni $object_commands} {
                lappend unknown $name
            }
        }
        if {$command ni $sdc_commands || [string first "\$" $statement] >= 0 || [llength $unknown]} {
            puts "$label: FAIL line $first_line of [file tail $sdc] is not plain SDC: [string range $statement 0 79]"
            incr plain_failures
        }
    }
    set statement ""
}
if {$plain_failures} {
    incr failures
} else {
    puts "$label: [file tail $sdc] is plain SDC"
}

# Read the constraints and keep the messages
utl::teeStringBegin
set read_error [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$read_error} {
    puts "$label: FAIL reading $sdc: $message"
    incr failures
}
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
puts "$label: [llength $warnings] warnings while reading [file tail $sdc]"
if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
    incr failures
}

# Every endpoint constrained, every register clocked
set messages [string trim [sta::redirect_string_begin; check_setup -verbose; sta::redirect_string_end]]
if {$messages ne ""} {
    set lines [split $messages "\n"]
    puts [join [lrange $lines 0 20] "\n"]
    puts "$label: FAIL check_setup is not clean ([llength $lines] lines)"
    incr failures
} else {
    puts "$label: check_setup is clean"
}

# Paths that no constraint covers
set count 0
foreach path [find_timing_paths -unconstrained -path_delay min_max -group_path_count 20 -endpoint_path_count 1] {
    if {[sta::PathEnd_is_unconstrained $path]} { incr count }
}
puts "$label: $count unconstrained paths in the first 20 reported"
if {$count} {
    report_checks -unconstrained -group_path_count 5 -format end
    incr failures
}

# Compare every port delay with the layout's budget at this corner
set expected {}
set in [open $work/budgets_${mode}_$corner.tsv]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] port direction clock side declared timer
    if {$timer ne "-" && abs($timer - $declared) > 1e-4} {
        puts "$label: FAIL layout budget of $port $side: written $declared ns, timed $timer ns"
        incr failures
    }
    dict set expected [list $port $direction $clock $side] $declared
}
close $in
set rows [port_budgets $work/ibf_${mode}_$corner.readback.sdc]
write_budgets $rows $work/readback_${mode}_$corner.tsv
set found {}
set mismatches 0
foreach row $rows {
    lassign $row port direction clock side declared timer
    set key [list $port $direction $clock $side]
    dict set found $key $declared
    if {![dict exists $expected $key]} {
        puts "$label: FAIL $direction delay of $port ($clock, $side) is not in the layout's constraints"
        incr mismatches
    } elseif {abs($declared - [dict get $expected $key]) > 1e-4} {
        puts [format "%s: FAIL %s delay of %s (%s, %s) is %.4f ns, the layout's budget %.4f ns" \
            $label $direction $port $clock $side $declared [dict get $expected $key]]
        incr mismatches
    } elseif {$timer ne "-" && abs($timer - $declared) > 1e-4} {
        puts [format "%s: FAIL %s delay of %s (%s, %s) is %.4f ns as read, %.4f ns as timed" \
            $label $direction $port $clock $side $declared $timer]
        incr mismatches
    }
}
foreach key [dict keys $expected] {
    if {![dict exists $found $key]} {
        lassign $key port direction clock side
        puts "$label: FAIL $direction delay of $port ($clock, $side) is missing"
        incr mismatches
    }
}
puts "$label: [llength $rows] port delays read back, [dict size $expected] in the layout's constraints, $mismatches mismatched"
if {$mismatches} {
    incr failures
}

if {$failures} {
    error "$label: $failures readback check(s) failed"
}
puts "$label: PASS"
