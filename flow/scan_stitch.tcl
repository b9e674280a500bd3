# Scan chains stitched by location after global placement, and the scan enable tree

source flow/settings.tcl
source flow/load.tcl
open_stage global_place 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_y0 [$core yMin]

# The paths into the output pads are held as they are from global placement on; the stitching lifts that hold while
# it rewires their scan pins, and sets it again at the end.
set held [concat [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }] \
    [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]]
foreach object $held {
    $object setDoNotTouch 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Instance names as the netlist has them, without the escapes of the database
proc plain {name} {
    string map {\\ {}} $name
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The core net of a pad, by the name of its wrapper
proc pad_net {wrapper pin} {
    foreach inst [$::block getInsts] {
        if {[string match "$wrapper\[./\]*" [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    error "scan: no pad $wrapper"
}

# Chain ends: scan input after the ulN_data[0] pad, scan output into the channel's scan output mux
set chain_inputs {}
set chain_outputs {}
foreach chain {0 1 2 3} {
    set net [pad_net u_pad_ul${chain}_data_0 p2c]
    lappend chain_inputs $net
    set mux ""
    foreach inst [$block getInsts] {
        if {[string match "*gen_channel\\\[$chain\\\].u_channel.u_scan_out_mux.*" [plain [$inst getName]]]} {
            set mux [$inst findITerm A1]
        }
    }
    if {$mux eq "" || $net eq "NULL"} {
        error "scan: chain $chain has no scan input net or no scan output mux"
    }
    lappend chain_outputs $mux
}

# Scan flops, with each synchronizer's first stage joined to the second stage that it feeds (through repair buffers)
# A first stage must never end a chain, where it would drive the output mux, and keeping the pair adjacent means its
# output still feeds only its second stage.
set twins [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
        lappend flops $inst
    }
}
set second_stages {}
set units {}
foreach flop $flops {
    if {![string match *.stage1* [$flop getName]]} {
        continue
    }
    set follower ""
    set nets [list [[$flop findITerm Q] getNet]]
    while {[llength $nets] && $follower eq ""} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $twins} {
                set follower $inst
            } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    if {$follower eq "" || ![string match *.stage2* [$follower getName]]} {
        error "scan: [$flop getName] feeds no second stage"
    }
    lappend units [list $flop $follower]
    dict set second_stages $follower 1
}
foreach flop $flops {
    if {![string match *.stage1* [$flop getName]] && ![dict exists $second_stages $flop]} {
        lappend units [list $flop]
    }
}

# Order by location
# The core is cut into strips, which are walked from south to north, alternately eastwards and westwards.
set strip [expr {round($scan_strip_height * $dbu)}]
set keyed {}
foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {($y - $core_y0) / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
}
set units [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

# Four segments of the walk, balanced within one flop
# A pair that would overrun a segment's length trades places with the next single flop.
set total [llength $flops]
set segments {}
set segment {}
set count 0
set target [expr {$total / 4 + (0 < $total % 4)}]
for {set i 0} {$i < [llength $units]} {incr i} {
    set unit [lindex $units $i]
    if {$count + [llength $unit] > $target} {
        set j [lsearch -start $i [lmap unit $units { llength $unit }] 1]
        if {$j < 0} {
            error "scan: no single flop left to balance segment [llength $segments]"
        }
        set single [lindex $units $j]
        set units [linsert [lreplace $units $j $j] $i $single]
        set unit $single
    }
    lappend segment $unit
    incr count [llength $unit]
    if {$count == $target} {
        lappend segments $segment
        set segment {}
        set count 0
        set target [expr {$total / 4 + ([llength $segments] < $total % 4)}]
    }
}

# Segments to chains
# Each chain takes the segment and direction that keep its hops to the scan input pad and the output mux shortest.
proc hops {segment chain} {
    foreach iterm [[lindex $::chain_inputs $chain] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [centre [$iterm getInst]]
        }
    }
    set output [centre [[lindex $::chain_outputs $chain] getInst]]
    expr {[distance $input [centre [lindex $segment 0 0]]] + [distance [centre [lindex $segment end end]] $output]}
}
set best ""
foreach order {
    {0 1 2 3} {0 1 3 2} {0 2 1 3} {0 2 3 1} {0 3 1 2} {0 3 2 1} {1 0 2 3} {1 0 3 2} {1 2 0 3} {1 2 3 0} {1 3 0 2} {1 3 2 0}
    {2 0 1 3} {2 0 3 1} {2 1 0 3} {2 1 3 0} {2 3 0 1} {2 3 1 0} {3 0 1 2} {3 0 2 1} {3 1 0 2} {3 1 2 0} {3 2 0 1} {3 2 1 0}
} {
    set length 0
    set chains {}
    foreach chain {0 1 2 3} segment_index $order {
        set forward [lindex $segments $segment_index]
        set backward [lreverse $forward]
        set ahead [hops $forward $chain]
        set behind [hops $backward $chain]
        lappend chains [expr {$ahead <= $behind ? $forward : $backward}]
        incr length [expr {min($ahead, $behind)}]
    }
    if {$best eq "" || $length < $best} {
        set best $length
        set chain_units $chains
    }
}

# First flops
# Each chain starts on the capture register of its scan input pad, so that the hop from the pad is a path of the
# pad's own clock and port budget rather than a bound between clocks. The register trades places with the chain's
# first single flop, which keeps the chains balanced.
foreach chain {0 1 2 3} {
    set first ""
    foreach iterm [[lindex $chain_inputs $chain] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $twins} {
            set first $inst
        }
    }
    if {$first eq ""} {
        error "scan: no register on the scan input of chain $chain"
    }
    set from ""
    foreach other {0 1 2 3} {
        set place [lsearch -exact [lindex $chain_units $other] [list $first]]
        if {$place >= 0} {
            set from $other
            set at $place
        }
    }
    if {$from eq ""} {
        error "scan: [$first getName] is in no chain"
    }
    set members [lindex $chain_units $chain]
    if {$from == $chain} {
        set members [linsert [lreplace $members $at $at] 0 [list $first]]
    } else {
        set single [lsearch -exact [lmap unit $members { llength $unit }] 1]
        set moved [lindex $members $single]
        set members [linsert [lreplace $members $single $single] 0 [list $first]]
        lset chain_units $from [lreplace [lindex $chain_units $from] $at $at $moved]
    }
    lset chain_units $chain $members
}

# The net that a scan input takes from a chain's previous net
# A net that meets a pad, directly or through a scan output mux, carries a port budget, so its scan branch leaves
# through a buffer beside its driver, and the hop's wire does not load the pad's path.
set hop_buffers 0
proc scan_branch {net} {
    set driver ""
    set pads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] || [string match *.u_scan_out_mux.* [$inst getName]]} {
            incr pads
        }
    }
    if {!$pads} {
        return $net
    }
    set name scan_branch_$::hop_buffers
    set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_branch_buffer] $name]
    set branch [odb::dbNet_create $::block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[centre $driver]
    $buffer setPlacementStatus PLACED
    incr ::hop_buffers
    return $branch
}

# Stitch
set wire 0
set report {}
foreach chain {0 1 2 3} segment $chain_units {
    set previous [lindex $chain_inputs $chain]
    set previous_flop ""
    set order [concat {*}$segment]
    foreach flop $order {
        set scan_in [$flop findITerm SCD]
        $scan_in disconnect
        $scan_in connect [scan_branch $previous]
        if {$previous_flop ne ""} {
            incr wire [distance [centre $previous_flop] [centre $flop]]
        }
        set previous [[$flop findITerm Q] getNet]
        set previous_flop $flop
    }
    # The shift outputs must hold 2.0 ns after the scan clock, which a fast pad alone does not give, and the mux's
    # scan input serves the shift alone, so the chain's end reaches it through a delay cell.
    set scan_out [lindex $chain_outputs $chain]
    set delay [odb::dbInst_create $block [$db findMaster $scan_out_delay] scan_out_delay_$chain]
    set delayed [odb::dbNet_create $block scan_out_delay_${chain}_out]
    [$delay findITerm A] connect [scan_branch $previous]
    [$delay findITerm X] connect $delayed
    $delay setLocation {*}[centre [$scan_out getInst]]
    $delay setPlacementStatus PLACED
    $scan_out disconnect
    $scan_out connect $delayed
    if {[string match *.stage1* [[lindex $order end] getName]]} {
        error "scan: chain $chain ends on a first synchronizer stage"
    }
    set names [lmap flop [list [lindex $order 0] [lindex $order end]] { plain [$flop getName] }]
    lappend report [list chain$chain [llength $order] {*}$names]
}

# Scan enable tree
# The enable is static in every mode, so the buffers that placement hung on it are taken off and a tree is built in
# the order of the walk: each buffer drives up to its fanout of consecutive loads and stands on the load nearest
# their middle. The clock gates' test enables come after the flops. Repair sizes it further.
set scan_enable [pad_net u_pad_scan_en p2c]
set old_buffers {}
set gates {}
set nets [list $scan_enable]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend gates $inst
        } elseif {[[$iterm getMTerm] getName] ne "SCE" || [[$inst getMaster] getName] ni $twins} {
            error "scan: the scan enable reaches [$inst getName], which is neither a scan flop nor a clock gate"
        }
    }
}
set inverters [llength [lmap inst $old_buffers { expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
foreach inst $old_buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach inst [concat $flops $gates] {
    [$inst findITerm SCE] disconnect
}

# Loads are kept as {iterm location}, from the flops in walk order up to the buffers of each level. The gates follow
# in bands of the strip height from the south, west to east in each band.
set loads [lmap flop [concat {*}$units] { list [$flop findITerm SCE] [centre $flop] }]
set band [expr {round($scan_strip_height * [$block getDefUnits])}]
set gate_loads [lmap gate $gates { list [$gate findITerm SCE] [centre $gate] [expr {[lindex [centre $gate] 1] / $band}] }]
foreach load [lsort -integer -index 2 [lsort -integer -index {1 0} $gate_loads]] {
    lappend loads [lrange $load 0 1]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
    set drivers {}
    for {set i 0} {$i < [llength $loads]} {incr i $scan_enable_fanout} {
        set group [lrange $loads $i [expr {$i + $scan_enable_fanout - 1}]]
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 1 0]
            incr y [lindex $load 1 1]
        }
        set middle [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set spot [lindex [lsort -integer -index 0 [lmap load $group { list [distance [lindex $load 1] $middle] [lindex $load 1] }]] 0 1]
        set name scan_enable_${level}_[expr {$i / $scan_enable_fanout}]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType SIGNAL
        [$buffer findITerm X] connect $net
        foreach load $group {
            [lindex $load 0] connect $net
        }
        $buffer setLocation [lindex $spot 0] [lindex $spot 1]
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $spot]
        incr buffers
    }
    set loads $drivers
    incr level
}
foreach load $loads {
    [lindex $load 0] connect $scan_enable
}
puts "scan: enable tree of $buffers buffers in $level levels under the pad for [llength $flops] flops and [llength $gates] clock gates, in place of [llength $old_buffers] ($inverters inverters)"

# Chain file for the scan shift check
set out [open $build/scan_chains.txt w]
puts $out "# chain length first_flop last_flop"
foreach line $report {
    puts $out [join $line " "]
}
close $out
puts [format "scan: chains of %s flops, %.1f mm of hops between flops, %.1f mm to the pads and muxes, %d buffers on branches from pad nets" \
    [join [lmap line $report { lindex $line 1 }] ", "] [expr {$wire / $dbu / 1000}] [expr {$best / $dbu / 1000}] $hop_buffers]

# Supplies of the new buffers, by the rules of the grid stage
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

save_stage scan_stitch
