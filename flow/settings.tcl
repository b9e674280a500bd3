# Settings of the layout flow, by stage

set build $::env(FLOW_BUILD)
set top cell_switch
set platform $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)

# Views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $sram_views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $sram_views/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_views/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_views/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set typ_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_views/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set flow_sdc $::env(FLOW_SDC)

# Floorplan
set utilization 0.52
set core_site CoreSite
set row_height 3.78
set site_width 0.48
# Core edge to the inner edge of the pads: room for the core ring
set ring_band 60.0
# Pad ring: pad height, then bond pad and seal ring outside it
set pad_height 180.0
set pad_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
# Pads by side, in the order of the pad table (north and south west to east, east north to south, west south to north);
# bus bits run from bit 3 down to bit 0 in that direction
set pad_sides {
    north {
        u_pad_ring_clk u_pad_ring_rst_n u_pad_ring_in u_pad_ring_out u_pad_test_mode u_pad_scan_en u_pad_vdd_n
        u_pad_vss_n u_pad_dl3_clk u_pad_dl3_data_3 u_pad_dl3_data_2 u_pad_dl3_data_1 u_pad_dl3_data_0
        u_pad_dl3_valid u_pad_dl3_sof u_pad_dl3_hold u_pad_dl2_clk u_pad_dl2_data_3 u_pad_dl2_data_2
        u_pad_dl2_data_1 u_pad_dl2_data_0 u_pad_dl2_valid u_pad_dl2_sof u_pad_dl2_hold u_pad_core_clk
    }
    east {
        u_pad_dl1_clk u_pad_dl1_data_3 u_pad_dl1_data_2 u_pad_dl1_data_1 u_pad_dl1_data_0 u_pad_dl1_valid
        u_pad_dl1_sof u_pad_dl1_hold u_pad_iovdd_e u_pad_vdd_e u_pad_vss_e u_pad_iovss_e u_pad_dl0_clk
        u_pad_dl0_data_3 u_pad_dl0_data_2 u_pad_dl0_data_1 u_pad_dl0_data_0 u_pad_dl0_valid u_pad_dl0_sof
        u_pad_dl0_hold
    }
    south {
        u_pad_ul2_data_3 u_pad_ul2_data_2 u_pad_ul2_data_1 u_pad_ul2_data_0 u_pad_ul2_valid u_pad_ul2_sof
        u_pad_ul2_ready u_pad_ul3_data_3 u_pad_ul3_data_2 u_pad_ul3_data_1 u_pad_ul3_data_0 u_pad_ul3_valid
        u_pad_ul3_sof u_pad_ul3_ready u_pad_vdd_s0 u_pad_vss_s0 u_pad_core_rst_n u_pad_vdd_s1 u_pad_vss_s1
    }
    west {
        u_pad_ul1_data_3 u_pad_ul1_data_2 u_pad_ul1_data_1 u_pad_ul1_data_0 u_pad_ul1_valid u_pad_ul1_sof
        u_pad_ul1_ready u_pad_iovss_w u_pad_vss_w u_pad_link_rst_n u_pad_link_clk u_pad_vdd_w u_pad_iovdd_w
        u_pad_ul0_data_3 u_pad_ul0_data_2 u_pad_ul0_data_1 u_pad_ul0_data_0 u_pad_ul0_valid u_pad_ul0_sof
        u_pad_ul0_ready
    }
}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set min_routing_layer Metal2
# TopMetal2 carries the supply mesh alone: beside its 8 um stripes a signal wire needs 5 um (TM2.bR), which the
# router's rules do not know.
set max_routing_layer TopMetal1

# Clock gate of the RTL's wrapper, whose test enable joins the scan enable tree
set clock_gate_cell sg13g2_slgcp_1

# Scan twins of the flops that synthesis uses
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Macros
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set control_master RM_IHPSG13_1P_512x32_c2_bm_bist
set control_order {u_conn_table u_desc0 u_desc1 u_refcount}
set macro_halo 20.0
# Band of rows under the bank array for the ul2 and ul3 receivers
set south_band 60.0
# Channel between the facing rows of a bank pair, and the gaps between columns and between pairs
set bank_channel 130.0
set bank_column_gap 60.0
set bank_pair_gap 40.0
set control_gap 40.0
# Soft blockage at each end of a bank channel
set channel_mouth 40.0

# Power grid
set ring_width 15.0
set ring_spacing 6.0
set ring_pad_offset 6.0
set followpin_width 0.44
set top1_width 10.0
set top1_pitch 100.0
set top2_width 8.0
set top2_pitch 100.0
set macro_strap_width 4.0
set macro_strap_pitch 30.0

# Placement
set place_density 0.62
# Depth of the region at the core edge that holds a pad's registers, room for a few flops across it
set port_region_depth 37.8
# Pads are only instantiated; clock gates come from the RTL, and flops only as scan twins
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*}

# Scan stitching
# Height of the strips that the chains walk through, about the spacing at which strip length and zigzag balance
set scan_strip_height 30.0
# Scan enable tree: loads per buffer (the library's fanout limit) and the buffer of each level, leaves first
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Buffer that takes a chain's hop off a net with a pad on it, and the delay in front of each scan output mux
set scan_branch_buffer sg13g2_buf_1
set scan_out_delay sg13g2_dlygate4sd3_1

# Clock tree
# Leaves drive at most the library's fanout limit; the skew bound leaves room below the 0.7 ns target for routing.
set cts_cluster_size 8
set cts_max_skew 0.5
# The macros' clock pins are clocked this far ahead of the mean register arrival, from a tap of the tree
set macro_clock_lead 1.0
set macro_clock_root sg13g2_buf_8
# First estimate of the macro tree's own delay at slow, root buffer included
set macro_tree_delay 1.0
# Hold repair aims past zero, which the SRAM inputs need
set hold_margin 0.1
# Lag of the link and ring registers behind the core registers in shift, at slow. The shift outputs must hold 2.0 ns
# after the mean clock arrival, and an output pad takes only about 1.3 ns at the fast corner.
set shift_output_lag 1.3

# Detailed routing
# Fill cells, widest first; no decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Extraction rules of the platform
set extraction_rules $platform/IHP_rcx_patterns.rules
# Margins of the repair on the routes, in ns
set route_hold_margin 0.05
set route_setup_margin 0.05
# Margins of the slew and load repair on the routes, in percent of the limits: sign-off's extraction reads a few nets
# slightly heavier than the repair's
set route_slew_margin 5
set route_cap_margin 10

# ECO on the final database, in ns on sign-off's parasitics
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# Clock pin slew at the typical corner, where sign-off holds it to 150 ps
set eco_clock_slew 0.14
# The kit's fanout limit, which binds the tree too
set eco_clock_fanout 8
# Macro inputs whose driver stands farther than this from the pin across the rows, in microns, are reached over a
# macro and get a buffer beside the pin (the channels between bank rows are 134 um)
set eco_macro_pin_reach 150.0
set eco_macro_pin_buffer sg13g2_buf_4
