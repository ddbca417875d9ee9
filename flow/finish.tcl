# Final database, DEF and netlist of ibf

read_db build/flow/eco_fix.odb
global_connect
write_db build/flow/final.odb
write_def build/flow/final.def

# Netlist without fill cells
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} { lappend fill_masters [$master getName] }
    }
}
write_verilog -remove_cells $fill_masters build/flow/final.v

# Summary
set block [ord::get_db_block]
set cells 0
set fills 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[lsearch -exact $fill_masters [$master getName]] >= 0} {
        incr fills
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "final: %d cells, %.0f um2 of cells, %d fill cells, written build/flow/final.odb, .def, .v" $cells $area $fills]
