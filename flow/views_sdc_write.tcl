# Hand-off constraints of one mode, a file a corner

set mode $::env(MODE)
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/flow/views"}]
set work ${views}_work
set corners {slow fast}

# Read a budget table into a dict keyed by port, direction, clock and side
proc read_budgets {file} {
    set budgets {}
    set in [open $file]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] port direction clock side declared
        dict set budgets [list $port $direction $clock $side] $declared
    }
    close $in
    return $budgets
}

# Split the written constraints into their other lines and the place of the port delays
proc other_lines {file} {
    set lines {}
    set first -1
    set in [open $file]
    while {[gets $in line] >= 0 && ![regexp {^current_design } $line]} {}
    lappend lines $line
    while {[gets $in line] >= 0} {
        if {![regexp {^set_(input|output)_delay } $line]} {
            lappend lines $line
        } elseif {$first < 0} {
            set first [llength $lines]
        }
    }
    close $in
    return [list $first $lines]
}

# Check that the corners differ only in their port delays
foreach corner $corners {
    dict set budgets $corner [read_budgets $work/budgets_${mode}_$corner.tsv]
    dict set others $corner [other_lines $work/ibf_${mode}_$corner.written.sdc]
}
lassign [dict get $others slow] first lines
if {[lindex $lines 0] ne "current_design ibf" || $first < 0} {
    error "$mode: no design or no port delays in the written constraints"
}
if {[dict get $others slow] ne [dict get $others fast]} {
    error "$mode: the slow and fast constraints differ outside the port delays"
}
set keys [lsort [dict keys [dict get $budgets slow]]]
if {$keys ne [lsort [dict keys [dict get $budgets fast]]]} {
    error "$mode: the slow and fast constraints delay different ports"
}

# Count the clocks of each port and side
# A second clock on the same port and side must add to the first.
set clocks {}
foreach key $keys {
    lassign $key port direction clock side
    dict lappend clocks [list $port $side] $clock
}

# Port delays of one corner against the ideal clock edge
proc delay_lines {budgets keys clocks} {
    set lines {}
    foreach key $keys {
        lassign $key port direction clock side
        set add [expr {[llength [dict get $clocks [list $port $side]]] > 1 ? " -add_delay" : ""}]
        lappend lines [format "set_%s_delay -clock \[get_clocks {%s}\] -%s%s %.4f \[get_ports {%s}\]" \
            $direction $clock $side $add [dict get $budgets $key] $port]
    }
    return $lines
}

# Write one plain file a corner
set titles {slow "slow corner (1.08 V, 125 C)" fast "fast corner (1.32 V, -40 C)"}
foreach corner $corners {
    set sdc $views/ibf_${mode}_$corner.sdc
    set out [open $sdc w]
    puts $out "# ibf hand-off constraints, $mode mode, [dict get $titles $corner]
#
# Written by flow/views_sdc_write.tcl from constraints/ibf_$mode.sdc on the
# final layout. The project's port budgets count from the mean clock arrival
# at the port registers, which moves with the corner, so every port delay
# here is a plain number against the ideal clock edge at the port, valid at
# this corner only.
"
    puts $out [join [lrange $lines 0 [expr {$first - 1}]] "\n"]
    puts $out "# Port delays"
    puts $out [join [delay_lines [dict get $budgets $corner] $keys $clocks] "\n"]
    puts $out [join [lrange $lines $first end] "\n"]
    close $out
    puts "views: wrote $sdc, [llength $keys] port delays"
}
