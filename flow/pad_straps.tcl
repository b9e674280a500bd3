# Straps from the supply pads to the core ring
# The pads' core supply pins end 2 um short of the edge that faces the core, where the grid generator looks for them,
# so each VDD and VSS pad gets its own strap. VDD is the outer ring: a VDD pad reaches it on TopMetal2 from its vdd pin.
# A VSS pad leaves its vss pin on TopMetal1; on the north and south sides that strap crosses the VDD ring (TopMetal2)
# and lands on the VSS ring, and on the east and west sides, where the ring is TopMetal1, it climbs to TopMetal2 on
# the pin and crosses there. Each strap takes the widest window of the pad's width that no VDD mesh stripe crosses.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set strap_clearance [expr {round(5.0 * $dbu)}]
set strap_margin [expr {round(5.0 * $dbu)}]
set strap_via_count 0

# Shapes of a supply net on a layer, as {x0 y0 x1 y1} in database units
proc net_shapes {net layer} {
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# The pin shapes of an instance's terminal on a layer, placed
proc pin_shapes {inst terminal layer} {
    set shapes {}
    set transform [$inst getTransform]
    foreach pin [[[$inst getMaster] findMTerm $terminal] getMPins] {
        foreach box [$pin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $shapes
}

# The widest part of the range from low to high, across the strap, that no blocking shape beside the strap's length
# comes closer to than the clearance; along is 0 for a vertical strap (windows in x), 1 for a horizontal one
proc widest_window {low high start end blocking along} {
    set free [list [list $low $high]]
    foreach shape $blocking {
        lassign $shape x0 y0 x1 y1
        if {$along == 0} {
            lassign [list $x0 $x1 $y0 $y1] cross0 cross1 length0 length1
        } else {
            lassign [list $y0 $y1 $x0 $x1] cross0 cross1 length0 length1
        }
        if {$length1 <= $start || $length0 >= $end} {
            continue
        }
        set cut0 [expr {$cross0 - $::strap_clearance}]
        set cut1 [expr {$cross1 + $::strap_clearance}]
        set next {}
        foreach window $free {
            lassign $window w0 w1
            if {$cut1 <= $w0 || $cut0 >= $w1} {
                lappend next $window
                continue
            }
            if {$cut0 > $w0} {
                lappend next [list $w0 $cut0]
            }
            if {$cut1 < $w1} {
                lappend next [list $cut1 $w1]
            }
        }
        set free $next
    }
    set best {}
    foreach window $free {
        if {$best eq "" || [lindex $window 1] - [lindex $window 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $window
        }
    }
    return $best
}

# TopVia2 cuts that the grid generator has already put on a net, as {x0 y0 x1 y1} in database units
proc net_top_cuts {net} {
    set cuts {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getName] eq "TopVia2"} {
                    lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                }
            }
        }
    }
    return $cuts
}

# The parts of a rectangle that keep a new cut's spacing from the cuts given: each cut that comes near splits the
# rectangle across the strap, above and below it
proc clear_of_cuts {rect cuts along} {
    set keep [expr {round((1.06 + 0.55) * $::dbu)}]
    set parts [list $rect]
    foreach cut $cuts {
        lassign $cut c0 c1 c2 c3
        set next {}
        foreach part $parts {
            lassign $part x0 y0 x1 y1
            if {$c2 + $keep <= $x0 || $c0 - $keep >= $x1 || $c3 + $keep <= $y0 || $c1 - $keep >= $y1} {
                lappend next $part
            } elseif {$along} {
                lappend next [list $x0 $y0 $x1 [expr {$c1 - $keep}]] [list $x0 [expr {$c3 + $keep}] $x1 $y1]
            } else {
                lappend next [list $x0 $y0 [expr {$c0 - $keep}] $y1] [list [expr {$c2 + $keep}] $y0 $x1 $y1]
            }
        }
        set parts $next
    }
    set size [expr {round(2.0 * $::dbu)}]
    return [lmap part $parts {
        lassign $part x0 y0 x1 y1
        expr {$x1 - $x0 >= $size && $y1 - $y0 >= $size ? $part : [continue]}
    }]
}

# TopVia2 arrays filling a rectangle where a TopMetal1 and a TopMetal2 shape of one net overlap, clear of the grid's
# own cuts there; along is 1 for a horizontal strap
proc top_vias {wire net rect along} {
    foreach part [clear_of_cuts $rect [net_top_cuts $net] $along] {
        top_via_array $wire {*}$part
    }
}

# One TopVia2 array filling a rectangle
proc top_via_array {wire x0 y0 x1 y1} {
    set cut [expr {round(0.9 * $::dbu)}]
    set pitch [expr {round(1.96 * $::dbu)}]
    set enclosure [expr {round(0.55 * $::dbu)}]
    set columns [expr {max(1, ($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1)}]
    set rows [expr {max(1, ($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1)}]
    set name pad_strap_via_${columns}x${rows}
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $::block $name]
        set params [odb::dbViaParams]
        $params setBottomLayer $::top1
        $params setCutLayer [$::tech findLayer TopVia2]
        $params setTopLayer $::top2
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing [expr {$pitch - $cut}]
        $params setYCutSpacing [expr {$pitch - $cut}]
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    incr ::strap_via_count
}

# Side of a pad from its place against the core
proc pad_side {inst} {
    set box [$inst getBBox]
    set core [$::block getCoreArea]
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box xMin] >= [$core xMax]} { return east }
    return west
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set straps 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net $vdd
        set wire $vdd_wire
        set layer $top2
        set terminal vdd
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net $vss
        set wire $vss_wire
        set layer $top1
        set terminal vss
    } else {
        continue
    }
    set side [pad_side $inst]
    set vertical [expr {$side in {north south}}]

    # Pin nearest the core, and the ring segment of the net on this side
    set pins [pin_shapes $inst $terminal $layer]
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set pin [lindex [lsort -integer -index 0 [lmap shape $pins {
        lassign $shape x0 y0 x1 y1
        list [expr {$vertical ? abs(($y0 + $y1) / 2 - $centre_y) : abs(($x0 + $x1) / 2 - $centre_x)}] $shape
    }]] 0 1]
    set ring_layer [expr {$vertical ? $top2 : $top1}]
    set ring {}
    foreach shape [net_shapes $net $ring_layer] {
        lassign $shape x0 y0 x1 y1
        lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] px0 py0 px1 py1
        set long [expr {$vertical ? $x1 - $x0 > 10 * ($px1 - $px0) && $x0 < $px1 && $x1 > $px0 : $y1 - $y0 > 10 * ($py1 - $py0) && $y0 < $py1 && $y1 > $py0}]
        set between [expr {$side eq "north" ? $y0 < $py0 && $y0 > [$core yMax] :
                           $side eq "south" ? $y1 > $py1 && $y1 < [$core yMin] :
                           $side eq "east" ? $x0 < $px0 && $x0 > [$core xMax] : $x1 > $px1 && $x1 < [$core xMin]}]
        if {$long && $between} {
            set ring $shape
        }
    }
    if {$pin eq "" || $ring eq ""} {
        error "pad straps: no $terminal pin or ring segment for [$inst getName] on the $side side"
    }
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    lassign $ring ring_x0 ring_y0 ring_x1 ring_y1

    # Length of the strap, from the far edge of the ring segment to the far edge of the pin
    if {$side eq "north"} {
        lassign [list $ring_y0 $pin_y1] start end
    } elseif {$side eq "south"} {
        lassign [list $pin_y0 $ring_y1] start end
    } elseif {$side eq "east"} {
        lassign [list $ring_x0 $pin_x1] start end
    } else {
        lassign [list $pin_x0 $ring_x1] start end
    }

    # A VSS strap on the east and west sides crosses the VDD ring on TopMetal2, from a via on its pin
    set strap_layer $layer
    if {$net eq $vss && !$vertical} {
        set strap_layer $top2
    }
    # Across the strap it stays within both the pin and the ring segment, which ends short of the corner pads
    set across_low [expr {($vertical ? max($pin_x0, $ring_x0) : max($pin_y0, $ring_y0)) + $strap_margin}]
    set across_high [expr {($vertical ? min($pin_x1, $ring_x1) : min($pin_y1, $ring_y1)) - $strap_margin}]
    set other [expr {$net eq $vdd ? $vss : $vdd}]
    set window [widest_window $across_low $across_high $start $end [net_shapes $other $strap_layer] [expr {$vertical ? 0 : 1}]]
    if {$window eq "" || [lindex $window 1] - [lindex $window 0] < 10 * $dbu} {
        error "pad straps: no room for a strap from [$inst getName]"
    }
    lassign $window w0 w1
    if {$vertical} {
        set strap [list $w0 $start $w1 $end]
    } else {
        set strap [list $start $w0 $end $w1]
    }
    odb::dbSBox_create $wire $strap_layer {*}$strap STRIPE

    # Vias where the strap changes layer: on the ring segment, and for an east or west VSS pad also on the pin
    if {$strap_layer ne $ring_layer} {
        lassign $strap sx0 sy0 sx1 sy1
        top_vias $wire $net [list [expr {max($sx0, $ring_x0)}] [expr {max($sy0, $ring_y0)}] \
            [expr {min($sx1, $ring_x1)}] [expr {min($sy1, $ring_y1)}]] [expr {!$vertical}]
    }
    if {$strap_layer ne $layer} {
        lassign $strap sx0 sy0 sx1 sy1
        top_vias $wire $net [list [expr {max($sx0, $pin_x0)}] [expr {max($sy0, $pin_y0)}] \
            [expr {min($sx1, $pin_x1)}] [expr {min($sy1, $pin_y1)}]] [expr {!$vertical}]
    }
    incr straps
}
puts "pad straps: $straps supply pads joined to the core ring, $strap_via_count via arrays"
if {$straps != 10} {
    error "pad straps: $straps supply pads found, 10 expected"
}
