# Layout picture of the ECO 1 region: the 13 added cells highlighted among
# the placed cells of release 1.1, with the routing left out so that they show

set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/eco1/final.odb"}]
set out [expr {[info exists ::env(ECO_IMAGE)] ? $::env(ECO_IMAGE) : "build/eco1/reports/eco1.png"}]
read_db $database

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false

# The added cells are the ones the ECO script names eco1_* and the new flop,
# fill cells aside
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {[string match "eco1_*" $name] || $name eq "egress_spare\$_DFF_PN0_"} {
        lappend added $inst
    }
}
if {[llength $added] != 13} {
    puts "eco1 image: FAILED, [llength $added] added cells found, expected 13"
    exit 1
}

# Frame the added cells with 40 um around them
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    gui::highlight_inst [$inst getName] 0
}
set area [list [expr {$x0 - 40}] [expr {$y0 - 40}] [expr {$x1 + 40}] [expr {$y1 + 40}]]
file mkdir [file dirname $out]
save_image -area $area -resolution 0.16 $out
puts "eco1 image: [llength $added] added cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um, wrote $out"
