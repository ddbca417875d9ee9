# Clock trunk and tree of ibf

source flow/kit.tcl
source flow/clock_query.tcl
source flow/clock_report.tcl
source flow/clock_balance.tcl
read_db build/flow/placed.odb
read_sdc constraints/ibf_func.sdc
set block [ord::get_db_block]
source flow/clock_tree.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
file mkdir build/flow/reports

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

# Free placement sites, kept clear of the clock cells already placed
set reserved {}
proc legal_site {x y width} {
    global block reserved
    set site_width 0.48
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [um [$box yMin]]
        set low [um [$box xMin]]
        set high [expr {[um [$box xMax]] - $width}]
        if {$high < $low} continue
        set start [expr {$low + round((min(max($x - $width / 2, $low), $high) - $low) / $site_width) * $site_width}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32} {
            set left [expr {$start + $step * $site_width * 8}]
            if {$left < $low || $left > $high} continue
            set clear 1
            foreach taken $reserved {
                lassign $taken taken_x taken_y taken_width
                if {abs($taken_y - $row_y) < 0.01 && $left < $taken_x + $taken_width && $taken_x < $left + $width} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + 1.89 - $y)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $left $row_y [$row getOrient]]
            }
            break
        }
    }
    if {![llength $best]} {
        error "no free site near $x $y"
    }
    lassign $best cost left row_y orientation
    lappend reserved [list $left $row_y $width]
    return [list $left $row_y $orientation]
}

# Put a cell on a free site near a point and fix it there
proc place_clock_cell {inst x y} {
    set width [um [[$inst getMaster] getWidth]]
    lassign [legal_site $x $y $width] left bottom orientation
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus FIRM
    return [list $left $bottom]
}

proc make_buffer {master name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_clock_cell $inst $x $y
    return $inst
}

proc make_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Closest point of a polyline and the length along it
proc project {path x y} {
    set best {}
    set along 0.0
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set fraction [expr {$length > 0 ? (($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / ($length * $length) : 0}]
        set fraction [expr {min(max($fraction, 0.0), 1.0)}]
        set px [expr {$x0 + $fraction * ($x1 - $x0)}]
        set py [expr {$y0 + $fraction * ($y1 - $y0)}]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$along + $fraction * $length}] $px $py]
        }
        set along [expr {$along + $length}]
    }
    return $best
}

# Point at a length along a polyline
proc point_along {path length} {
    set along 0.0
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$along + $segment >= $length || $end eq [lindex $path end]} {
            set fraction [expr {$segment > 0 ? min(1.0, ($length - $along) / $segment) : 0}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set along [expr {$along + $segment}]
    }
}

# Clone the fine clock gates whose registers lie far apart
# A lane group's registers follow the coefficient memories of its three
# lanes, so one enable's registers can span most of the array. Each clone
# takes the same enable, test enable and clock and drives the registers of
# one patch of at most 250 um across, or 16 registers.
# A patch never spans a macro row.
proc split_patches {items} {
    set bands [lsort -unique [lmap item $items {item_band $item}]]
    if {[llength $bands] == 1 && ([llength $items] <= 16 || [items_span $items] <= 250.0)} { return [list $items] }
    return [concat {*}[lmap part [cluster_items $items 2 [llength $items]] {split_patches $part}]]
}
set clones 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_gate_* [$inst getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isOutputSignal]} { lappend items [concat [pin_center $iterm] [list $iterm]] }
    }
    if {![llength $items]} continue
    set patches [split_patches $items]
    foreach patch [lrange $patches 1 end] {
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$clones]
        foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [make_clock_net [$inst getName]_clone_net_$clones]
        [$clone findITerm GCLK] connect $net
        foreach item $patch {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [items_centroid $patch] x y
        $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "fine clock gates cloned for far registers: $clones clones"

# Buffer the test controls
# repair_design leaves nets under case analysis alone, and scan_en reaches
# every scan flop and clock gate. This follows the cloning, so that each
# clone's test enable is counted on its branch.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# Move each fine clock gate to the middle of its own registers
set fine_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_gate_* [$inst getName]]} continue
    set below [clock_leaves [[$inst findITerm GCLK] getNet]]
    if {![llength $below]} continue
    place_clock_cell $inst {*}[centroid $below]
    incr fine_gates
}
puts "fine clock gates placed at their registers: $fine_gates"

# Cell that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}

# Find the regions
# The enable register may reach its gate through an inverter, which moves
# with it.
set regions {mac coef seq xbuf}
foreach region $regions {
    set gate($region) [$block findInst u_gate_$region.u_gate.u_cell]
    set path($region) {}
    set net [[$gate($region) findITerm GATE] getNet]
    while {1} {
        set driver [driver_of $net]
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        lappend path($region) $driver
        set net [[$driver findITerm A] getNet]
    }
    set enable($region) $driver
    set leaves($region) [clock_leaves [[$gate($region) findITerm GCLK] getNet]]
    set center($region) [centroid $leaves($region)]
    puts [format "region %-5s %5d leaves, centroid %7.1f %7.1f, enable register %s" $region \
        [llength $leaves($region)] {*}$center($region) [$enable($region) getName]]
}

# Ungated core_clk loads: synchronizers, front end, link logic, APB core side
set core_net [[$block findBTerm core_clk] getNet]
set ungated {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    set own 0
    foreach region $regions {
        if {$inst eq $gate($region) || $inst eq $enable($region)} { set own 1 }
    }
    if {!$own} { lappend ungated $iterm }
}
puts "ungated core_clk loads: [llength $ungated]"

# Trunk route from the macro rows
# The east arm runs under the north row. The south arm runs down the west
# channel and along the middle of the band between the buffers and the south
# coefficient row.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set halo [[odb::dbDoubleProperty_find $block macro_halo] getValue]
set row_height 3.78
set west_edge 1e9
set north_edge 1e9
set south_band_low 0.0
set south_band_high 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [um [$box xMin]] - $halo)}]
    if {[um [$box yMax]] > $core_top - $halo} {
        set north_edge [expr {min($north_edge, [um [$box yMin]] - $halo)}]
    } elseif {[um [$box yMin]] < $core_bottom + $halo} {
        set south_band_low [expr {max($south_band_low, [um [$box yMax]] + $halo)}]
    } else {
        set south_band_high [expr {min($south_band_high, [um [$box yMin]] - $halo)}]
    }
}
set trunk_x [expr {($core_left + $west_edge) / 2}]
set east_y [expr {$north_edge - 2 * $row_height}]
set south_y [expr {($south_band_low + $south_band_high) / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {$core_top - $row_height / 2}]
set arm_path(east) [list [list $root_x $root_y] [list $trunk_x $east_y] [list $core_right $east_y]]
set arm_path(south) [list [list $root_x $root_y] [list $trunk_x $east_y] [list $trunk_x $south_y] [list $core_right $south_y]]
puts [format "trunk: west channel x %.1f, east arm y %.1f, south arm y %.1f" $trunk_x $east_y $south_y]

# Nearest arm of a point
# A load taps the arm with the shortest trunk path plus twice its spur,
# because the spur is an unbuffered branch.
proc nearest_arm {x y} {
    global arm_path
    set best {}
    foreach arm {east south} {
        lassign [project $arm_path($arm) $x $y] spur along px py
        set cost [expr {$along + 2 * $spur}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $arm $along $px $py]
        }
    }
    return [lrange $best 1 end]
}

# Gate sites, halfway between each region's centroid and its arm
foreach arm {east south} { set taps($arm) {} }
foreach region $regions {
    lassign $center($region) x y
    lassign [nearest_arm $x $y] arm along px py
    set site($region) [list [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]
    # The MAC region's leaves span the core's width, and core_clk enters at
    # the west: from a gate at their centroid, the west leaves' clock ran
    # east along the trunk and back, and came last among the leaves. Its
    # gate goes halfway from the centroid to the leaves' west edge, on the
    # same row.
    if {$region eq "mac"} {
        set west [tcl::mathfunc::min {*}[lmap leaf $leaves($region) {lindex [pin_center $leaf] 0}]]
        set x [expr {($x + $west) / 2}]
        lassign [nearest_arm $x $y] arm along px py
        set site($region) [list $x [expr {($y + $py) / 2}]]
        puts [format "region mac: leaves from x %.1f, gate site %.1f %.1f" $west {*}$site($region)]
    }
    set arm_of($region) $arm
    set along_of($region) $along
    lappend taps($arm) $along
}

# Group the ungated loads along the arms
set group_length 150.0
foreach iterm $ungated {
    lassign [nearest_arm {*}[pin_center $iterm]] arm along
    dict lappend loose $arm,[expr {int($along / $group_length)}] $iterm
}
dict for {key iterms} $loose {
    lassign [nearest_arm {*}[centroid $iterms]] arm along
    lappend taps($arm) $along
}

# Stations along each arm, at every tap and at most a pitch apart
set pitch 600.0
foreach arm {east south} {
    set stations($arm) {}
    set last 0.0
    foreach along [lsort -real $taps($arm)] {
        if {$along - $last < 40.0} continue
        set steps [expr {int(ceil(($along - $last) / $pitch))}]
        for {set step 1} {$step <= $steps} {incr step} {
            lappend stations($arm) [expr {$last + $step * ($along - $last) / $steps}]
        }
        set last $along
    }
}

# Root buffer under the pin, then a chain of buffers for each arm
set site_report [open build/flow/reports/clock_sites.txt w]
puts $site_report [format "%-22s %8s %8s  %s" cell "x um" "y um" net]
set root [make_buffer sg13g2_buf_16 trunk_root $root_x $root_y]
foreach iterm [$core_net getITerms] { $iterm disconnect }
[$root findITerm A] connect $core_net
set root_net [make_clock_net clock_trunk_root]
[$root findITerm X] connect $root_net
puts $site_report [format "%-22s %8.1f %8.1f  %s" [$root getName] {*}[pin_center [$root findITerm X]] core_clk]
foreach arm {east south} {
    set feed $root_net
    set index 1
    foreach along $stations($arm) {
        lassign [point_along $arm_path($arm) $along] x y
        set buffer [make_buffer sg13g2_buf_16 trunk_${arm}_$index $x $y]
        [$buffer findITerm A] connect $feed
        puts $site_report [format "%-22s %8.1f %8.1f  %s" [$buffer getName] {*}[pin_center [$buffer findITerm X]] [$feed getName]]
        set feed [make_clock_net clock_${arm}_$index]
        [$buffer findITerm X] connect $feed
        set station_net($arm,$along) $feed
        incr index
    }
}

# Net of the station nearest to a length along an arm
proc station_near {arm along} {
    global stations station_net
    set best [lindex $stations($arm) 0]
    foreach point $stations($arm) {
        if {abs($point - $along) < abs($best - $along)} { set best $point }
    }
    return $station_net($arm,$best)
}

# Gates with their enable registers and drivers
# A buffer beside each gate drives the region, so that the weak gate output
# never sees the subtree's wire.
foreach region $regions {
    set net [station_near $arm_of($region) $along_of($region)]
    lassign [place_clock_cell $gate($region) {*}$site($region)] gate_x gate_y
    [$gate($region) findITerm CLK] connect $net
    set gated [[$gate($region) findITerm GCLK] getNet]
    set driver [make_buffer sg13g2_buf_16 gate_driver_$region [expr {$gate_x + 14.0}] [expr {$gate_y + 1.89}]]
    [$gate($region) findITerm GCLK] disconnect
    [$driver findITerm X] connect $gated
    set local [make_clock_net clock_gate_$region]
    [$gate($region) findITerm GCLK] connect $local
    [$driver findITerm A] connect $local
    set note ""
    if {[info exists placed_enable($enable($region))]} {
        set note ", enable register of $placed_enable($enable($region))"
    } else {
        place_clock_cell $enable($region) [expr {$gate_x - 10.0}] [expr {$gate_y + 1.89}]
        [$enable($region) findITerm CLK] connect $net
        set placed_enable($enable($region)) $region
        foreach cell $path($region) {
            place_clock_cell $cell [expr {$gate_x - 4.0}] [expr {$gate_y + 1.89}]
        }
    }
    puts $site_report [format "%-22s %8.1f %8.1f  %s (%s gate%s)" u_gate_$region {*}[pin_center [$gate($region) findITerm CLK]] \
        [$net getName] $arm_of($region) $note]
}

# Leaf buffers for the ungated groups, halfway to the arm
set leaf_nets {}
set index 0
dict for {key iterms} $loose {
    lassign [centroid $iterms] x y
    lassign [nearest_arm $x $y] arm along px py
    set buffer [make_buffer sg13g2_buf_8 leaf_buffer_$index [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]
    set feed [station_near $arm $along]
    [$buffer findITerm A] connect $feed
    set net [make_clock_net clock_leaf_$index]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms { $iterm connect $net }
    lappend leaf_nets $net
    puts $site_report [format "%-22s %8.1f %8.1f  %s (%d loads)" [$buffer getName] {*}[pin_center [$buffer findITerm X]] [$feed getName] [llength $iterms]]
    incr index
}
close $site_report

# Build the core_clk subtrees below the gates and leaf buffers
# The tree builder's binary branching gave five levels below a gate of 500
# registers, where the fanout limit needs three.
set core_tree_nets {}
foreach net $leaf_nets { lappend core_tree_nets {*}[gated_nets $net] }
foreach region $regions { lappend core_tree_nets {*}[gated_nets [[[$block findInst gate_driver_$region] findITerm X] getNet]] }
set tree_buffers 0
foreach net $core_tree_nets { incr tree_buffers [cluster_tree $net] }
puts "core_clk subtrees: [llength $core_tree_nets] nets, $tree_buffers buffers"

# Legalize around the trunk and the subtrees
detailed_placement

# Build the rf_clk and pclk trees
# IHP's fanout limit of 8 holds on clock nets too.
set tree_nets {}
foreach clock {rf_clk pclk} { lappend tree_nets {*}[gated_nets [[$block findBTerm $clock] getNet]] }
puts "tree nets: [llength $tree_nets]"
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -balance_levels -apply_ndr none

# Split clock nets with more than 8 loads
# On a net of a few dozen sinks the tree builder can leave one buffer with
# all of them, and IHP's fanout limit of 8 holds on clocks too.
set split_count 0
set fanout_limit 8
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } else {
            lappend loads [concat [pin_center $iterm] [list $iterm]]
        }
    }
    if {[llength $loads] <= $fanout_limit || ![regexp {^sg13g2_(buf_|slgcp)} $driver]} continue
    if {![string match clk* [$net getName]] && [lsearch -exact $tree_nets $net] < 0} continue
    set loads [lsort -real -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins [get_pins [lmap load $group {set iterm [lindex $load 2]; string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
        lassign [centroid [lmap load $group {lindex $load 2}]] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
        [[lindex $group 0 2] getNet] setSigType CLOCK
        incr split_count
    }
}
puts "clock nets split to at most $fanout_limit loads: $split_count buffers"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the branches below the gates and the leaf buffers
# The tree builder balances each listed net alone, so a register next to a
# fine clock gate comes up to a nanosecond before the registers behind it.
# Delay chains go in front of every subtree whose leaves are all early, and
# the enable registers stay on the trunk.
set core_loads {}
foreach region $regions { lappend core_loads [[$block findInst gate_driver_$region] findITerm A] }
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend core_loads [[$iterm getInst] findITerm A] }
    }
}
set rf_loads {}
foreach iterm [[[$block findBTerm rf_clk] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend rf_loads $iterm }
}
foreach {clock loads skew_window} [list core_clk $core_loads 0.45 rf_clk $rf_loads 0.35] {
    sta::find_timing_paths -path_delay max -group_path_count 1
    set latest 0.0
    foreach load $loads {
        set window [load_window $load $clock]
        if {[llength $window]} { set latest [expr {max($latest, [lindex $window 1])}] }
    }
    for {set pass 1} {$pass <= 4} {incr pass} {
        set added [balance_pass $loads $clock [expr {$latest - $skew_window}] $latest]
        puts [format "%s balance pass %d: latest leaf %.3f ns, %d delay cells" $clock $pass $latest $added]
        estimate_parasitics -placement
        if {!$added} break
    }
}
detailed_placement
write_db build/flow/cts_tree.odb

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/ibf_func.sdc
estimate_parasitics -placement
clock_report build/flow/reports/cts_clock_tree.txt "Clock tree after balancing, placement parasitics"

# Repair setup, then hold at both corners
# The SRAM inputs need about 0.85 ns of hold at the slow corner, so most of
# the hold cells land in front of them.
repair_design
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
source flow/timing_report.tcl
timing_report build/flow/reports/cts_timing_func.txt "After the clock tree, mode func, placement parasitics"
clock_report build/flow/reports/cts_clock.txt "Clock tree after repair, placement parasitics"
write_db build/flow/cts.odb
