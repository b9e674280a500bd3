# Clock trees, the macros' early clock, then timing repair at the slow and fast corners

source flow/settings.tcl
source flow/load.tcl
open_stage_corners detail_place

# The constraints are read as for a built tree from the start, so that no forwarded clock of the placement stages
# stays defined on an inverter's input; they are read again below, once the tree stands.
set ::clock_tree_built 1
read_sdc $flow_sdc
read_wire_values
set_dont_use $dont_use
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Macro clock pins
# A macro's input hold (A_DIN 1.04 ns, A_ADDR 0.91 ns at slow) exceeds a flop's clock-to-output, so the macros are
# clocked ahead of the registers at their pins. Their clock pins leave the core net before the register tree is
# built, and get a tree of their own whose root hangs on an earlier tap of the register tree.
set macro_clock [odb::dbNet_create $block macro_clock]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $macro_clock
        }
        incr macros
    }
}

# Register trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement

# Link and ring trees
# The tree builder follows core_clk through the test-mode clock muxes and balances the link and ring registers with
# the core registers, which pads the link tree past its 2.2 ns. Both trees are built again on their own from their
# muxes, and each mux's core_clk input is moved below to a tap at which, in shift, its registers meet the core
# registers again.
set clock_muxes {}
foreach name {u_link_clock_mux u_ring_clock_mux} clock {link_clk ring_clk} {
    set mux [lindex [lmap inst [$block getInsts] {
        expr {[string match "*.$name.*" [$inst getName]] ? $inst : [continue]}
    }] 0]
    lappend clock_muxes [list $mux $clock]
}
clock_tree_synthesis -clk_nets [lmap entry $clock_muxes { [[[lindex $entry 0] findITerm X] getNet] getName }] \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement

# Taps: nets of the core tree with room for one more load, with their driver and its arrival at slow. The walk
# passes buffers and inverters; only nets of the pad's polarity are taps, since the macros and the muxes take the
# rising edge.
source flow/report.tcl
set core_pad [lindex [lmap inst [$block getInsts] {
    expr {[string match u_pad_core_clk\[./\]* [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]] ? $inst : [continue]}
}] 0]
set taps {}
set nets [list [list [[$core_pad findITerm p2c] getNet] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_buf_* $master]} {
            set output [$inst findITerm X]
            set polarity $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
            set output [$inst findITerm Y]
            set polarity [expr {!$inverted}]
        } else {
            continue
        }
        if {!$polarity && [llength [[$output getNet] getITerms]] <= $cts_cluster_size} {
            set arrival [slow_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] core_clk]
            lappend taps [list [$output getNet] $inst [expr {([lindex $arrival 1] + [lindex $arrival 2]) / 2}]]
        }
        lappend nets [list [$output getNet] $polarity]
    }
}

# The tap whose arrival comes nearest a wanted one, taken off the list of free taps; with a place given, each
# millimetre from it counts as 0.5 ns
proc nearest_tap {wanted {place {}}} {
    set costs {}
    foreach tap $::taps {
        set cost [expr {abs([lindex $tap 2] - $wanted)}]
        if {[llength $place]} {
            lassign [[lindex $tap 1] getLocation] x y
            set cost [expr {$cost + 0.5e-3 * (abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / $::dbu}]
        }
        lappend costs [list $cost {*}$tap]
    }
    set tap [lindex [lsort -real -index 0 $costs] 0]
    set ::taps [lsearch -all -inline -not -exact $::taps [lrange $tap 1 end]]
    return $tap
}

proc hang_macro_root {tap} {
    lassign $tap gap net driver arrival
    set input [$::macro_root findITerm A]
    $input disconnect
    $input connect $net
    $::macro_root setLocation {*}[$driver getLocation]
    $::macro_root setPlacementStatus PLACED
}

# Macro tree
# Its root is hung on the tap that the estimate of its own delay asks for, then moved by the lead that it shows,
# up to three times.
set register_mean [mean_arrival [clock_arrivals core_clk]]
set wanted [expr {$register_mean - $macro_clock_lead}]
set macro_root [odb::dbInst_create $block [$db findMaster $macro_clock_root] macro_clock_root]
[$macro_root findITerm X] connect $macro_clock
set tap [nearest_tap [expr {$wanted - $macro_tree_delay}]]
hang_macro_root $tap
global_connect
clock_tree_synthesis -clk_nets [list macro_clock] -sink_clustering_size $cts_cluster_size
estimate_parasitics -placement
set macro_mean [mean_arrival [macro_arrivals]]
for {set move 0} {$move < 3 && abs($macro_mean - $wanted) > 0.05} {incr move} {
    lappend taps [lrange $tap 1 end]
    set tap [nearest_tap [expr {[lindex $tap 3] + $wanted - $macro_mean}]]
    hang_macro_root $tap
    estimate_parasitics -placement
    set macro_mean [mean_arrival [macro_arrivals]]
}
global_connect
detailed_placement
estimate_parasitics -placement
set macro_mean [mean_arrival [macro_arrivals]]
puts [format "macro clock: %d macros on a tree from [[lindex $tap 1] getName], registers at %.3f ns, macros at %.3f ns" \
    $macros $register_mean $macro_mean]

# Test-mode inputs of the clock muxes
# In shift, core_clk reaches the link and ring registers through the mux and the tree below it, which take as long
# as from the mux's functional input. Those registers drive the output pads, and each core_clk input goes to the tap
# that clocks them a lag after the mean core register arrival, so that the outputs keep their hold in shift.
foreach entry $clock_muxes {
    lassign $entry mux clock
    lassign [slow_arrival [get_pins [$mux getName]/A0] $clock] pin early late
    set below [expr {[mean_arrival [clock_arrivals $clock]] - ($early + $late) / 2}]
    set tap [nearest_tap [expr {$register_mean + $shift_output_lag - $below}] [$mux getLocation]]
    set input [$mux findITerm A1]
    $input disconnect
    $input connect [lindex $tap 1]
    puts [format "clock mux: [$mux getName] takes core_clk from [[lindex $tap 1] getName] at %.3f ns, %.3f ns above its registers" \
        [lindex $tap 3] $below]
}
estimate_parasitics -placement

# Constraints again, now that port budgets can count from the tree's mean arrival
source $flow_sdc

# Repair: setup at the slow corner, hold at the fast one
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_figures $build/cts_clocks.txt
report_placed_timing $build/cts_timing.txt

save_stage cts
