# Database of the linked netlist

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set_thread_count 4

# Read the kit views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Link the netlist and write it in place of the layout
# The database has no rows or wires, so only checks that read the netlist
# (structure, crossings) judge it.
read_verilog build/flow/netlist.v
link_design ibf
write_db build/flow/final.odb
puts "netlist database: [llength [[ord::get_db_block] getInsts]] instances in build/flow/final.odb"
