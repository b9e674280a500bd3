# Detailed routing on the global route's guides, with antenna repair

source flow/settings.tcl
source flow/load.tcl
open_stage global_route 0
set ::clock_tree_built 1
read_sdc $flow_sdc
read_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Routes
detailed_route -output_drc $build/detail_route_drc.rpt -verbose 1
check_antennas -report_file $build/detail_route_antenna.rpt

save_stage detail_route
