# Timing ECO on the routed ibf

source flow/kit.tcl
source flow/timing_report.tcl
source flow/clock_query.tcl
source flow/clock_report.tcl
source flow/clock_balance.tcl
set chain_prefix eco_delay
set source $::env(SOURCE)
set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "eco"}]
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

# Find what is left to repair
# Shift is judged from the routed stage's report, because one session holds
# the constraints of one mode.
set violations {}
foreach corner {slow fast} {
    lassign [slack_summary $corner max] setup_worst setup_total setup_failing
    lassign [slack_summary $corner min] hold_worst hold_total hold_failing
    puts [format "eco: before, func %s: setup WNS %.3f ns (%d failing), hold WNS %.3f ns (%d failing)" \
        $corner $setup_worst $setup_failing $hold_worst $hold_failing]
    if {$setup_failing || $hold_failing} {
        lappend violations "func $corner"
    }
}
# Slew, capacitance and fanout against the Liberty limits
# The timer's own fanout count crashes here, so fanout is counted on the database.
set over_fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    if {$loads > 8} { incr over_fanout }
}
foreach {check count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout $over_fanout] {
    puts "eco: before, $count $check violations"
    if {$count} {
        lappend violations "$check limits"
    }
}

# Clock spread on the routed tree, enable registers aside
set clock_loads(core_clk) {}
foreach inst [$block getInsts] {
    if {[regexp {^(gate_driver|leaf_buffer)_} [$inst getName]]} { lappend clock_loads(core_clk) [$inst findITerm A] }
}
set clock_loads(rf_clk) {}
foreach iterm [[[$block findBTerm rf_clk] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend clock_loads(rf_clk) $iterm }
}
sta::find_timing_paths -path_delay max -group_path_count 1
foreach {clock limit window} {core_clk 0.6 0.45 rf_clk 0.5 0.35} {
    set earliest 1e9
    set latest 0.0
    foreach load $clock_loads($clock) {
        set span [load_window $load $clock]
        if {![llength $span]} continue
        set earliest [expr {min($earliest, [lindex $span 0])}]
        set latest [expr {max($latest, [lindex $span 1])}]
    }
    set clock_latest($clock) $latest
    set clock_window($clock) $window
    puts [format "eco: before, %s leaves from %.3f to %.3f ns at the slow corner" $clock $earliest $latest]
    if {$latest - $earliest > $limit} {
        lappend violations "$clock skew"
    }
}

set report [open build/flow/reports/${source}_timing_shift.txt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^(slow|fast)\s+\S+\s+\S+\s+(\d+)\s+\S+\s+\S+\s+(\d+)} $line -> corner setup_failing hold_failing]} {
        puts "eco: before, shift $corner: $setup_failing setup and $hold_failing hold endpoints failing"
        if {$setup_failing || $hold_failing} {
            lappend violations "shift $corner"
        }
    }
}
close $report
if {![llength $violations]} {
    puts "eco: nothing to repair in $source.odb, kept as it is"
    write_flow_db build/flow/$target.odb
    exit
}
puts "eco: repairing [join $violations {, }] in $source.odb"

# Record every cell before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on the routed parasitics
remove_fillers
global_route -start_incremental

# Buffer long wires, and those on the failing setup paths
# A net that crosses a macro row on Metal5 picks up far more capacitance than
# the repair's own estimate shows, so a buffer goes in at its driver.
set scene [sta::find_scene slow]
set long_nets {}
foreach net [get_nets *] {
    if {[sta::Net_capacitance $net $scene max] < 0.2e-12} continue
    set pins [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $pins] != 1 || [sta::is_clock [lindex $pins 0]]} continue
    set driver [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    if {[regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]} continue
    dict set long_nets [get_full_name $net] $driver
}
foreach end [find_timing_paths -scenes slow -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -of_objects $pin]
        if {[sta::Net_capacitance $net $scene max] < 0.08e-12} continue
        set driver [[sta::sta_to_db_pin $pin] getInst]
        if {[regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]} continue
        dict set long_nets [get_full_name $net] $driver
    }
}
set index 0
dict for {name driver} $long_nets {
    set box [$driver getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name eco_wire_$index
    incr index
}
puts "eco: $index long wires buffered at their drivers"

# Balance the clocks again on the extracted arrivals
foreach clock {core_clk rf_clk} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        set floor [expr {$clock_latest($clock) - $clock_window($clock)}]
        set added [balance_pass $clock_loads($clock) $clock $floor $clock_latest($clock)]
        puts "eco: $clock balance pass $pass, $added delay cells"
        if {!$added} break
    }
}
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
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file build/flow/reports/eco_congestion.rpt

# Route the changes, then fill and connect again
detailed_route -output_drc build/flow/reports/eco_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file build/flow/reports/eco_antennas.txt]} break
    puts "eco: antenna repair round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route -output_drc build/flow/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file build/flow/reports/eco_antennas.txt
write_flow_db build/flow/$target.odb
