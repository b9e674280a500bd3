# Global placement, timing driven

source flow/settings.tcl
source flow/load.tcl
open_stage pdn

set_dont_use $dont_use
source flow/port_registers.tcl

global_placement -timing_driven -virtual_cts -density $place_density

save_stage global_place
