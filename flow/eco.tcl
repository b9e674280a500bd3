# ECO on the final database: the last misses of sign-off, repaired on sign-off's own parasitics, one mode and corner a
# session, with the changed nets routed again

source flow/settings.tcl
source flow/load.tcl
set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
foreach lib [set ::${corner}_libs] {
    read_liberty $lib
}
read_db $::env(ECO_FROM)
set ::clock_tree_built 1
read_sdc constraints/[expr {$mode eq "clock" ? "func" : $mode}].sdc
read_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
remove_fillers

# Parasitics
# Nets that an earlier ECO stage added are missing from sign-off's extraction of the routed build. Read alone, the SPEF
# left them without wire, which showed 0.08 ns of setup that sign-off did not find; they keep the global route's
# estimate, and every other net takes the SPEF.
estimate_parasitics -global_routing
read_spef $::env(ECO_SPEF)/$corner_name.spef

# Repair
# Hold in shift at the fast corner first, as the chains' repair after the tree does, then hold in capture at both
# corners, then slew, load and setup in func at the slow corner, since a hold buffer in front of a macro input can
# break its slew limit there.
global_route -start_incremental
if {$mode in {shift capture}} {
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $eco_hold_margin
} elseif {$mode eq "clock"} {
    # A leaf of the tree whose far sinks see too slow an edge gives them up to a new leaf buffer placed amid them.
    # It copies the nearest leaf buffer whose input net has room, and hangs on that net, so the sinks keep a leaf's
    # insertion. A buffer in series added its delay and broke the skew bound, and one split from the slow leaf's
    # own input net slowed that net's other leaves.
    set block [ord::get_db_block]
    set slow_sinks [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
        if {[get_property $pin slew_max] > $eco_clock_slew} {
            dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        }
    }
    set split 0
    dict for {net pins} $slow_sinks {
        set sinks [lmap pin $pins {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            $inst findITerm [get_property $pin lib_pin_name]
        }]
        set places [lmap sink $sinks { [$sink getInst] getLocation }]
        set x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $sinks]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $sinks]))}]

        # Nearest leaf with room on its input net (driver and loads)
        set nearest ""
        foreach leaf $leaves {
            set trunk [[$leaf findITerm A] getNet]
            if {[llength [$trunk getITerms]] > $eco_clock_fanout} continue
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        set trunk [[$nearest findITerm A] getNet]
        set units [$block getDbUnitsPerMicron]
        puts "clock leaf $net: [llength $sinks] sinks over [expr {$eco_clock_slew * 1000}] ps to a copy of [$nearest getName] on [$trunk getName] at [expr {double($x) / $units}] [expr {double($y) / $units}]"

        set buffer [odb::dbInst_create $block [$nearest getMaster] eco_clock_[incr split]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block eco_clock_net_$split]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm X] connect $branch
        foreach sink $sinks {
            $sink disconnect
            $sink connect $branch
        }
    }
    global_connect
} else {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

    # Macro inputs reached over a macro
    # Many bank inputs are driven from beyond the next row of macros, by a wire over it, and repair_design keeps its
    # buffers on the driver's side, so that wire sets the pin's edge. One such address pin ended 0.13 ns over its slew
    # limit in sign-off, after this stage had moved its last buffer. Every such pin gets a buffer of its own in the
    # channel that it faces, just outside the halo.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pin_buffers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} continue
            lassign [$iterm getAvgXY] found x y
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($driver_y - $y) <= $eco_macro_pin_reach * $units} continue
            if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
                set y_outside [expr {double([$box yMin]) / $units - $macro_halo - 2.0}]
            } else {
                set y_outside [expr {double([$box yMax]) / $units + $macro_halo + 2.0}]
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            insert_buffer -buffer_cell $eco_macro_pin_buffer -load_pins $pin \
                -location [list [expr {double($x) / $units}] $y_outside] \
                -buffer_name eco_macro_pin -net_name eco_macro_pin_net
            incr pin_buffers
        }
    }
    puts "macro pins buffered: $pin_buffers"

    repair_timing -setup -setup_margin $eco_setup_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1
check_antennas -report_file $build/${stage}_antenna.rpt

source flow/report.tcl
estimate_parasitics -global_routing
report_placed_timing $build/${stage}_timing.txt

save_stage $stage
