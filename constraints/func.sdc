# Functional mode

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name link_clk -period 10.0 [get_ports link_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Forwarded downlink clocks: link_clk inverted beside the output registers, each through its own pad
# Before the tree is built the link clock is ideal, and a clock generated on the port would reach it with no delay
# while its data takes the 4 ns of an output pad. Until then each forwarded clock starts at its inverter's input as
# a leaf of the ideal tree, with no latency and no slew there, just as at the output registers, and is propagated
# through the placed inverter and pad.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
foreach channel {0 1 2 3} {
    if {$tree_built} {
        create_generated_clock -name dl${channel}_clk -source [get_ports link_clk] -divide_by 1 -invert [get_ports dl${channel}_clk]
    } else {
        set leaf [get_pins u_core.gen_channel\[$channel\].u_channel.u_clock_inverter.u_cell/A]
        create_generated_clock -name dl${channel}_leaf -source [get_ports link_clk] -divide_by 1 $leaf
        create_generated_clock -name dl${channel}_clk -source $leaf -master_clock dl${channel}_leaf -divide_by 1 -invert \
            [get_ports dl${channel}_clk]
        set_propagated_clock [get_clocks [list dl${channel}_leaf dl${channel}_clk]]
        set_assigned_transition 0 $leaf
    }
}

# Test controls
# Both are held low in mission modes, which leaves the clock muxes on the functional clocks and the scan muxes on data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl

# Uplinks: data changes 1.0 to 4.5 ns after link_clk at the pads
# The port budgets hold at the pins, so each delay counts from its clock's edge at the clock pad, and the clock
# tree's insertion counts against the chip.
set link_outside [list -clock link_clk]
set uplink_inputs [get_ports {ul*_data[*] ul*_valid ul*_sof}]
set_input_delay {*}$link_outside -max 4.5 $uplink_inputs
set_input_delay {*}$link_outside -min 1.0 $uplink_inputs

# Uplink ready: at most 8.0 ns from link_clk to the pad, held at least 1.0 ns at the decoder
set_output_delay {*}$link_outside -max 2.0 [get_ports ul*_ready]
set_output_delay {*}$link_outside -min -1.0 [get_ports ul*_ready]

# Downlinks: 3.5 ns setup and 1.0 ns hold at the modulator, against each channel's forwarded clock at its pad
foreach channel {0 1 2 3} {
    set downlink_outputs [get_ports [list dl${channel}_data[*] dl${channel}_valid dl${channel}_sof]]
    set_output_delay -clock dl${channel}_clk -max 3.5 $downlink_outputs
    set_output_delay -clock dl${channel}_clk -min -1.0 $downlink_outputs
}

# Ring: 12 ns clock-to-out at the upstream device and 2 ns input hold at the next one
set ring_outside [list -clock ring_clk]
set_input_delay {*}$ring_outside -max 12.0 [get_ports ring_in]
set_input_delay {*}$ring_outside -min 2.0 [get_ports ring_in]
set_output_delay {*}$ring_outside -max 28.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min -2.0 [get_ports ring_out]

# Asynchronous inputs: resets and downlink hold
# Each enters a two-stage synchronizer of its own domain; the delay below starts from the pad.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock link_clk [get_ports {link_rst_n dl*_hold}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Bounds on the asynchronous inputs
# Each must reach its synchronizer's first stage within one period of the capturing clock, so that dlN_hold stops the
# channel within three link cycles of the pad and every reset assertion is seen by the next edge of its own clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {link_rst_n dl*_hold}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizers give these inputs their timing, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n dl*_hold}]

# Registers, or their data pins, on one clock whose names match a pattern
# all_registers also counts the link and ring registers for core_clk, which reaches them through the clock muxes in
# test mode only, so they are taken out of core_clk's set. Otherwise an exception from or to core_clk's registers
# would also cover paths inside the link or ring domain.
proc clocked {clock kind pattern} {
    set behind_muxes {}
    if {$clock eq "core_clk"} {
        foreach other {link_clk ring_clk} {
            foreach object [all_registers -clock $other $kind] {
                dict set behind_muxes [get_full_name $object] 1
            }
        }
    }
    lmap object [all_registers -clock $clock $kind] {
        set name [get_full_name $object]
        expr {[string match $pattern $name] && ![dict exists $behind_muxes $name] ? $object : [continue]}
    }
}

# Clock-domain crossings
# The three input clocks are asynchronous, and every path between them takes one of three forms: into the first stage
# of a sync_cell, out of the storage of a cdc_fifo through its read multiplexer, or from a field that a ring_node holds
# steady for a handshake (held_* towards the core, reply_* towards the ring). The bound is the shorter period of the two
# clocks. A Gray pointer then moves at most one bit per source cycle at the first stage, and a FIFO word or a held
# field, written at least a cycle before the pointer or toggle that announces it, has settled before the far side
# reads it two cycles after that pointer or toggle arrives.
foreach {from to} {link_clk core_clk core_clk link_clk ring_clk core_clk core_clk ring_clk} {
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks $from] -to [clocked $to -data_pins {*.stage1*/D}]
}
set_max_delay 8.333 -ignore_clock_latency -from [clocked link_clk -cells {*.u_fifo.storage*}] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [clocked core_clk -cells {*.u_fifo.storage*}] -to [get_clocks link_clk]
set_max_delay 8.333 -ignore_clock_latency -from [clocked ring_clk -cells {*.held_*}] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [clocked core_clk -cells {*.reply_*}] -to [get_clocks ring_clk]

# Between asynchronous clocks a hold check has no fixed edge to hold against; the synchronizers cover it.
foreach {from to} {link_clk core_clk core_clk link_clk ring_clk core_clk core_clk ring_clk} {
    set_false_path -hold -from [get_clocks $from] -to [clocked $to -data_pins {*.stage1*/D}]
}
set_false_path -hold -from [clocked link_clk -cells {*.u_fifo.storage*}] -to [get_clocks core_clk]
set_false_path -hold -from [clocked core_clk -cells {*.u_fifo.storage*}] -to [get_clocks link_clk]
set_false_path -hold -from [clocked ring_clk -cells {*.held_*}] -to [get_clocks core_clk]
set_false_path -hold -from [clocked core_clk -cells {*.reply_*}] -to [get_clocks ring_clk]

# Scan hops between clocks
# scan_en is held low in the mission modes, so no flop ever captures its scan input (SCD). The chains still join
# the clock domains wherever neighbouring flops belong to different clocks, and the library checks those pins
# whatever the enable, so such a hop is bounded like the crossings above and kept out of the hold check. The bound
# is the core period, the shortest of all. Hops within one clock keep their ordinary timing. The scan flops exist
# only from the layout's scan stage on, so synthesis and the first layout stages find none.
set scan_inputs {}
foreach clock {core_clk link_clk ring_clk} {
    dict set scan_inputs $clock [clocked $clock -data_pins {*/SCD}]
}
foreach {to from} {core_clk {link_clk ring_clk} link_clk {core_clk ring_clk} ring_clk {core_clk link_clk}} {
    if {[llength [dict get $scan_inputs $to]]} {
        set_max_delay 8.333 -ignore_clock_latency -from [get_clocks $from] -to [dict get $scan_inputs $to]
        set_false_path -hold -from [get_clocks $from] -to [dict get $scan_inputs $to]
    }
}
