# Global placement, timing driven

source flow/settings.tcl
source flow/load.tcl
open_stage pdn

set_dont_use $dont_use
source flow/port_registers.tcl

# Paths into the downlink pads
# The downlink budgets count on the register, the wrapped cell (scan output mux or forwarded clock inverter) and the
# pad as the RTL has them, with the register beside its pad. Repair would otherwise resize those cells and hang
# buffer pairs in front of the pads, which cost the downlinks up to 0.5 ns, so the cells and the nets into the pads
# stay as they are. The other outputs keep their repair: ring_out needs hold delay at the fast corner.
set wrapped [get_cells {*.u_scan_out_mux.u_cell *.u_clock_inverter.u_cell}]
set_dont_touch $wrapped
set_dont_touch [get_nets -of_objects [get_pins -of_objects $wrapped -filter "name == A0"]]
foreach pad [get_cells -filter "ref_name == sg13g2_IOPadOut30mA" {u_pad_dl*}] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $pad -filter "name == c2p"]]
}

global_placement -timing_driven -virtual_cts -density $place_density

save_stage global_place
