# Timing summary of a stage: WNS and TNS for each capturing clock, and the worst paths

# Before the clock tree the clocks are ideal, so a forwarded clock (dlN_clk) has no pad delay of its own while its data
# has one; those rows are not meaningful until the tree is built.
proc report_placed_timing {file} {
    set out [open $file w]
    puts $out [format "%-12s %10s %12s %10s" group wns_ns tns_ns failing]
    set groups [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] [list asynchronous]]
    foreach group $groups {
        set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1]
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
        puts $out [format "%-12s %10.3f %12.3f %10d" [string map {" " _} $group] $worst $total $failing]
    }
    close $out
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 2 -digits 3 >> $file
    report_wns >> $file
    report_tns >> $file
}
