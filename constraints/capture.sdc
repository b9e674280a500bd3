# Scan capture mode: every register on core_clk at 25 MHz, the scan enable low

# Clock
# The link and ring trees are switched to core_clk by their clock muxes under test_mode, as in shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# Forwarded clocks
foreach channel {0 1 2 3} {
    create_generated_clock -name dl${channel}_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports dl${channel}_clk]
}

# Test controls
# Every flop takes its data input, so the paths between the core, link and ring trees are captured on one clock.
# They carry no exception in this mode: a pattern's response holds only where their hold is met.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl

# Ports
# The tester's budgets of the shift mode, from the scan clock's edge at its pad
set capture_outside [list -clock core_clk]
set capture_inputs [all_inputs -no_clocks]
set_input_delay {*}$capture_outside -max 20.0 $capture_inputs
set_input_delay {*}$capture_outside -min 2.0 $capture_inputs
set capture_outputs [lmap port [all_outputs] { expr {[string match dl?_clk [get_name $port]] ? [continue] : $port} }]
set_output_delay {*}$capture_outside -max 20.0 $capture_outputs
set_output_delay {*}$capture_outside -min -2.0 $capture_outputs
