# F-1 ECO on the released ibf layout

source flow/kit.tcl
source flow/timing_report.tcl
set_thread_count 4
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow/final.odb"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/eco1"}]
file mkdir $out/reports $out/logs
set started [clock seconds]
puts "eco1: reading $start"
read_db $start
set block [ord::get_db_block]
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc is_fill {inst} {
    return [regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name in the start database" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name in the start database" }
    return $inst
}

# Nets of the frozen logic that the fix reads
# The frozen egress_after logic already computes four bits of
# egress_next_gray, two of them inverted (next_gray_3_n, next_gray_5_n).
# Bit 0 equals !egress_slot[1], taken from its hold buffer because
# egress_slot[1] drives eight loads, the Liberty's fanout limit. Bit 2 exists
# only as two halves in the commit leg (gray_2_nand, gray_2_nor), so one gate
# joins them.
set taps {
    slot_1        net13066
    next_gray_1   _34189_
    gray_2_nand   _34174_
    gray_2_nor    _34175_
    next_gray_3_n _34181_
    next_gray_4   _34166_
    next_gray_5_n _34162_
    commit_n      _34959_
    seen_0        {u_xbuf.read_gray_seen\[0\]}
    seen_1        {u_xbuf.read_gray_seen\[1\]}
    seen_2        {u_xbuf.read_gray_seen\[2\]}
    seen_3        {u_xbuf.read_gray_seen\[3\]}
    seen_4        {u_xbuf.read_gray_seen\[4\]}
    seen_5        {u_xbuf.read_gray_seen\[5\]}
    free_next     _00181_
    free          u_xbuf.egress_free
    phase2_ending u_sequencer.phase2_ending
    clock         ctree_net_37
    reset         net11780
    scan_enable   net12432
}

# Check that the taps carry what the fix assumes
# The equivalence check proves the result. This only stops a run on a
# start database other than the released one.
set expected {
    hold13067                        A       {egress_slot\[1\]}
    hold13067                        X       net13066
    _61882_                          Y       _34189_
    _61869_                          Y       _34174_
    _61870_                          Y       _34175_
    _61872_                          B1      _34174_
    _61875_                          Y       _34181_
    _61862_                          X       _34166_
    _61858_                          Y       _34162_
    _64365_                          A       _34957_
    _64365_                          Y       _34959_
    _64364_                          Y       _34957_
    _64364_                          C       _35199_
    _64363_                          A       u_xbuf.egress_free
    _61890_                          Y       _00181_
    {u_xbuf.egress_free$_DFF_PN0_}   D       _00181_
    {u_xbuf.egress_free$_DFF_PN0_}   CLK     ctree_net_37
    {u_xbuf.egress_free$_DFF_PN0_}   RESET_B net11780
    {u_xbuf.egress_free$_DFF_PN0_}   SCE     net12432
    _62747_                          A1      _35199_
    _62747_                          A2      _25199_
    {u_xbuf.egress_count\[5\]$_SDFFE_PP0P_} SCD u_xbuf.egress_free
}
foreach {name pin net} $expected {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        error "eco1: $name/$pin is not on $net in the start database"
    }
}

# Record every cell before the edits
set before {}
set fill_before 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        incr fill_before
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# Cells of the fix
# egress_last compares egress_next_gray with the full mark of
# read_gray_seen, whose top two bits are inverted, so each match cell is an
# XOR or XNOR by the polarity of its two taps. The flop's D is
# !egress_full & !egress_last & !commit_now, and it takes the scan position
# after egress_free in chain 5. In the sequencer, egress_free in the
# egress_ok term is replaced by egress_free & (egress_spare | !phase2_ending).
set cells {
    eco1_next_gray_2  sg13g2_nor2b_1   {A gray_2_nor B_N gray_2_nand Y next_gray_2}
    eco1_match_0      sg13g2_xor2_1    {A slot_1 B seen_0 X match_0}
    eco1_match_1      sg13g2_xnor2_1   {A next_gray_1 B seen_1 Y match_1}
    eco1_match_2      sg13g2_xnor2_1   {A next_gray_2 B seen_2 Y match_2}
    eco1_match_3      sg13g2_xor2_1    {A next_gray_3_n B seen_3 X match_3}
    eco1_match_4      sg13g2_xor2_1    {A next_gray_4 B seen_4 X match_4}
    eco1_match_5      sg13g2_xnor2_1   {A next_gray_5_n B seen_5 Y match_5}
    eco1_match_low    sg13g2_and4_1    {A match_0 B match_1 C match_2 D match_3 X match_low}
    eco1_last         sg13g2_nand3_1   {A match_low B match_4 C match_5 Y last_n}
    eco1_spare_next   sg13g2_and3_1    {A last_n B commit_n C free_next X spare_next}
    egress_spare$_DFF_PN0_ sg13g2_sdfrbpq_1 {CLK clock RESET_B reset D spare_next SCD free SCE scan_enable Q egress_spare}
    eco1_spare_or     sg13g2_nand2b_1  {A_N egress_spare B phase2_ending Y spare_or}
    eco1_space        sg13g2_nand2_1   {A free B spare_or Y space_n}
}

# Existing pins moved onto new nets
set rewires {
    _62747_                                 A1  space_n
    {u_xbuf.egress_count\[5\]$_SDFFE_PP0P_} SCD egress_spare
}

# Create the cells and their nets
# Nets take a name apart from the cells, because a netlist reader refuses a
# cell and a net of the same name.
global_route -start_incremental
proc signal_net {signal} {
    global taps block
    if {[dict exists $taps $signal]} { return [find_net [dict get $taps $signal]] }
    set name [expr {$signal eq "egress_spare" ? $signal : "eco1_net_$signal"}]
    if {[$block findInst $name] ne "NULL"} { error "eco1: net $name would share a cell's name" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}
set new_insts {}
set is_new {}
foreach {name master pins} $cells {
    if {[$block findInst $name] ne "NULL"} { error "eco1: $name is already in the start database" }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
        $iterm connect [signal_net $signal]
    }
    lappend new_insts $inst
    dict set is_new $name 1
}
set touched {}
foreach {name pin signal} $rewires {
    set iterm [[find_inst $name] findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [signal_net $signal]
}

# Keep every net of the fix within the Liberty's fanout limit
set fanout_limit 8
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set loads [llength [lsearch -all -not [lmap other [$net getITerms] {$other isOutputSignal}] 1]]
        if {$loads > $fanout_limit} { error "eco1: net [$net getName] drives $loads loads, above $fanout_limit" }
    }
}

# Place each new cell at the mean of the pins it connects to
# Clock, reset and scan enable nets span the region, so they do not pull.
set pulls_not {}
foreach signal {clock reset scan_enable} { dict set pulls_not [dict get $taps $signal] 1 }
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set anchor [inst_point [find_inst {u_xbuf.egress_free$_DFF_PN0_}]]
set point {}
foreach inst $new_insts { dict set point $inst $anchor }
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $pulls_not [$net getName]]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] getName] eq "sg13g2_antennanp"} continue
                lassign [expr {[dict exists $point $neighbour] ? [dict get $point $neighbour] : [inst_point $neighbour]}] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set point $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] origin_x origin_y
foreach inst $new_insts {
    lassign [dict get $point $inst] x y
    set x [expr {$origin_x + round(($x - [[$inst getMaster] getWidth] / 2.0 - $origin_x) / $site_width) * $site_width}]
    set y [expr {$origin_y + round(($y - $row_height / 2.0 - $origin_y) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Remove the fill around each new cell
# A window of 12 um to each side and two rows up and down leaves the
# legalizer room without clearing the whole region.
set margin_x [ord::microns_to_dbu 12]
set margin_y [expr {2 * $row_height}]
set windows {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "eco1: [llength $new_insts] cells created, $fill_removed fill cells removed around them"

# Legalize the new cells with every other cell locked
proc lock_start_cells {} {
    global is_new
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $is_new [$inst getName]]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $status
}
proc unlock_start_cells {status} {
    set block [ord::get_db_block]
    dict for {name placement} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $placement }
    }
}
set status [lock_start_cells]
detailed_placement
unlock_start_cells $status
check_placement -verbose
filler_placement -prefix eco1_fill_ $fill_masters
global_connect

# Destroy the wires of every net whose pins changed
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The detailed router may also move wires of nets next to the new cells, so
# the frozen check's count of rerouted nets can be higher than this one.
puts "eco1: [dict size $touched] nets ripped up: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $out/reports/eco1_congestion.rpt

# Route the changes
proc drc_count {file} {
    if {![file exists $file]} { error "eco1: the router wrote no report $file" }
    set in [open $file]
    set text [read $in]
    close $in
    set count [regexp -all -line {^\s*violation type:} $text]
    if {!$count && [string trim $text] ne ""} { error "eco1: cannot read the violations in $file" }
    return $count
}
detailed_route -output_drc $out/reports/eco1_drc.rpt -verbose 1
set violations [drc_count $out/reports/eco1_drc.rpt]
puts "eco1: $violations DRC violations after detailed routing"

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $out/reports/eco1_antennas.txt]} break
    puts "eco1: antenna repair round $round"
    set status [lock_start_cells]
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    unlock_start_cells $status
    filler_placement -prefix eco1_fill${round}_ $fill_masters
    check_placement -verbose
    global_connect
    detailed_route -output_drc $out/reports/eco1_drc.rpt -verbose 1
    set violations [drc_count $out/reports/eco1_drc.rpt]
    puts "eco1: $violations DRC violations after antenna round $round"
}
set antennas [check_antennas -report_file $out/reports/eco1_antennas.txt]

# Write the database, DEF and netlist without fill
global_connect
write_flow_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_masters $out/final.v

# Compare the cells with the start
set added {}
set moved {}
set resized {}
set fill_after 0
set seen {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        incr fill_after
        continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
    if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
}
set removed {}
foreach name [dict keys $before] {
    if {![dict exists $seen $name]} { lappend removed $name }
}
puts "eco1: cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized]"
puts "eco1: fill cells $fill_before before, $fill_after after, $fill_removed removed around the new cells"
puts "eco1: nets [llength [$block getNets]] after, $nets_before before, [dict size $touched] ripped up"
puts "eco1: antenna violations $antennas, DRC violations $violations"
set table [open $out/reports/eco1_cells.txt w]
puts $table [format "%-28s %-18s %10s %10s %s" cell master x_um y_um orient]
foreach name [lsort [lmap inst $added {$inst getName}]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set line [format "%-28s %-18s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
    puts $table $line
    puts "eco1: added $line"
}
close $table
foreach name [concat $removed $moved $resized] { puts "eco1: start cell changed: $name" }

# Extract and time the result in sessions of their own, as the flow does
set ::env(DATABASE) $out/final.odb
set ::env(PARASITICS) $out/final
set ::env(REPORTS) $out/reports
set ::env(STAGE) eco1
exec openroad -no_init -exit eco/f1_extract.tcl > $out/logs/extract.log 2>@1
foreach mode {func shift} {
    set ::env(MODE) $mode
    exec openroad -no_init -exit eco/f1_timing.tcl > $out/logs/timing_$mode.log 2>@1
    set in [open $out/logs/timing_$mode.log]
    set lines [regexp -all -inline -line {^(?:slow|fast): setup WNS .*$} [read $in]]
    close $in
    if {[llength $lines] != 2} { error "eco1: no timing summary in $out/logs/timing_$mode.log" }
    foreach line $lines { puts "eco1: after, $mode $line" }
}
puts "eco1: done in [expr {[clock seconds] - $started}] s"

if {[llength $removed] || [llength $moved] || $violations || $antennas} {
    error "eco1: start cells removed or moved, or violations left"
}
