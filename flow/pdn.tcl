# Power grid: a core ring joined to the supply pads, Metal1 rails, a TopMetal1 and TopMetal2 mesh, Metal5 over the macros

source flow/settings.tcl
source flow/load.tcl
open_stage scan_replace

# Supply nets of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 runs north-south and carries the current from the ring into the bank array, so it is the wider mesh layer.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -pad_offsets $ring_pad_offset -add_connect
add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset [expr {$top1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
    -offset [expr {$top2_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Macro grid
# The macros' supply pins run upright on Metal4; Metal5 straps cross them and join the TopMetal1 mesh above.
define_pdn_grid -macro -name sram_grid -cells [list $bank_master $control_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

source flow/pad_straps.tcl

save_stage pdn
