# Budget paths of the ibf Liberty at one corner

set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/flow/views"}]
set work ${views}_work
file mkdir $work
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $views/ibf_$corner.lib

# Wrap the block in a top with its own ports
set in [open $views/ibf.v]
set netlist [read $in]
close $in
if {![regexp {module ibf \((.*?)\);(.*?)\n\s*wire } $netlist -> names declarations]} {
    error "no ports of ibf in $views/ibf.v"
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
set ::ibf_corner $corner
read_sdc $views/ibf_func.sdc

foreach {direction port} [list input $::env(INPUT_PORT) output $::env(OUTPUT_PORT)] {
    foreach side {max min} {
        set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
        set end [lindex [find_timing_paths $from_to [get_ports $port] -path_delay $side -group_path_count 1] 0]
        puts [format "path %s %s %s slack %.4f" $direction $port $side [expr {[$end slack] * 1e9}]]
    }
}
