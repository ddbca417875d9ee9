# Parasitics of the F-1 ECO at each corner

set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
read_db $database

# Extract with the kit's rules, scaled for each corner as the flow does
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $parasitics.nominal.spef

set in [open $parasitics.nominal.spef]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $parasitics.$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    puts "wrote $parasitics.$corner.spef"
}
file delete $parasitics.nominal.spef
