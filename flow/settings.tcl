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
set max_routing_layer TopMetal2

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
set bank_channel 110.0
set bank_column_gap 40.0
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
