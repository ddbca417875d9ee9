# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps with the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the core
# They run parallel to the rails, so they are a grid of their own. In the
# rail grid pdngen finds no via from the rails to them and stops on
# unrepaired channels (PDN-0179). Each strap is centred on a rail of its own
# net: the pitch is ten rows and the two nets lie five rows apart, so the
# rail vias of the other net stay 3.78 um from the strap's centre. Off the
# rails, a strap edge came 0.02 um from the other net's rail and its via
# pad on Metal5 shorted to the strap.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 37.8 -offset 7.56
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Metal5 across the SRAM supply pins, which run north-south on Metal4
define_pdn_grid -macro -name sram -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
