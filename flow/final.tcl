# Fill cells, the final database, DEF and netlist for sign-off, then parasitics from the routes

source flow/settings.tcl
source flow/load.tcl
open_stage $::env(FINAL_FROM) 0
set ::clock_tree_built 1
read_sdc $flow_sdc
read_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fill cells
# Plain fill only: the decap cells break the Metal1 spacing rule (M1.b) beside their neighbours.
filler_placement $fill_cells
global_connect

# Checks
check_placement -verbose
check_antennas -report_file $build/final_antenna.rpt

# Views
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells sg13g2_antennanp] $build/final.v

# Parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
