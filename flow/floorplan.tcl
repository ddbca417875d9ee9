# Floorplan of ibf

source flow/kit.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_verilog build/flow/netlist.v
link_design ibf
set block [ord::get_db_block]

# Swap flops for scan flops
# scan_replace crashes once the power grid exists, so it runs first.
scan_replace

# Connect the scan enables and park the scan inputs
# Until the chains are stitched, each scan flop takes its own output as scan
# data, so no scan pin floats and every timing endpoint stays constrained.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    $enable connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    $data connect [$output getNet]
    incr scan_flops
}
puts "scan flops: $scan_flops, enables on scan_en"

# Give every tied pin its own tie cell
# This comes before sizing so that the core counts the tie cells, one for
# each flop without a reset among others.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set cell [lindex [get_lib_cells */[lindex [split $tie /] 0]] 0]
    repair_tie_fanout [get_name [get_property $cell library]]/$tie
}

# Measure the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline frozen at RTL freeze
# The die was sized once for 53% utilization at 1.6:1 and is now fixed, so
# that a later netlist moves neither the macros nor the pins nor the trunk.
# The margin leaves room for the pins' access outside the rows.
set utilization 0.53
set aspect 1.6
set site_width 0.48
set row_height 3.78
set die_width 1948.32
set die_height 1228.50
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Macro geometry
# The west channel between the core edge and the macros is left for the
# core_clk trunk, which runs south from the north-west corner.
set halo 20.0
set west_channel 60.0
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
foreach role {coef0 coef1 coef2 coef3 state ingress egress} pattern {
    {u_coef_sram0\.u_macro$} {u_coef_sram1\.u_macro$} {u_coef_sram2\.u_macro$} {u_coef_sram3\.u_macro$}
    {u_state_sram\.u_macro$} {u_ingress_buf\.u_macro$} {u_egress_buf\.u_macro$}
} {
    set macro($role) [find_macro $pattern]
    set master [$macro($role) getMaster]
    set width($role) [ord::dbu_to_microns [$master getWidth]]
    set height($role) [ord::dbu_to_microns [$master getHeight]]
}

# North row: C0, C1 and the state SRAM, pins south toward the array
set x_coef0 [expr {$core_left + $west_channel}]
set x_coef1 [expr {$x_coef0 + $width(coef0) + 2 * $halo}]
set x_state [expr {$core_right - $width(state)}]
set y_north [expr {$core_top - $height(coef0)}]
if {$x_coef1 + $width(coef1) + 2 * $halo > $x_state} {
    error "north row does not fit: C1 ends at [expr {$x_coef1 + $width(coef1)}] um, state SRAM starts at $x_state um"
}

# South corners: ingress and egress buffers, pins north toward the rf logic
set x_ingress [expr {$core_left + $west_channel}]
set x_egress [expr {$core_right - $width(egress)}]
set apb_gap 100.0
if {$x_ingress + $width(ingress) + 2 * $halo + $apb_gap > $x_egress} {
    error "south row leaves no room for the APB pins"
}

# C2 and C3 under C0 and C1, pins north toward the array
# The band below them holds the rf logic and the APB slave, and takes this
# share of the free height between the buffers and the north row.
set south_band 0.3
set free_low [expr {$core_bottom + $height(ingress) + $halo}]
set free_high [expr {$y_north - $halo}]
set free_height [expr {$free_high - $free_low - $height(coef2) - 2 * $halo}]
set y_coef_south [expr {$free_low + $south_band * $free_height + $halo}]

# Snap to the row and site grid
proc snap {value pitch origin} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
foreach {role x y orientation} [list \
    coef0 $x_coef0 $y_north R0 \
    coef1 $x_coef1 $y_north R0 \
    state $x_state [expr {$core_top - $height(state)}] R0 \
    coef2 $x_coef0 $y_coef_south MX \
    coef3 $x_coef1 $y_coef_south MX \
    ingress $x_ingress $core_bottom MX \
    egress $x_egress $core_bottom MX] {
    set x [snap $x $site_width $core_left]
    set y [snap $y $row_height $core_bottom]
    if {$x + $width($role) > $core_right} { set x [expr {$x - $site_width}] }
    if {$y + $height($role) > $core_top} { set y [expr {$y - $row_height}] }
    place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orientation -exact
}

# Keep-outs around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [ord::microns_to_dbu $halo]
foreach role [array names macro] {
    odb::dbBox_create $macro($role) $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Check macro legality
set core [$block getCoreArea]
foreach role [array names macro] {
    set box [$macro($role) getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $role lies outside the core"
    }
    foreach other [array names macro] {
        if {$other eq $role} continue
        set next [$macro($other) getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros $role and $other overlap"
        }
    }
}

# Record the floorplan figures for the floorplan check
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
foreach {name value} [list \
    floorplan_utilization [expr {($cell_area + $macro_area) / $core_um2}] \
    floorplan_cell_area $cell_area \
    floorplan_macro_area $macro_area \
    target_utilization $utilization \
    target_aspect $aspect \
    macro_halo $halo] {
    odb::dbDoubleProperty_create $block $name $value
}

# Pins
source flow/pins.tcl

# Power grid
source flow/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db build/flow/floorplan.odb
