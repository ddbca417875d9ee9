# Port budgets of one mode at one corner

source flow/views_corner.tcl
source flow/views_budgets.tcl
set mode $::env(MODE)
read_sdc constraints/ibf_$mode.sdc

# Write the constraints as read and their budgets against the ideal clock
set rows [port_budgets $work/ibf_${mode}_$corner.written.sdc]
write_budgets $rows $work/budgets_${mode}_$corner.tsv
puts "views: $mode at $corner, [llength $rows] port delays in $work/budgets_${mode}_$corner.tsv"
