# Clock sinks of ibf

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set design $::env(DATABASE)
set corner $::env(CORNER)
set out $::env(OUT)
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set_thread_count 2

# Read the core_clk period of the design file
set design_period [exec python3 -c {
import json, sys
clock = json.load(open(sys.argv[1]))["clocks"][0]
print(clock["period_ns"] if clock["port"] == "core_clk" else "none")
} $design_json]

# Read the corner's views
# The SRAMs have fast views only at -55 C, so those are paired with the cells' -40 C corner.
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} \
    none {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}]
if {![dict exists $views $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
puts "corner $corner: $cell_view"

# Read the layout, or a netlist with the kit LEF
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_verilog $design
    link_design ibf
}
set block [ord::get_db_block]
puts "read $design: [llength [$block getInsts]] instances"
source flow/checks/rename_nets.tcl

# Extract parasitics of a routed layout
# The kit's rules are nominal, so capacitance is moved 12% up at the slow
# corner and 12% down at the fast one, as in the sign-off timing. A warning
# while reading them back means a net lost its parasitics.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set parasitics none
if {$corner ne "none" && $routed} {
    source flow/checks/via_resistance.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef [file rootname $out].spef
    write_spef $spef
    utl::teeStringBegin
    read_spef $spef
    set warnings [regexp -all -line {^\[WARNING STA-\d+\]} [utl::teeStringEnd]]
    set parasitics [expr {$warnings ? "incomplete" : "extracted"}]
    puts "$warnings warnings while reading the parasitics"
} elseif {$corner ne "none" && [llength [$block getRows]]} {
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
    set parasitics estimated
}
puts "parasitics: $parasitics"

# Propagate the functional clocks
# The constraints are read at every corner for the period check. Clocks and
# arrivals are still reported at the timing corners only.
set ::clock_tree_built 1
read_sdc constraints/ibf_func.sdc
set sdc_period [get_property [get_clocks core_clk] period]
set period_line "core_clk period: [format %g $sdc_period] ns in the constraints, $design_period ns in $design_json"
puts $period_line

# Clock gates and the root port above a clock pin
# Buffers, inverters and delay cells are passed, and so is a gate from its
# GCLK to its CLK. Anything else ends the trace as an unknown source.
proc trace_clock {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port:[[lindex [$net getBTerms] 0] getName] $gates]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [list undriven:[$net getName] $gates]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return [list cell:[$inst getName] $gates]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list unconnected $gates]
}

# Clock gates whose enable an instance drives, through buffers, inverters and delay cells
proc enabled_gates {inst} {
    set gates {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set load_inst [$load getInst]
            if {![$load isInputSignal]} continue
            if {[[$load_inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                if {[[$load getMTerm] getName] eq "GATE"} {
                    lappend gates [$load_inst getName]
                }
                continue
            }
            set inputs 0
            foreach candidate [$load_inst getITerms] {
                incr inputs [$candidate isInputSignal]
            }
            if {$inputs == 1} {
                lappend gates {*}[enabled_gates $load_inst]
            }
        }
    }
    return $gates
}

# Trace every register and SRAM clock pin
set pins [all_registers -edge_triggered -clock_pins]
set file [open $out w]
puts $file "# database $design parasitics $parasitics core_clk_period_ns [format %g $sdc_period]"
puts $file [join {pin master kind source gates enables clocks arrival_ns} "\t"]
set count 0
foreach pin $pins {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
    lassign [trace_clock $iterm] source gates
    set enables [expr {$kind eq "flop" ? [enabled_gates $inst] : {}}]
    set clocks {}
    set arrival -
    if {$corner ne "none"} {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            set arrival [format %.4f $value]
        }
    }
    puts $file [join [list $name [[$inst getMaster] getName] $kind $source [join $gates ,] [join $enables ,] [join $clocks ,] $arrival] "\t"]
    incr count
}
close $file
puts "wrote $out: $count clock pins"

# Stop on a period that differs from the design file's
if {![string is double -strict $design_period] || abs($sdc_period - $design_period) > 1e-4} {
    puts "FAIL  $period_line"
    exit 1
}
