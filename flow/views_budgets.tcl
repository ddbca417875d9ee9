# Port budgets as the timer sees them

# Clock latency at a reference pin, in ns
proc reference_latency {pin clock side} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
        error "no clock arrival at reference pin $pin"
    }
    return [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
}

# Every port delay in the session, one row a port, clock and side
# Each row holds the delay against the clock's ideal edge, as written, and
# the same delay taken from the port's worst path, or "-" without one.
proc port_budgets {file} {
    write_sdc -no_timestamp $file
    sta::worst_slack_cmd max
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]( -min| -max)? -add_delay( -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{([^\}]+)\}\]$}
    set rows {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp $pattern $line -> direction value clock sides -> reference port]} {
            error "unparsed port delay: $line"
        }
        set sides [expr {$sides eq "" ? {min max} : [string trim $sides " -"]}]
        foreach side $sides {
            set latency [expr {$reference eq "" ? 0.0 : [reference_latency $reference $clock $side]}]
            set declared [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
            lappend rows [list $port $direction $clock $side $declared [timer_budget $port $direction $side]]
        }
    }
    close $in
    return $rows
}

# Delay of the port's worst path against the clock's ideal edge, in ns
proc timer_budget {port direction side} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
        if {![llength $ends]} { return "-" }
        set start [sta::Path_start_path [[lindex $ends 0] path]]
        return [expr {[$start arrival] * 1e9}]
    }
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    if {![llength $ends] || ![[lindex $ends 0] is_output_delay]} { return "-" }
    # The margin of a hold check is the negated output delay.
    set end [lindex $ends 0]
    set margin [expr {$side eq "max" ? [$end margin] : -[$end margin]}]
    return [expr {($margin - [$end target_clk_delay]) * 1e9}]
}

# Write the rows as a table
proc write_budgets {rows file} {
    set out [open $file w]
    puts $out [join {port direction clock side declared_ns timer_ns} "\t"]
    foreach row [lsort -index 0 $rows] {
        lassign $row port direction clock side declared timer
        set timer [expr {$timer eq "-" ? "-" : [format %.6f $timer]}]
        puts $out [join [list $port $direction $clock $side [format %.6f $declared] $timer] "\t"]
    }
    close $out
}
