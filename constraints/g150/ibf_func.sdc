# ibf functional mode, 150 MHz grade

set core_period 6.66
set rf_period 23.8
set apb_period 20.0
source constraints/ibf_clocks.sdc

# Functional mode holds scan shift off and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
# Functional mode selects the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]

source constraints/ibf_interfaces.sdc
