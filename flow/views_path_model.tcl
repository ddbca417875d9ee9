# Port paths of the ibf Liberty at one corner

set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/flow/views"}]
set work ${views}_work
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$views/ibf_$corner.lib"}]
file mkdir $work
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib

# Read the hold view for min analysis where there is one
# One clock-to-output table can't be both as early and as late as the
# layout, so ibf_<corner>_min.lib holds the early tables. Without it the
# one Liberty serves both analyses, as a release 1.0 view does.
set liberty_min [file rootname $liberty]_min.lib
if {[file exists $liberty_min]} {
    read_liberty -max $liberty
    read_liberty -min $liberty_min
    puts "port paths: $liberty for max, $liberty_min for min"
} else {
    read_liberty $liberty
    puts "port paths: $liberty for max and min"
}

# Wrap the block in a top with its own ports
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$views/ibf.v"}]
set in [open $netlist]
set text [read $in]
close $in
if {![regexp {module ibf \((.*?)\);(.*?)\n\s*wire } $text -> names declarations]} {
    error "no ports of ibf in $netlist"
}
set names [lmap name [split $names ","] {string trim $name}]
set wrapper $work/ibf_top_$corner.v
set out [open $wrapper w]
puts $out "module ibf_top ([join $names {, }]);"
puts $out [string trim $declarations]
puts $out "  ibf u_ibf ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ibf_top

# Hand-off constraints, with the drivers the sign-off assumes at the ports
read_sdc $views/ibf_${mode}_$corner.sdc

set port_paths_proc_only 1
source flow/views_path_layout.tcl
write_port_paths $::env(PORT_PATHS)
