# Layer resistance and capacitance for the estimates before extraction
# These are the kit flow's correlated values per micron (kohm, pF), with
# Metal1's capacitance set to a small positive value. Via resistance keeps
# the technology LEF's values: the kit flow's lower via figures would be
# written into the database and reach every later extraction.

# Technology values to write back before each write_db
# set_layer_rc also rewrites the layers' resistance and capacitance in the
# technology, and the written database would carry them to extraction.
set ::tech_rc {}
foreach layer [[ord::get_db_tech] getLayers] {
    lappend ::tech_rc [list $layer [$layer getResistance] [$layer getCapacitance]]
}
proc restore_tech_rc {} {
    foreach entry $::tech_rc {
        lassign $entry layer resistance capacitance
        $layer setResistance $resistance
        $layer setCapacitance $capacitance
    }
}

# Estimates
proc apply_layer_rc {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}
apply_layer_rc

# Write a database with the technology's own values
proc write_flow_db {path} {
    restore_tech_rc
    write_db $path
    apply_layer_rc
}
