# Trial top around the ibf abstract

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set block_lef $::env(TRIAL_LEF)
set block_lib $::env(TRIAL_LIB)
set work $::env(TRIAL_OUT)
file mkdir $work
set_thread_count 8
set started [clock milliseconds]

# Read the kit and the block views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $block_lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $block_lib

# Write a top with one port for every signal pin of the block
set master [[ord::get_db] findMaster ibf]
set buses {}
set signals {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    lappend signals $name
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit {}
    }
    dict lappend buses $base $bit
    dict set directions $base [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    lappend declarations "    [dict get $directions $base] $range$base;"
    lappend connections "        .$base\($base\)"
}
set netlist [open $work/lef_trial.v w]
puts $netlist "module lef_trial ([join [lsort [dict keys $buses]] {, }]);"
puts $netlist [join $declarations "\n"]
puts $netlist "    ibf ibf_block (\n[join $connections ",\n"]\n    );"
puts $netlist "endmodule"
close $netlist
read_verilog $work/lef_trial.v
link_design lef_trial
puts "lef-trial: [llength $signals] signal pins of ibf from $block_lef"

# Floorplan with a 200 um ring around the block
# The block is placed on a multiple of the Metal2, Metal3 and TopMetal1
# pitches, so its pins stay on the top's tracks.
set block_x 196.8
set block_y 199.92
set die_width [expr {2 * $block_x + [$master getWidth] / 1000.0}]
set die_height [expr {2 * $block_y + [$master getHeight] / 1000.0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10.08 11.34 [expr {$die_width - 10.08}] [expr {$die_height - 11.34}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
# Fix the block in place (FIRM is the database's name for FIXED)
place_inst -name ibf_block -origin [list $block_x $block_y] -orientation R0 -status FIRM

# Place the top pins next to the block pins
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

# Feed every TopMetal1 stripe from a TopMetal2 grid
# The 4 um lines stay under the 5 um width of TM2.bR, so only the 2 um
# spacing applies between them.
add_global_connection -net VDD -inst_pattern {^ibf_block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^ibf_block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer TopMetal2 -width 4 -pitch 40 -spacing 16 -offset 10
define_pdn_grid -macro -name block -instances ibf_block -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Route
set_routing_layers -signal Metal2-Metal5
set results {}
set routed [expr {[catch {global_route -verbose} message] == 0}]
lappend results $routed "global route without overflow[expr {$routed ? "" : ", $message"}]"
if {$routed} {
    detailed_route -output_drc $work/drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    lappend results [expr {$violations == 0}] "detailed route with $violations violations"
}
write_db $work/lef_trial.odb
set seconds [expr {([clock milliseconds] - $started) / 1000}]

source flow/lef_trial_check.tcl

# Report
set failed 0
foreach {passed text} $results {
    puts "lef-trial: [expr {$passed ? "PASS" : "FAIL"}]  $text"
    incr failed [expr {!$passed}]
}
puts "lef-trial: run time $seconds s"
if {$failed || [llength $results] < 12} {
    puts "lef-trial: FAIL, $block_lef"
    exit 1
}
puts "lef-trial: PASS, $block_lef"
