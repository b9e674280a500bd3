# Scan shift mode: every register on core_clk at 25 MHz

# Clock
# The link and ring trees are switched to core_clk by their clock muxes under test_mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# Forwarded clocks
# The link tree carries core_clk in shift, so each dlN_clk port forwards the scan clock, inverted, as it forwards
# link_clk in operation. It is a clock there and not data, so it has no output delay below.
foreach channel {0 1 2 3} {
    create_generated_clock -name dl${channel}_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports dl${channel}_clk]
}

# Test controls
# test_mode selects core_clk at every clock mux, bypasses the reset synchronizers and puts the chains on the data pads.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.tcl

# Every other port changes 2.0 to 20.0 ns after the scan clock, and outputs are valid 20.0 ns after it and held 2.0 ns
# They count from the scan clock's edge at its pad, as the port budgets hold at the pins.
set scan_outside [list -clock core_clk]
set scan_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 20.0 $scan_inputs
set_input_delay {*}$scan_outside -min 2.0 $scan_inputs
set scan_outputs [lmap port [all_outputs] { expr {[string match dl?_clk [get_name $port]] ? [continue] : $port} }]
set_output_delay {*}$scan_outside -max 20.0 $scan_outputs
set_output_delay {*}$scan_outside -min -2.0 $scan_outputs

# Channel FIFO reads
# Every flop takes its scan input in shift, because scan_en is held at 1 above and reaches each scan enable through
# buffers alone. A path into a data pin is then never captured. The channel FIFOs' storage is written by core
# registers and read by link registers, which lag them by about 1.3 ns here, so these reads are kept out of the hold
# check as they are in operation. The flow's constraint check shows each such register's scan enable at 1.
set shift_data_ends [get_pins {*.u_channel.shift_word*/D}]
set_false_path -hold -from [get_cells {*.u_fifo.storage*}] -to $shift_data_ends
