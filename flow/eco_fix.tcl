# Electrical ECO on the routed ibf

source flow/kit.tcl
source flow/timing_report.tcl
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "eco"}]
set prefix [expr {$source eq "eco" ? "fix" : "fix2"}]
read_db build/flow/$source.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted parasitics of the routed database
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/$source.$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/ibf_func.sdc
set scene [sta::find_scene slow]

# Drop the rail via where a strap via of the same net covers it
# Each Metal5 strap lies on a rail of its own net, so at a TopMetal1 crossing
# the rail's via stack and the strap's via overlap, and their merged cuts
# break TopVia1's fixed width (TV1.a). The rail still reaches TopMetal1
# through the strap.
set dropped 0
foreach name {VDD VSS} {
    set straps {}
    set stacks {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [[$box getBlockVia] getName]
            if {[string match via5_6_2200_2200_* $via]} { lappend straps $box }
            if {[string match via5_6_2200_440_* $via]} { lappend stacks $box }
        }
    }
    foreach stack $stacks {
        foreach strap $straps {
            if {[$stack xMin] < [$strap xMax] && [$strap xMin] < [$stack xMax]
                && [$stack yMin] < [$strap yMax] && [$strap yMin] < [$stack yMax]} {
                odb::dbSBox_destroy $stack
                incr dropped
                break
            }
        }
    }
}
puts "eco_fix: $dropped rail vias to TopMetal1 dropped under strap vias"

# Record every cell before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

proc pin_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} { return "" }
    return [expr {max($rise, $fall)}]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# A buffer on the row and site nearest a point, legalized later
proc tree_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu [expr {round($x / 0.48) * 0.48}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Limits judged by the ECO
# Sign-off judges the SRAM pins against their Liberty max_transition and
# max_capacitance at every corner, and register clock pins against 150 ps of
# slew at the typical corner. The slow corner binds all three, because its
# capacitance and cells are the largest, so the ECO judges the slow corner
# only. It keeps 5%, the on-chip variation that sign-off allows on delays,
# as a reserve for the difference between the flow's extraction and
# sign-off's.
set reserve 1.05
set sram_slew 1e9
set sram_load 1e9
foreach sram $srams {
    set in [open $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
    set text [read $in]
    close $in
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?} $text] {
        set sram_slew [expr {min($sram_slew, $value)}]
    }
    foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.]+)"?} $text] {
        set sram_load [expr {min($sram_load, $value)}]
    }
}
set slew_trigger [expr {$sram_slew / $reserve}]
set load_trigger [expr {$sram_load * 1e-12 / $reserve}]
set clock_trigger [expr {0.150 / $reserve}]
puts [format "eco_fix: SRAM outputs over %.1f fF (limit %.0f), inputs over %.3f ns (limit %.4f), clock pins over %.3f ns" \
    [expr {$load_trigger * 1e15}] [expr {$sram_load * 1e3}] $slew_trigger $sram_slew $clock_trigger]

# Buffer the SRAM outputs at their pins
# A net that leaves the memory row for the logic can carry more than a DOUT
# pin may drive once routed. The buffer beside the pin takes the wire.
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {[sta::Net_capacitance [get_nets $name] $scene max] < $load_trigger} continue
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 -location [pin_point $iterm] -buffer_name ${prefix}_out_$index
        incr index
    }
}
puts "eco_fix: $index SRAM outputs buffered at their pins"

# Drive slow SRAM inputs from a buffer beside the pin
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [pin_slew $pin]
        if {$slew eq "" || $slew < $slew_trigger} continue
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -location [pin_point $iterm] -buffer_name ${prefix}_in_$index
        incr index
    }
}
puts "eco_fix: $index SRAM inputs driven from a buffer at the pin"

# Buffer slow signal nets at their driver
# repair_design judged these nets on estimated parasitics. A weak driver's
# routed wire can come out slower than the cells' slew limit, and a diode
# of the antenna repair, which follows this judgement, adds to its load.
# The trigger keeps 15% of the limit for that.
set in [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $in] match cell_slew
close $in
set signal_trigger [expr {$cell_slew / 1.15}]
set slow {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $slow [$net getName]]} continue
        set slew [pin_slew [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {$slew eq "" || $slew < $signal_trigger} continue
        dict set slow [$net getName] $net
    }
}
set index 0
dict for {name net} $slow {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 -location [pin_point $driver] -buffer_name ${prefix}_slew_$index
    incr index
}
puts [format "eco_fix: %d signal nets with pins over %.3f ns (limit %.4f), %d buffered at their driver" \
    [dict size $slow] $signal_trigger $cell_slew $index]

# Strengthen the clock leaves with slow register clock pins
# A weaker leaf buffer is upsized. A full-size one gets a twin that takes
# the farther half of the loads, on its own input net or the nearest one
# upstream with a free load, so that no stage is added in front of them.
set nets {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set slew [pin_slew [get_pins [$inst getName]/CLK]]
    if {$slew eq "" || $slew < $clock_trigger} continue
    dict set nets [[$clock getNet] getName] [$clock getNet]
}
set upsized 0
set twins 0
set strong [[ord::get_db] findMaster sg13g2_buf_16]
dict for {name net} $nets {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        $driver swapMaster $strong
        incr upsized
        continue
    }
    # Hang the twin on the nearest net upstream with a free load
    set above [[$driver findITerm A] getNet]
    while {$above ne "NULL" && [load_count $above] >= 8} {
        set upper NULL
        foreach iterm [$above getITerms] {
            if {[$iterm isOutputSignal]} { set upper [$iterm getInst] }
        }
        if {$upper eq "NULL" || ![string match sg13g2_buf_* [[$upper getMaster] getName]]
            || [string match {gate_driver_*} [$upper getName]]} {
            set above NULL
            break
        }
        set above [[$upper findITerm A] getNet]
    }
    if {[llength $loads] < 2 || $above eq "NULL"} continue
    lassign [pin_point [$driver findITerm X]] driver_x driver_y
    set ranked {}
    foreach iterm $loads {
        lassign [pin_point $iterm] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 3}]] / [llength $far]}]
    set twin [tree_buffer sg13g2_buf_16 ${prefix}_clock_$twins $x $y]
    set twin_net [odb::dbNet_create $block ${prefix}_clock_net_$twins]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $above
    [$twin findITerm X] connect $twin_net
    foreach item $far {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    incr twins
}
puts "eco_fix: [dict size $nets] clock nets with slow register pins, $upsized buffers upsized, $twins twins"

# Keep setup and hold
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement

# Destroy the wires of every net whose pins moved or changed
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_fix: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file build/flow/reports/eco_fix_congestion.rpt

# Route the changes, then fill and connect again
detailed_route -output_drc build/flow/reports/eco_fix_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file build/flow/reports/eco_fix_antennas.txt]} break
    puts "eco_fix: antenna repair round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route -output_drc build/flow/reports/eco_fix_drc.rpt -verbose 1
}
check_antennas -report_file build/flow/reports/eco_fix_antennas.txt
write_flow_db build/flow/eco_fix.odb
