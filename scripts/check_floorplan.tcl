# Floorplan and scan targets, held against a placed database and the flow's settings

source flow/settings.tcl

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    source $::env(CHECK_FAULTS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc judge {ok what} {
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr ::failures
    }
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Die
judge [expr {abs(($die_x1 - $die_x0) - ($die_y1 - $die_y0)) < 0.001}] \
    [format "die is square: %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# Utilization
# The floorplan sizes the core for the target; placement and repair may add cells up to the routable limit.
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {$cell_area / $core_area}]
judge [expr {$utilization == 0.52}] "flow utilization setting is 0.52: $utilization"
judge [expr {$used >= $utilization - 0.01 && $used <= $utilization + 0.10}] \
    [format "utilization %.1f%% within %.0f%% and %.0f%%" [expr {100 * $used}] [expr {100 * ($utilization - 0.01)}] [expr {100 * ($utilization + 0.10)}]]

# Macros
set banks {}
set controls {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq $bank_master} {
        lappend banks $inst
    } elseif {$name eq $control_master} {
        lappend controls $inst
    }
}
judge [expr {[llength $banks] == 8 && [llength $controls] == 4 && [llength $macros] == 12}] \
    "macros: [llength $banks] banks, [llength $controls] control macros, [llength $macros] in all"

foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set name [$inst getName]
    judge [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$name inside the core"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    set on_sites [expr {abs(fmod($x0 - $core_x0 + 1e-6, $site_width)) < 0.002 && abs(fmod($y0 - $core_y0 + 1e-6, $row_height)) < 0.002}]
    judge $on_sites [format "$name on the site grid at %.3f %.3f" $x0 $y0]
    foreach other $macros {
        if {$other ne $inst} {
            lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
            set apart [expr {$x1 + 2 * $macro_halo <= $ox0 + 0.001 || $ox1 + 2 * $macro_halo <= $x0 + 0.001 ||
                             $y1 + 2 * $macro_halo <= $oy0 + 0.001 || $oy1 + 2 * $macro_halo <= $y0 + 0.001}]
            if {!$apart} {
                judge 0 "$name and [$other getName] keep both halos apart"
            }
        }
    }
}

# The macros' pins lie on the bottom edge of the master, so R0 faces them south and MX north.
proc pin_edge {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { return [list south $y0] }
        MX { return [list north $y1] }
        default { return [list other 0] }
    }
}

set bank_rows [lsort -real -unique [lmap inst $banks { expr {[lindex [box_um [$inst getBBox]] 1]} }]]
judge [expr {[llength $bank_rows] == 4}] "bank array has four rows: $bank_rows"
foreach inst $banks {
    set row [lsearch -real $bank_rows [lindex [box_um [$inst getBBox]] 1]]
    set wanted [expr {$row % 2 == 0 ? "MX" : "R0"}]
    judge [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in row $row is $wanted ([$inst getOrient])"
    # Its pins must face a bank channel, with the facing row's pins across it
    lassign [pin_edge $inst] side edge
    set faced 0
    foreach other $banks {
        lassign [pin_edge $other] other_side other_edge
        if {$other ne $inst && $side ne $other_side && abs(abs($edge - $other_edge) - $bank_channel) < $row_height} {
            set faced 1
        }
    }
    judge $faced "[$inst getName] pins face a $bank_channel um channel"
}
set bank_x0 [tcl::mathfunc::min {*}[lmap inst $banks { lindex [box_um [$inst getBBox]] 0 }]]
set bank_x1 [tcl::mathfunc::max {*}[lmap inst $banks { lindex [box_um [$inst getBBox]] 2 }]]
judge [expr {abs(($bank_x0 + $bank_x1) - ($core_x0 + $core_x1)) / 2 <= 2 * $site_width}] \
    [format "bank array centred in x: %.2f to %.2f um in a core of %.2f to %.2f um" $bank_x0 $bank_x1 $core_x0 $core_x1]

set previous ""
foreach name $control_order {
    set inst [lsearch -inline -glob [lmap inst $controls { list [$inst getName] $inst }] "*$name\[./\]*"]
    if {$inst eq ""} {
        judge 0 "control macro $name found"
        continue
    }
    set inst [lindex $inst 1]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    judge [expr {[$inst getOrient] eq "R0"}] "$name pins face south ([$inst getOrient])"
    judge [expr {$core_y1 - $y1 < $row_height}] [format "$name flush with the north core edge (%.2f um off)" [expr {$core_y1 - $y1}]]
    if {$previous ne ""} {
        judge [expr {$x0 > $previous}] "$name east of the one before"
    }
    set previous $x0
}

# Keep-outs
# Every halo holds no rows and a hard blockage, so that no placer puts a cell there. Once the cells are legalized, none
# may lie within a halo; before that (global placement) they are not yet on rows and only the keep-outs are judged.
judge [expr {$macro_halo >= 20.0}] "macro halo of at least 20 um: $macro_halo"
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [box_um [$blockage getBBox]]
    }
}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set want [list [expr {max($core_x0, $mx0 - $macro_halo)}] [expr {max($core_y0, $my0 - $macro_halo)}] \
        [expr {min($core_x1, $mx1 + $macro_halo)}] [expr {min($core_y1, $my1 + $macro_halo)}]]
    set covered 0
    foreach box $hard {
        lassign $box bx0 by0 bx1 by1
        lassign $want wx0 wy0 wx1 wy1
        if {$bx0 <= $wx0 + 0.001 && $by0 <= $wy0 + 0.001 && $bx1 >= $wx1 - 0.001 && $by1 >= $wy1 - 0.001} {
            set covered 1
        }
    }
    judge $covered "[$macro getName] halo held by a hard blockage"
    set rows_inside 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {$rx1 > [lindex $want 0] + 0.001 && $rx0 < [lindex $want 2] - 0.001 && $ry1 > [lindex $want 1] + 0.001 && $ry0 < [lindex $want 3] - 0.001} {
            incr rows_inside
        }
    }
    judge [expr {$rows_inside == 0}] "[$macro getName] halo free of rows ($rows_inside)"
}
set legal 1
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {abs(fmod($y0 - $core_y0 + 1e-4, $row_height)) > 0.001 || abs(fmod($x0 - $core_x0 + 1e-4, $site_width)) > 0.001} {
        set legal 0
        break
    }
}
if {$legal} {
    set intruders 0
    set example ""
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        foreach macro $macros {
            lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
            if {$x1 > $mx0 - $macro_halo + 0.001 && $x0 < $mx1 + $macro_halo - 0.001 &&
                $y1 > $my0 - $macro_halo + 0.001 && $y0 < $my1 + $macro_halo - 0.001} {
                incr intruders
                set example "[$inst getName] by [$macro getName]"
            }
        }
    }
    judge [expr {$intruders == 0}] "no cell inside a macro halo ($intruders, $example)"
} else {
    puts "NOTE cells are not legalized yet, so only the keep-outs are judged"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
judge [expr {$soft >= 4}] "soft blockages at the four bank channel mouths: $soft"

# Pads
# Side from the pad's place in the ring; order along the side as the pad table lists it
set pad_band [expr {$bondpad_size + $sealring_offset + $pad_height + 1.0}]
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [regexp {^(u_pad_[^./]+)} [$inst getName] -> wrapper]} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$y > $die_y1 - $pad_band} {
            set side north
            set along $x
        } elseif {$y < $die_y0 + $pad_band} {
            set side south
            set along $x
        } elseif {$x > $die_x1 - $pad_band} {
            set side east
            set along [expr {-$y}]
        } else {
            set side west
            set along $y
        }
        dict set pads $wrapper [list $side $along]
    }
}
judge [expr {[dict size $pads] == 84}] "84 pads: [dict size $pads]"
foreach {side wrappers} $pad_sides {
    set wrong [lmap wrapper $wrappers {
        expr {[dict exists $pads $wrapper] && [lindex [dict get $pads $wrapper] 0] eq $side ? [continue] : $wrapper}
    }]
    judge [expr {[llength $wrong] == 0}] "pads on the $side side: [llength $wrappers] listed, misplaced: $wrong"
    set placed [lmap wrapper $wrappers { expr {[dict exists $pads $wrapper] ? [list $wrapper [lindex [dict get $pads $wrapper] 1]] : [continue]} }]
    set order [lmap entry [lsort -real -index 1 $placed] { lindex $entry 0 }]
    judge [expr {$order eq [lmap entry $placed { lindex $entry 0 }]}] "pads on the $side side in table order"
}

# Port registers
# Each register that meets a signal pad keeps to its region in front of the pad, once the cells are legalized
set regions [$block getRegions]
judge [expr {[llength $regions] > 0}] "port register regions: [llength $regions]"
if {$legal} {
    set strays {}
    foreach region $regions {
        foreach box [$region getBoundaries] {
            lassign [box_um $box] rx0 ry0 rx1 ry1
        }
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                if {$x0 < $rx0 - 0.001 || $y0 < $ry0 - 0.001 || $x1 > $rx1 + 0.001 || $y1 > $ry1 + 0.001} {
                    lappend strays [$inst getName]
                }
            }
        }
    }
    judge [expr {[llength $strays] == 0}] "port registers inside their regions: [llength $strays] outside [lrange $strays 0 2]"
}

# Routing layers
set tech [$db getTech]
judge [expr {$min_routing_layer eq "Metal2" && $max_routing_layer eq "TopMetal1"}] \
    "routing layers $min_routing_layer to $max_routing_layer"
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
judge [expr {[$block getMinRoutingLayer] == $lowest && [$block getMaxRoutingLayer] == $highest}] \
    "database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], settings $lowest to $highest"

# Scan
# Every flop is a scan twin whose enable is the scan_en pad's net or a buffer of it
set plain 0
set scan_flops 0
set unenabled 0
set twins [dict values $scan_twins]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        incr plain
    } elseif {$master in $twins} {
        incr scan_flops
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            incr unenabled
        }
    }
}
judge [expr {$plain == 0 && $scan_flops > 0}] "every flop is a scan flop: $scan_flops scan, $plain plain"
judge [expr {$unenabled == 0}] "every scan flop has its enable connected: $unenabled open"

# The pins that a net reaches through buffers and delay cells, with the number of inverters on the way
proc reached {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
                set out [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] [expr {$inverted + ($kind eq "inv")}]]
                }
            } else {
                lappend found [list $iterm $inverted]
            }
        }
    }
    return $found
}

proc pad_core_net {wrapper pin} {
    foreach inst [$::block getInsts] {
        if {[string match "$wrapper\[./\]*" [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    return NULL
}

# Chain N runs from the ulN_data[0] pad from scan input to scan input, through buffers and delay cells alone, into
# the scan output mux of channel N, and the four chains hold every scan flop once, balanced within one flop.
set chained {}
set lengths {}
foreach chain {0 1 2 3} {
    set net [pad_core_net u_pad_ul${chain}_data_0 p2c]
    set length 0
    set fault ""
    set last ""
    while {$fault eq "" && $net ne "NULL"} {
        set next {}
        foreach hit [reached $net] {
            lassign $hit iterm inverted
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "A1" && [string match *.u_scan_out_mux.* [$inst getName]])} {
                lappend next [list $inst $pin $inverted]
            }
        }
        if {[llength $next] != 1} {
            set fault "[llength $next] scan inputs after [expr {$last eq "" ? "the pad" : [$last getName]}]"
            break
        }
        lassign [lindex $next 0] inst pin inverted
        if {$inverted % 2} {
            set fault "an odd number of inverters ahead of [$inst getName]"
        } elseif {$pin eq "A1"} {
            if {[string first "gen_channel\[$chain\].u_channel.u_scan_out_mux." [string map {\\ {}} [$inst getName]]] < 0} {
                set fault "ends in [$inst getName]"
            }
            break
        } elseif {[dict exists $chained $inst]} {
            set fault "reaches [$inst getName] a second time"
        } else {
            dict set chained $inst $chain
            set last $inst
            incr length
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {$fault eq "" && [string match *.stage1* [$last getName]]} {
        set fault "ends on the synchronizer stage [$last getName]"
    }
    judge [expr {$fault eq "" && $length > 0}] "scan chain $chain from ul${chain}_data\[0\] to dl${chain}_data\[0\]: $length flops[expr {$fault eq "" ? "" : ", $fault"}]"
    lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge [expr {$spread <= 1 && [dict size $chained] == $scan_flops}] \
    "scan chains of [join $lengths {, }] flops hold [dict size $chained] of $scan_flops scan flops, balanced within $spread"

# Every scan enable comes from the scan_en pad through buffers, without inversion
set enabled 0
foreach hit [reached [pad_core_net u_pad_scan_en p2c]] {
    lassign $hit iterm inverted
    if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] getName] in $twins && $inverted % 2 == 0} {
        incr enabled
    }
}
judge [expr {$enabled == $scan_flops}] "scan enable tree from the scan_en pad reaches $enabled of $scan_flops scan flops"

puts "floorplan check: $failures failed"
if {$failures} {
    exit 1
}
