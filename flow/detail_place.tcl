# Electrical repair and detailed placement, then the placed DEF

source flow/settings.tcl
source flow/load.tcl
open_stage scan_stitch

set_dont_use $dont_use
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
source flow/report.tcl
report_placed_timing $build/detail_place_timing.txt

save_stage detail_place
write_def $build/placed.def
