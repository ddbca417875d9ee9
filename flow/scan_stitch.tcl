# Scan chain stitching

set block [ord::get_db_block]
set reports build/flow/reports
file mkdir $reports

# Clock port, regional gate and inversions behind a clock pin
proc trace_clock {iterm} {
    set region ""
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $region $inversions]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL"} break
        switch -glob -- [[$driver getMaster] getName] {
            sg13g2_slgcp_* {
                regexp {^u_gate_(\w+)\.u_gate\.u_cell$} [$driver getName] -> region
                set net [[$driver findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$driver findITerm A] getNet]
            }
            sg13g2_inv_* {
                incr inversions
                set net [[$driver findITerm A] getNet]
            }
            default {
                return [list cell:[[$driver getMaster] getName] $region $inversions]
            }
        }
    }
    return [list none $region $inversions]
}

# Position along a Hilbert curve over the die
proc hilbert_index {x y bits} {
    set last [expr {(1 << $bits) - 1}]
    set index 0
    for {set side [expr {1 << ($bits - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set right [expr {($x & $side) > 0}]
        set up [expr {($y & $side) > 0}]
        set index [expr {$index + $side * $side * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$last - $x}]
                set y [expr {$last - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Sort the flops by clock domain and region
set die [$block getDieArea]
set die_size [expr {max([$die dx], [$die dy])}]
set bits 10
set flop_count 0
set falling {}
set strays {}
set flop_region {}
set members {}
set region_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    incr flop_count
    lassign [trace_clock [$inst findITerm CLK]] port region inversions
    if {$inversions % 2} {
        lappend falling [$inst getName]
        continue
    }
    if {$port ni {core_clk rf_clk pclk}} {
        lappend strays "[$inst getName] ($port)"
        continue
    }
    if {$region eq ""} { set region $port }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * ((1 << $bits) - 1) / $die_size}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) * ((1 << $bits) - 1) / $die_size}]
    dict set flop_region $inst $region
    dict lappend members $port $region
    dict lappend region_flops $region [list [hilbert_index $x $y $bits] $inst $x $y]
}
puts "scan: $flop_count scan flops, [llength $falling] on the falling edge, [llength $strays] outside the three clocks"
if {[llength $falling] || [llength $strays]} {
    error "scan: cannot chain [join [concat $falling $strays] {, }]"
}
puts "scan: flops by region: [join [lmap region [lsort [dict keys $region_flops]] {string cat $region " " [llength [dict get $region_flops $region]]}] {, }]"

# Pair each synchronizer first stage with the flop it feeds
# The second stage follows the first in the chain, so the first stage drives
# nothing beyond its own synchronizer and never ends a chain.
set follower {}
set first_stages {}
foreach region [dict keys $region_flops] {
    foreach entry [dict get $region_flops $region] {
        set inst [lindex $entry 1]
        if {![string match *.stage1* [$inst getName]]} continue
        dict set first_stages $inst 1
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $flop_region $next]
                && [dict get $flop_region $next] eq $region} {
                dict set follower $inst $next
            }
        }
    }
}
set followers [dict values $follower]
puts "scan: [dict size $first_stages] synchronizer first stages, [dict size $follower] paired with their second stage"

# Chain ends over regions of these sizes
# A cut moves to a region boundary up to snap flops away.
proc chain_ends {sizes count snap} {
    set total [tcl::mathop::+ {*}$sizes]
    set boundaries {}
    set sum 0
    foreach size [lrange $sizes 0 end-1] {
        incr sum $size
        lappend boundaries $sum
    }
    set ends {}
    set start 0
    for {set remaining $count} {$remaining > 1} {incr remaining -1} {
        set end [expr {$start + round(double($total - $start) / $remaining)}]
        foreach boundary $boundaries {
            if {abs($boundary - $end) <= $snap} { set end $boundary }
        }
        lappend ends $end
        set start $end
    }
    lappend ends $total
    set hops 0
    foreach boundary $boundaries {
        if {$boundary ni $ends} { incr hops }
    }
    return [list $ends $hops]
}

# A flop whose reset pin is driven by logic, not by a tie cell
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
        }
    }
    return [llength [[$pin getNet] getBTerms]]
}

# A flop that may end a chain: one with a reset, and no synchronizer stage
proc chain_end_candidate {inst} {
    global first_stages followers
    return [expr {![dict exists $first_stages $inst] && $inst ni $followers && [has_reset $inst]}]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

# Order the regions of each domain
# Of the region orders with the fewest hops, the first one after sorting by
# centre along the curve is kept. Flops within a region follow the curve.
set snap 20
set chains {}
foreach {port indices} {core_clk {0 1 2 3 4 5} rf_clk {6} pclk {7}} {
    set regions {}
    foreach region [lsort -unique [dict get $members $port]] {
        set entries [dict get $region_flops $region]
        set x [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] / [llength $entries])}]
        lappend regions [list [hilbert_index $x $y $bits] $region]
    }
    set regions [lmap item [lsort -integer -index 0 $regions] {lindex $item 1}]
    set best {}
    foreach candidate [permutations $regions] {
        set sizes [lmap region $candidate {llength [dict get $region_flops $region]}]
        lassign [chain_ends $sizes [llength $indices] $snap] ends hops
        if {$best eq "" || $hops < [lindex $best 2]} { set best [list $candidate $ends $hops] }
    }
    lassign $best regions ends

    # Flops in chain order, each second stage behind its first
    set order {}
    foreach region $regions {
        foreach entry [lsort -integer -index 0 [dict get $region_flops $region]] {
            set inst [lindex $entry 1]
            if {$inst in $followers} continue
            lappend order $inst
            if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
        }
    }

    # Split into chains
    set start 0
    foreach index $indices end $ends {
        # Keep each synchronizer pair in one chain
        while {$end < [llength $order] && [dict exists $follower [lindex $order $end-1]]} { incr end }

        # A chain of datapath flops only borrows the next flop with a reset
        # from later in the order, which shortens the next chain by one.
        set found 0
        foreach inst [lrange $order $start $end-1] {
            if {[chain_end_candidate $inst]} { set found 1; break }
        }
        if {!$found} {
            for {set next $end} {$next < [llength $order]} {incr next} {
                if {[chain_end_candidate [lindex $order $next]]} break
            }
            if {$next == [llength $order]} { error "scan: chain $index has no flop with a reset to end on" }
            set borrowed [lindex $order $next]
            set order [linsert [lreplace $order $next $next] $end $borrowed]
            incr end
            puts "scan: chain $index ends on [$borrowed getName], taken from later in the order"
        }
        set chain [lrange $order $start $end-1]

        # End the chain on the last flop with a reset
        # scan_out then reads 0 after reset rather than a datapath flop's
        # unknown. Synchronizer stages stay where they are, so a first stage
        # never ends a chain and keeps its second stage behind it.
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && ![chain_end_candidate [lindex $chain $last]]} { incr last -1 }
        if {$last < 0} { error "scan: chain $index has no flop with a reset to end on" }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        dict set chains $index [dict create domain $port flops $chain]
        set start $end
    }
}

# Stitch
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index flops]

    # Connect the scan input to the first flop
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set data [[lindex $chain 0] findITerm SCD]
    $data disconnect
    $data connect $net
    set pin [$scan_in getBBox]
    set location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets "scan_in\[$index\]"] -location $location -buffer_name scan_in_${index}_buffer

    # Connect each flop to the one before it
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set data [[lindex $chain $position] findITerm SCD]
        $data disconnect
        $data connect [[[lindex $chain $position-1] findITerm Q] getNet]
    }

    # Drive the output buffer from the last flop and remove its tie cell
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set buffer NULL
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$index\] is not driven by a buffer"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect [[[lindex $chain end] findITerm Q] getNet]
    if {$old ne "NULL"} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $old
        }
    }
}

# Count region hops and the flop-to-flop distance
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index flops]
    set regions [list [dict get $flop_region [lindex $chain 0]]]
    set distance 0
    set previous [[lindex $chain 0] getLocation]
    foreach inst [lrange $chain 1 end] {
        set region [dict get $flop_region $inst]
        if {$region ne [lindex $regions end]} { lappend regions $region }
        set location [$inst getLocation]
        set distance [expr {$distance + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        set previous $location
    }
    dict set chains $index regions $regions
    dict set chains $index hops [expr {[llength $regions] - 1}]
    dict set chains $index wire [expr {round([ord::dbu_to_microns $distance])}]
}

# Write the chain report
proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set text [open $reports/scan_chains.txt w]
puts $text [format "%-5s %-8s %6s %4s %8s  %-24s %s" chain domain length hops wire_um regions "first and last flop"]
set items {}
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index flops]
    set names [lmap inst $chain {$inst getName}]
    set domain [dict get $chains $index domain]
    set regions [dict get $chains $index regions]
    set hops [dict get $chains $index hops]
    set wire [dict get $chains $index wire]
    puts $text [format "%-5d %-8s %6d %4d %8d  %-24s %s" $index $domain [llength $chain] $hops $wire [join $regions ,] [lindex $names 0]]
    puts $text [format "%63s %s" "" [lindex $names end]]
    lappend items [join [list \
        "{\"chain\": $index" \
        "\"scan_in\": [quote scan_in\[$index\]]" \
        "\"scan_out\": [quote scan_out\[$index\]]" \
        "\"domain\": [quote $domain]" \
        "\"length\": [llength $chain]" \
        "\"hops\": $hops" \
        "\"flop_to_flop_um\": $wire" \
        "\"regions\": \[[join [lmap region $regions {quote $region}] {, }]\]" \
        "\"ends_on_first_stage\": [expr {[dict exists $first_stages [lindex $chain end]] ? "true" : "false"}]" \
        "\"flops\": \[[join [lmap name $names {quote $name}] {, }]\]}"] ", "]
    puts "scan: chain $index on $domain, [llength $chain] flops, $hops region hops ([join $regions { > }]), $wire um flop to flop"
}
close $text
set json [open $reports/scan_chains.json w]
puts $json "{\n  \"scan_flops\": $flop_count,\n  \"falling_edge_flops\": [llength $falling],\n  \"chains\": \[\n    [join $items ",\n    "]\n  \]\n}"
close $json
puts "scan: wrote $reports/scan_chains.txt and scan_chains.json"
