# Routing of ibf

source flow/kit.tcl
source flow/timing_report.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc constraints/ibf_func.sdc
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Layer resistance and capacitance for the global-route estimates
source flow/layer_rc.tcl

# Routing layers and capacity
# Crowding Metal2 slows detailed routing most, so it keeps the largest
# reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, stopping on any overflow
set congestion build/flow/reports/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose} message]} {
    puts "global route failed: $message"
    puts "congestion markers in $congestion"
    exit 1
}
write_flow_db build/flow/global_route.odb

# Timing on global routes
estimate_parasitics -global_routing
puts "global route, mode func"
timing_report build/flow/reports/global_route_timing_func.txt "After global routing, mode func, global route parasitics"

# Repair what the routes cost
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
puts "global route after repair, mode func"
timing_report build/flow/reports/global_route_repaired_timing_func.txt "After repair on global routes, mode func, global route parasitics"

# Stop before detailed routing when setup is far from closed
set setup_worst [lindex [slack_summary slow max] 0]
if {$setup_worst < -0.2} {
    puts [format "setup WNS %.3f ns on global routes: fix timing before detailed routing" $setup_worst]
    exit 1
}

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations 3
check_placement -verbose

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 spacing next to some cells, so only
# fill cells go in, before detailed routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Detailed route
detailed_route -output_drc build/flow/reports/route_drc.rpt -verbose 1
write_flow_db build/flow/detail_route.odb

# Repair antennas left by the router
# The fill comes out first, because the diodes need free sites.
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file build/flow/reports/route_antennas.txt]} break
    puts "antenna repair round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route -output_drc build/flow/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file build/flow/reports/route_antennas.txt
write_flow_db build/flow/route.odb
