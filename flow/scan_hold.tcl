# Hold of the scan chains in shift, where every register runs on core_clk

source flow/settings.tcl
source flow/load.tcl
open_stage_corners cts
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_wire_values
set_dont_use $dont_use
estimate_parasitics -placement

# The link and ring trees are not balanced with the core tree in their own right, so a hop between domains can miss
# hold in shift. Only the chains are repaired here: a delay in front of an output pad would cost the downlinks their
# functional setup, so the output ports are kept out of this repair, and their shift budget is judged by sign-off.
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/report.tcl
report_placed_timing $build/scan_hold_timing.txt

save_stage scan_hold
