# Global routing after the chains' hold repair, with timing on the routes at the slow corner

source flow/settings.tcl
source flow/load.tcl
read_libraries
read_db $build/scan_hold.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
read_wire_values

# Layers and capacity
# The tracks on the cells' grid come from the floorplan. Metal2 and Metal3 keep most of their capacity free for the
# pin access of detailed routing, which is where a crowded Metal2 costs the router most time.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
# The top layers keep their cut as well. Without it they are counted at their full track pitch, which the wider
# spacing beside their vias does not leave to detailed routing, and the fullest areas grow.
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Route
# A route with overflow is kept, so that its database and congestion report can be judged.
global_route -congestion_report_file $build/global_route_congestion.rpt -guide_file $build/global_route.guide \
    -allow_congestion -verbose

# Timing on the routes
estimate_parasitics -global_routing
source flow/report.tcl
report_placed_timing $build/global_route_before_repair_timing.txt
report_check_types -max_slew -max_capacitance -violators > $build/global_route_before_repair_limits.txt

# Repair on the routes
# Slew, capacitance and setup are repaired on the global routes' parasitics, and the nets that legalization moves are
# then routed again incrementally.
set_dont_use $dont_use
repair_design
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt -allow_congestion
write_guides $build/global_route.guide

# Timing after repair
estimate_parasitics -global_routing
report_placed_timing $build/global_route_timing.txt
report_check_types -max_slew -max_capacitance -violators > $build/global_route_limits.txt
report_clock_figures $build/global_route_clocks.txt

save_stage global_route
