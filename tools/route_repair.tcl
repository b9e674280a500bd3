# Repair on the routed database, one mode a session: timing and limits on extracted parasitics, with the changed
# nets routed again and bad rounds taken back

source flow/settings.tcl
source flow/load.tcl
set mode $::env(REPAIR_MODE)

# Shift is repaired for hold at both corners. Func is repaired for setup and limits at the slow corner alone, since
# with both corners in one session the forwarded clocks' latency mixes them, and its hold at the fast corner is met.
if {$mode eq "shift"} {
    open_stage_corners $::env(REPAIR_FROM)
} else {
    read_libraries
    read_db $build/$::env(REPAIR_FROM).odb
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Shift: hold of the chains alone, the output ports left to sign-off as in the chains' repair before routing. The
# rounds of small changes that follow the second crash in the command's buffer placement here (LPN-0009), so the
# rounds are bounded.
if {$mode eq "shift"} {
    set_false_path -hold -to [all_outputs]
    set rounds [list -rounds 1 -skip_design]
} else {
    set rounds [list -rounds 2 -skip_hold -design_args [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin]]
}
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -hold_margin $route_hold_margin \
    -setup_margin $route_setup_margin {*}$rounds

source flow/report.tcl
report_placed_timing $build/route_repair_${mode}_timing.txt
check_antennas -report_file $build/route_repair_${mode}_antenna.rpt

save_stage route_repair_$mode
