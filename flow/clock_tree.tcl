# Clock subtrees below the gates, by clustering
#
# Each net gets a tree of the fewest levels that IHP's fanout limit of 8
# allows: the sinks are cut into clusters of at most 8 by recursive
# bisection along the wider side, a buffer goes at each cluster's centre,
# and the buffers are clustered again until at most 8 remain on the net.
# Every sink of one net thus sits the same number of buffers below it.
# A clock gate's weak output drives one buffer beside it, never the wire.
# Needs make_clock_net and pin_center. The buffers go on the nearest row
# and site, and detailed placement legalizes them with the rest.

set tree_fanout 8
set tree_count 0

# Rows by their bottom edge, in um
set tree_rows {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend tree_rows [list [expr {[$box yMin] / 1000.0}] [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [$row getOrient]]
}
set tree_rows [lsort -real -index 0 $tree_rows]

# A buffer on the row and site nearest a point
proc tree_buffer {master name x y} {
    global tree_rows
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set best {}
    foreach row $tree_rows {
        lassign $row bottom low high orientation
        if {$high - $low < $width} continue
        set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set left [expr {$low + floor(($left - $low) / 0.48) * 0.48}]
        set cost [expr {abs($left + $width / 2 - $x) + abs($bottom + 1.89 - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $left $bottom $orientation] }
    }
    lassign $best cost left bottom orientation
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus PLACED
    return $inst
}

# Position of a clock load, in um
proc load_position {iterm} {
    return [pin_center $iterm]
}

# Band of a point: the macros below it in its column
# A clock net between two bands crosses a macro row, and routed around it
# took up to nine times its length (a 228 um net read 0.27 pF).
set tree_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend tree_macros [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
proc item_band {item} {
    global tree_macros
    lassign $item x y
    set band 0
    foreach macro $tree_macros {
        lassign $macro low high top
        if {$x >= $low && $x <= $high && $top < $y} { incr band }
    }
    return $band
}

# Split items at a band boundary, or return nothing when no split fits
proc band_split {items groups cap} {
    set items [lsort -integer -index 3 [lmap item $items {lrange [concat $item [item_band $item]] 0 3}]]
    set bands [lsort -unique -integer [lmap item $items {lindex $item 3}]]
    if {[llength $bands] < 2} { return {} }
    set count [llength $items]
    set best {}
    foreach band [lrange $bands 0 end-1] {
        set low 0
        foreach item $items { if {[lindex $item 3] <= $band} { incr low } }
        set low_groups [expr {max(1, min($groups - 1, int(ceil(double($low) / $cap))))}]
        set high_groups [expr {$groups - $low_groups}]
        if {$low > $cap * $low_groups || $count - $low > $cap * $high_groups} continue
        set balance [expr {abs(double($low) / $count - 0.5)}]
        if {![llength $best] || $balance < [lindex $best 0]} { set best [list $balance $low $low_groups] }
    }
    if {![llength $best]} { return {} }
    lassign $best balance low low_groups
    set items [lmap item $items {lrange $item 0 2}]
    return [list [lrange $items 0 $low-1] $low_groups [lrange $items $low end] [expr {$groups - $low_groups}]]
}

# Split items {x y iterm} into groups of at most cap, by bisection
# Items of different bands part first, where the group sizes allow.
proc cluster_items {items groups cap} {
    if {$groups <= 1} { return [list $items] }
    set split [band_split $items $groups $cap]
    if {[llength $split]} {
        lassign $split low_items low_groups high_items high_groups
        return [concat [cluster_items $low_items $low_groups $cap] [cluster_items $high_items $high_groups $cap]]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set items [lsort -real -index $axis $items]
    set count [llength $items]
    set low_groups [expr {$groups / 2}]
    set high_groups [expr {$groups - $low_groups}]
    set low [expr {round(double($count) * $low_groups / $groups)}]
    set low [expr {min($low, $cap * $low_groups)}]
    set low [expr {max($low, $count - $cap * $high_groups)}]
    return [concat [cluster_items [lrange $items 0 $low-1] $low_groups $cap] \
        [cluster_items [lrange $items $low end] $high_groups $cap]]
}

proc items_centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Half the perimeter of the items' bounding box, in um
proc items_span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Hang items below a net, top-down, with at most width items on the net
# The levels are the fewest that the fanout allows. A buffer that drives
# sinks sits at their centre; one that drives buffers sits halfway from its
# driver to their centre, so that no branch doubles back.
proc tree_down {net origin items width} {
    global tree_fanout tree_count tree_added
    set count [llength $items]
    if {$count <= $width} {
        foreach item $items {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    set cap 1
    while {$width * $cap < $count} { set cap [expr {$cap * $tree_fanout}] }
    # Upper levels use every slot, so that each buffer below drives fewer
    # and nearer buffers; the depth stays the fewest that the fanout allows
    set groups [expr {max(int(ceil($count / double($cap))), min($width, int(ceil($count / double($tree_fanout)))))}]
    foreach group [cluster_items $items $groups $cap] {
        lassign [items_centroid $group] x y
        if {[llength $group] > $tree_fanout} {
            # Halfway to the driver, unless that lies across a macro row
            # from the whole group: the buffer then stays at the group's
            # centre, and only its one input wire crosses
            lassign $origin from_x from_y
            set half_x [expr {($x + $from_x) / 2}]
            set half_y [expr {($y + $from_y) / 2}]
            set bands [lsort -unique [lmap item $group {item_band $item}]]
            if {[llength $bands] > 1 || [item_band [list $half_x $half_y]] == [lindex $bands 0]} {
                set x $half_x
                set y $half_y
            }
            set master sg13g2_buf_16
        } else {
            set master [expr {[items_span $group] < 120.0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
        }
        set buffer [tree_buffer $master ctree_${tree_count} $x $y]
        set below [make_clock_net ctree_net_${tree_count}]
        incr tree_count
        incr tree_added
        [$buffer findITerm X] connect $below
        [$buffer findITerm A] connect $net
        tree_down $below [list $x $y] $group $tree_fanout
    }
}

# Build the tree of one net; returns the number of buffers added
# Clock gates below the net take a shallower tree of their own than the
# registers beside them, since their own subtrees follow; balancing later
# delays the registers' early branches.
proc cluster_tree {net} {
    global tree_fanout tree_count tree_added
    set driver NULL
    set gates {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq "sg13g2_antennanp"} continue
        set item [concat [load_position $iterm] [list $iterm]]
        if {$master eq "sg13g2_slgcp_1"} { lappend gates $item } else { lappend sinks $item }
    }
    if {$driver eq "NULL" || ([llength $gates] + [llength $sinks]) == 0} { return 0 }
    set tree_added 0

    # A gate drives one buffer beside it
    set gate [$driver getInst]
    set origin [pin_center $driver]
    if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1" && [llength $gates] + [llength $sinks] > 1} {
        lassign $origin x y
        set buffer [tree_buffer sg13g2_buf_16 ctree_${tree_count} [expr {$x + 6.0}] $y]
        set below [make_clock_net ctree_net_${tree_count}]
        incr tree_count
        incr tree_added
        [$buffer findITerm X] connect $below
        [$buffer findITerm A] connect $net
        set net $below
    }

    # When both classes are present, the registers take the fewest slots
    # that hold them three levels deep, and the gates the rest
    if {[llength $gates] && [llength $sinks]} {
        set sink_width 1
        while {$sink_width * $tree_fanout ** 3 < [llength $sinks] && $sink_width < $tree_fanout / 2} { incr sink_width }
        tree_down $net $origin $gates [expr {$tree_fanout - $sink_width}]
        tree_down $net $origin $sinks $sink_width
    } else {
        tree_down $net $origin [concat $gates $sinks] $tree_fanout
    }
    return $tree_added
}
