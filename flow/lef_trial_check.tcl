# Wiring and supply checks of the trial top

set block [ord::get_db_block]
set instance [$block findInst ibf_block]
set master [$instance getMaster]
set signals {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signals [$mterm getName]
    }
}

# Shapes as {layer x1 y1 x2 y2}, touching when on one layer and not apart
proc touches {first second} {
    foreach a $first {
        foreach b $second {
            lassign $a layer ax1 ay1 ax2 ay2
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

proc box_shape {layer box {dx 0} {dy 0}} {
    list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

# Pieces of a net's routing, a via as its box on both of its layers
proc wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lappend pieces [list [box_shape [$via getBottomLayer] [$shape getBox]] \
                                    [box_shape [$via getTopLayer] [$shape getBox]]]
            } else {
                lappend pieces [list [box_shape [$shape getTechLayer] [$shape getBox]]]
            }
        }
    }
    return $pieces
}

# Check every block signal pin is wired to its top pin
lassign [$instance getOrigin] origin_x origin_y
if {[$instance getOrient] ne "R0"} {
    error "ibf_block placed [$instance getOrient], expected R0"
}
set wired 0
set unwired {}
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$iterm getNet]
    set pin_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_shapes [box_shape [$box getTechLayer] $box $origin_x $origin_y]
        }
    }
    set top_shapes {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend top_shapes [box_shape [$box getTechLayer] $box]
                }
            }
        }
    }
    set pieces [concat [list $pin_shapes] [wire_pieces $net]]
    set reached {0}
    set frontier {0}
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier current]
        for {set index 0} {$index < [llength $pieces]} {incr index} {
            if {$index ni $reached && [touches [lindex $pieces $current] [lindex $pieces $index]]} {
                lappend reached $index
                lappend frontier $index
            }
        }
    }
    set joined 0
    foreach index $reached {
        if {[llength $top_shapes] > 0 && [touches [lindex $pieces $index] $top_shapes]} {
            set joined 1
        }
    }
    if {$joined} {
        incr wired
    } else {
        lappend unwired [$mterm getName]
    }
}
set pins [expr {$wired + [llength $unwired]}]
lappend results [expr {$pins == [llength $signals] && [llength $unwired] == 0}] \
    "$wired of [llength $signals] block signal pins wired to their top pins[expr {[llength $unwired] ? ", not [lrange $unwired 0 7]" : ""}]"

# Count top nets whose wires touch an obstruction of their own layer
# A router that takes an obstruction as another net's metal reads each such
# wire as a short.
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [box_shape [$box getTechLayer] $box $origin_x $origin_y]
}
set touching {}
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach piece [wire_pieces $net] {
        if {[touches $piece $obstructions]} {
            lappend touching [$net getName]
            break
        }
    }
}
lappend results [expr {[llength $obstructions] > 0 && [llength $touching] == 0}] \
    "[llength $touching] top nets with wires touching an obstruction of their layer[expr {[llength $touching] ? ", such as [lrange $touching 0 3]" : ""}]"

# Count the TopMetal1 to TopMetal2 vias on every supply pin shape
set fed 0
set shapes 0
set via_count 0
set widest 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
                    lappend vias [list [box_shape [$via getBottomLayer] $sbox]]
                }
            } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                set widest [expr {max($widest, min([$sbox getDX], [$sbox getDY]))}]
            }
        }
    }
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            set stripe [list [box_shape [$box getTechLayer] $box $origin_x $origin_y]]
            incr shapes
            set on_stripe 0
            foreach via $vias {
                incr on_stripe [touches $stripe $via]
            }
            incr via_count $on_stripe
            incr fed [expr {$on_stripe > 0}]
        }
    }
}
lappend results [expr {$shapes > 0 && $fed == $shapes}] \
    "$fed of $shapes supply pin shapes with a via to TopMetal2, $via_count vias"
lappend results [expr {$widest > 0 && $widest <= 5000}] "TopMetal2 lines at most [expr {$widest / 1000.0}] um wide"
