# Port registers beside their pads
# The registers that meet a signal pad directly, with the wrapped cell between a channel's output registers and its
# pads (scan output mux, forwarded clock inverter), are held to a small region at the core edge in front of the pad.
# An output pad into 10 pF takes about 5 ns at the slow corner, so the port budgets leave room for the link and ring
# clock trees only when these wires are short. A region that would meet a macro's halo moves inwards past it.

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set region_depth $port_region_depth
set flops [dict values $scan_twins]

# Keep-out boxes of the macros, in microns
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
            [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The cells on a pad's core net that belong beside it
proc port_cells {net pad_iterm} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$iterm eq $pad_iterm} {
            continue
        }
        if {$master in $::flops && $pin in {D Q}} {
            lappend cells $inst
        } elseif {[regexp {u_scan_out_mux|u_clock_inverter} [$inst getName]] && [$iterm isOutputSignal]} {
            lappend cells $inst
            foreach input [$inst getITerms] {
                set source [$input getNet]
                if {[$input isInputSignal] && $source ne "NULL"} {
                    foreach driver [$source getITerms] {
                        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $::flops} {
                            lappend cells [$driver getInst]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $cells]
}

set regions 0
set held 0
set made_regions {}
foreach pad [$block getInsts] {
    set master [[$pad getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
        set iterm [$pad findITerm p2c]
    } elseif {$master eq "sg13g2_IOPadOut30mA"} {
        set iterm [$pad findITerm c2p]
    } else {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set cells [port_cells $net $iterm]
    if {![llength $cells]} {
        continue
    }

    # A box of the pad's width at the core edge that faces it
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set half [expr {$pad_width / 2}]
    if {[$box yMin] / $dbu >= $core_y1} {
        set region [list [expr {$x - $half}] [expr {$core_y1 - $region_depth}] [expr {$x + $half}] $core_y1]
        set inwards {0 -1}
    } elseif {[$box yMax] / $dbu <= $core_y0} {
        set region [list [expr {$x - $half}] $core_y0 [expr {$x + $half}] [expr {$core_y0 + $region_depth}]]
        set inwards {0 1}
    } elseif {[$box xMin] / $dbu >= $core_x1} {
        set region [list [expr {$core_x1 - $region_depth}] [expr {$y - $half}] $core_x1 [expr {$y + $half}]]
        set inwards {-1 0}
    } else {
        set region [list $core_x0 [expr {$y - $half}] [expr {$core_x0 + $region_depth}] [expr {$y + $half}]]
        set inwards {1 0}
    }
    lassign $region x0 y0 x1 y1
    set region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
    foreach keep_out $keep_outs {
        if {[overlaps $region $keep_out]} {
            lassign $region x0 y0 x1 y1
            lassign $keep_out kx0 ky0 kx1 ky1
            lassign $inwards dx dy
            if {$dy < 0} {
                set region [list $x0 [expr {$ky0 - $region_depth}] $x1 $ky0]
            } elseif {$dy > 0} {
                set region [list $x0 $ky1 $x1 [expr {$ky1 + $region_depth}]]
            } elseif {$dx < 0} {
                set region [list [expr {$kx0 - $region_depth}] $y0 $kx0 $y1]
            } else {
                set region [list $kx1 $y0 [expr {$kx1 + $region_depth}] $y1]
            }
        }
    }

    # Corner pads of two sides reach for the same corner of the core, and a cell in the overlap of two regions belongs
    # to neither in the placement check, so a region gives way along its edge to those made before it.
    lassign $inwards dx dy
    foreach made $made_regions {
        if {[overlaps $region $made]} {
            lassign $region x0 y0 x1 y1
            lassign $made mx0 my0 mx1 my1
            if {$dx == 0} {
                set region [expr {$mx0 <= $x0 ? [list $mx1 $y0 $x1 $y1] : [list $x0 $y0 $mx0 $y1]}]
            } else {
                set region [expr {$my0 <= $y0 ? [list $x0 $my1 $x1 $y1] : [list $x0 $y0 $x1 $my0]}]
            }
        }
    }
    lappend made_regions $region

    set name [regsub {\..*} [$pad getName] {}]
    set placement [odb::dbRegion_create $block $name]
    odb::dbBox_create $placement {*}[lmap value $region { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $placement $name]
    foreach cell $cells {
        $group addInst $cell
        incr held
    }
    incr regions
}
puts "port registers: $held cells in $regions regions beside their pads"
