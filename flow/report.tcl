# Timing summary of a stage: WNS and TNS for each capturing clock, and the worst paths

proc report_placed_timing {file} {
    set out [open $file w]
    puts $out [format "%-12s %-6s %10s %12s %10s" group check wns_ns tns_ns failing]
    set groups [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] [list asynchronous]]
    foreach {delay check} {max setup min hold} {
        foreach group $groups {
            set paths [find_timing_paths -path_delay $delay -path_group $group -group_path_count 100000 -endpoint_path_count 1]
            set worst 1e30
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {[llength $paths] == 0} {
                continue
            }
            puts $out [format "%-12s %-6s %10.3f %12.3f %10d" [string map {" " _} $group] $check $worst $total $failing]
        }
    }
    close $out
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 2 -digits 3 >> $file
    report_wns >> $file
    report_tns >> $file
}

# Clock arrival at a pin at the slow corner, as {pin early late} for the rising edge of the clock
proc slow_arrival {pin clock} {
    set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene slow] : {}}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    list $pin $early $late
}

proc is_macro {pin} {
    expr {[get_property [get_cells -of_objects $pin] ref_name] in [list $::bank_master $::control_master]}
}

# Arrivals at the rising-edge registers of a clock, macros left out; registers that the clock reaches only through a
# clock mux in test mode have none
proc clock_arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![is_macro $pin]} {
            set arrival [slow_arrival $pin $clock]
            if {[llength $arrival]} {
                lappend found $arrival
            }
        }
    }
    return $found
}

# Arrivals at the macros' clock pins
proc macro_arrivals {} {
    set found {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[is_macro $pin]} {
            lappend found [slow_arrival $pin core_clk]
        }
    }
    return $found
}

proc mean_arrival {arrivals} {
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + ([lindex $entry 1] + [lindex $entry 2]) / 2}]
    }
    expr {$sum / [llength $arrivals]}
}

# Insertion (latest late arrival), skew (latest late less earliest early) and mean of each tree at the slow corner,
# the macros' lead on the core registers, and the spread of each clock's port registers about their mean
proc report_clock_figures {file} {
    set out [open $file w]
    puts $out [format "%-10s %9s %9s %9s %9s %11s" clock registers insertion skew mean port_spread]
    set block [ord::get_db_block]
    set port_registers {}
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                dict set port_registers [string map {\\ {}} [$inst getName]] 1
            }
        }
    }
    foreach clock {core_clk link_clk ring_clk} {
        set arrivals [clock_arrivals $clock]
        set mean [mean_arrival $arrivals]
        set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 2 }]]
        set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals { lindex $entry 1 }]]
        set spread 0.0
        foreach entry $arrivals {
            if {[dict exists $port_registers [get_full_name [get_cells -of_objects [lindex $entry 0]]]]} {
                set middle [expr {([lindex $entry 1] + [lindex $entry 2]) / 2}]
                set spread [expr {max($spread, abs($middle - $mean))}]
            }
        }
        puts $out [format "%-10s %9d %9.3f %9.3f %9.3f %11.3f" $clock [llength $arrivals] $latest [expr {$latest - $earliest}] \
            $mean $spread]
        dict set means $clock $mean
    }
    puts $out ""
    puts $out [format "%-40s %9s %9s" macro arrival lead]
    foreach entry [macro_arrivals] {
        lassign $entry pin early late
        set middle [expr {($early + $late) / 2}]
        puts $out [format "%-40s %9.3f %9.3f" [get_full_name $pin] $middle [expr {[dict get $means core_clk] - $middle}]]
    }
    close $out
}
