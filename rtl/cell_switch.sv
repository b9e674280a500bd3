// Chip top with the pad ring of 84 pads around switch_core
module cell_switch #(
    parameter int NUM_BEAMS = 12
) (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       link_clk,
    input  logic       link_rst_n,
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       ring_in,
    output logic       ring_out,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] ul0_data,
    input  logic       ul0_valid,
    input  logic       ul0_sof,
    output logic       ul0_ready,
    input  logic [3:0] ul1_data,
    input  logic       ul1_valid,
    input  logic       ul1_sof,
    output logic       ul1_ready,
    input  logic [3:0] ul2_data,
    input  logic       ul2_valid,
    input  logic       ul2_sof,
    output logic       ul2_ready,
    input  logic [3:0] ul3_data,
    input  logic       ul3_valid,
    input  logic       ul3_sof,
    output logic       ul3_ready,
    output logic       dl0_clk,
    output logic [3:0] dl0_data,
    output logic       dl0_valid,
    output logic       dl0_sof,
    input  logic       dl0_hold,
    output logic       dl1_clk,
    output logic [3:0] dl1_data,
    output logic       dl1_valid,
    output logic       dl1_sof,
    input  logic       dl1_hold,
    output logic       dl2_clk,
    output logic [3:0] dl2_data,
    output logic       dl2_valid,
    output logic       dl2_sof,
    input  logic       dl2_hold,
    output logic       dl3_clk,
    output logic [3:0] dl3_data,
    output logic       dl3_valid,
    output logic       dl3_sof,
    input  logic       dl3_hold
);

    logic       core_clk_core;
    logic       core_rst_n_core;
    logic       link_clk_core;
    logic       link_rst_n_core;
    logic       ring_clk_core;
    logic       ring_rst_n_core;
    logic       ring_in_core;
    logic       ring_out_core;
    logic       test_mode_core;
    logic       scan_en_core;
    logic [3:0] ul0_data_core;
    logic       ul0_valid_core;
    logic       ul0_sof_core;
    logic       ul0_ready_core;
    logic [3:0] ul1_data_core;
    logic       ul1_valid_core;
    logic       ul1_sof_core;
    logic       ul1_ready_core;
    logic [3:0] ul2_data_core;
    logic       ul2_valid_core;
    logic       ul2_sof_core;
    logic       ul2_ready_core;
    logic [3:0] ul3_data_core;
    logic       ul3_valid_core;
    logic       ul3_sof_core;
    logic       ul3_ready_core;
    logic       dl0_clk_core;
    logic [3:0] dl0_data_core;
    logic       dl0_valid_core;
    logic       dl0_sof_core;
    logic       dl0_hold_core;
    logic       dl1_clk_core;
    logic [3:0] dl1_data_core;
    logic       dl1_valid_core;
    logic       dl1_sof_core;
    logic       dl1_hold_core;
    logic       dl2_clk_core;
    logic [3:0] dl2_data_core;
    logic       dl2_valid_core;
    logic       dl2_sof_core;
    logic       dl2_hold_core;
    logic       dl3_clk_core;
    logic [3:0] dl3_data_core;
    logic       dl3_valid_core;
    logic       dl3_sof_core;
    logic       dl3_hold_core;

    // North side, west to east
    pad_input u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (ring_clk_core)
    );

    pad_input u_pad_ring_rst_n (
        .pad (ring_rst_n),
        .p2c (ring_rst_n_core)
    );

    pad_input u_pad_ring_in (
        .pad (ring_in),
        .p2c (ring_in_core)
    );

    pad_output u_pad_ring_out (
        .c2p (ring_out_core),
        .pad (ring_out)
    );

    pad_input u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    pad_input u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    (* keep *)
    pad_vdd u_pad_vdd_n ();

    (* keep *)
    pad_vss u_pad_vss_n ();

    pad_output u_pad_dl3_clk (
        .c2p (dl3_clk_core),
        .pad (dl3_clk)
    );

    pad_output u_pad_dl3_data_3 (
        .c2p (dl3_data_core[3]),
        .pad (dl3_data[3])
    );

    pad_output u_pad_dl3_data_2 (
        .c2p (dl3_data_core[2]),
        .pad (dl3_data[2])
    );

    pad_output u_pad_dl3_data_1 (
        .c2p (dl3_data_core[1]),
        .pad (dl3_data[1])
    );

    pad_output u_pad_dl3_data_0 (
        .c2p (dl3_data_core[0]),
        .pad (dl3_data[0])
    );

    pad_output u_pad_dl3_valid (
        .c2p (dl3_valid_core),
        .pad (dl3_valid)
    );

    pad_output u_pad_dl3_sof (
        .c2p (dl3_sof_core),
        .pad (dl3_sof)
    );

    pad_input u_pad_dl3_hold (
        .pad (dl3_hold),
        .p2c (dl3_hold_core)
    );

    pad_output u_pad_dl2_clk (
        .c2p (dl2_clk_core),
        .pad (dl2_clk)
    );

    pad_output u_pad_dl2_data_3 (
        .c2p (dl2_data_core[3]),
        .pad (dl2_data[3])
    );

    pad_output u_pad_dl2_data_2 (
        .c2p (dl2_data_core[2]),
        .pad (dl2_data[2])
    );

    pad_output u_pad_dl2_data_1 (
        .c2p (dl2_data_core[1]),
        .pad (dl2_data[1])
    );

    pad_output u_pad_dl2_data_0 (
        .c2p (dl2_data_core[0]),
        .pad (dl2_data[0])
    );

    pad_output u_pad_dl2_valid (
        .c2p (dl2_valid_core),
        .pad (dl2_valid)
    );

    pad_output u_pad_dl2_sof (
        .c2p (dl2_sof_core),
        .pad (dl2_sof)
    );

    pad_input u_pad_dl2_hold (
        .pad (dl2_hold),
        .p2c (dl2_hold_core)
    );

    pad_input u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_core)
    );

    // East side, north to south
    pad_output u_pad_dl1_clk (
        .c2p (dl1_clk_core),
        .pad (dl1_clk)
    );

    pad_output u_pad_dl1_data_3 (
        .c2p (dl1_data_core[3]),
        .pad (dl1_data[3])
    );

    pad_output u_pad_dl1_data_2 (
        .c2p (dl1_data_core[2]),
        .pad (dl1_data[2])
    );

    pad_output u_pad_dl1_data_1 (
        .c2p (dl1_data_core[1]),
        .pad (dl1_data[1])
    );

    pad_output u_pad_dl1_data_0 (
        .c2p (dl1_data_core[0]),
        .pad (dl1_data[0])
    );

    pad_output u_pad_dl1_valid (
        .c2p (dl1_valid_core),
        .pad (dl1_valid)
    );

    pad_output u_pad_dl1_sof (
        .c2p (dl1_sof_core),
        .pad (dl1_sof)
    );

    pad_input u_pad_dl1_hold (
        .pad (dl1_hold),
        .p2c (dl1_hold_core)
    );

    (* keep *)
    pad_iovdd u_pad_iovdd_e ();

    (* keep *)
    pad_vdd u_pad_vdd_e ();

    (* keep *)
    pad_vss u_pad_vss_e ();

    (* keep *)
    pad_iovss u_pad_iovss_e ();

    pad_output u_pad_dl0_clk (
        .c2p (dl0_clk_core),
        .pad (dl0_clk)
    );

    pad_output u_pad_dl0_data_3 (
        .c2p (dl0_data_core[3]),
        .pad (dl0_data[3])
    );

    pad_output u_pad_dl0_data_2 (
        .c2p (dl0_data_core[2]),
        .pad (dl0_data[2])
    );

    pad_output u_pad_dl0_data_1 (
        .c2p (dl0_data_core[1]),
        .pad (dl0_data[1])
    );

    pad_output u_pad_dl0_data_0 (
        .c2p (dl0_data_core[0]),
        .pad (dl0_data[0])
    );

    pad_output u_pad_dl0_valid (
        .c2p (dl0_valid_core),
        .pad (dl0_valid)
    );

    pad_output u_pad_dl0_sof (
        .c2p (dl0_sof_core),
        .pad (dl0_sof)
    );

    pad_input u_pad_dl0_hold (
        .pad (dl0_hold),
        .p2c (dl0_hold_core)
    );

    // South side, west to east
    pad_input u_pad_ul2_data_3 (
        .pad (ul2_data[3]),
        .p2c (ul2_data_core[3])
    );

    pad_input u_pad_ul2_data_2 (
        .pad (ul2_data[2]),
        .p2c (ul2_data_core[2])
    );

    pad_input u_pad_ul2_data_1 (
        .pad (ul2_data[1]),
        .p2c (ul2_data_core[1])
    );

    pad_input u_pad_ul2_data_0 (
        .pad (ul2_data[0]),
        .p2c (ul2_data_core[0])
    );

    pad_input u_pad_ul2_valid (
        .pad (ul2_valid),
        .p2c (ul2_valid_core)
    );

    pad_input u_pad_ul2_sof (
        .pad (ul2_sof),
        .p2c (ul2_sof_core)
    );

    pad_output u_pad_ul2_ready (
        .c2p (ul2_ready_core),
        .pad (ul2_ready)
    );

    pad_input u_pad_ul3_data_3 (
        .pad (ul3_data[3]),
        .p2c (ul3_data_core[3])
    );

    pad_input u_pad_ul3_data_2 (
        .pad (ul3_data[2]),
        .p2c (ul3_data_core[2])
    );

    pad_input u_pad_ul3_data_1 (
        .pad (ul3_data[1]),
        .p2c (ul3_data_core[1])
    );

    pad_input u_pad_ul3_data_0 (
        .pad (ul3_data[0]),
        .p2c (ul3_data_core[0])
    );

    pad_input u_pad_ul3_valid (
        .pad (ul3_valid),
        .p2c (ul3_valid_core)
    );

    pad_input u_pad_ul3_sof (
        .pad (ul3_sof),
        .p2c (ul3_sof_core)
    );

    pad_output u_pad_ul3_ready (
        .c2p (ul3_ready_core),
        .pad (ul3_ready)
    );

    (* keep *)
    pad_vdd u_pad_vdd_s0 ();

    (* keep *)
    pad_vss u_pad_vss_s0 ();

    pad_input u_pad_core_rst_n (
        .pad (core_rst_n),
        .p2c (core_rst_n_core)
    );

    (* keep *)
    pad_vdd u_pad_vdd_s1 ();

    (* keep *)
    pad_vss u_pad_vss_s1 ();

    // West side, south to north
    pad_input u_pad_ul1_data_3 (
        .pad (ul1_data[3]),
        .p2c (ul1_data_core[3])
    );

    pad_input u_pad_ul1_data_2 (
        .pad (ul1_data[2]),
        .p2c (ul1_data_core[2])
    );

    pad_input u_pad_ul1_data_1 (
        .pad (ul1_data[1]),
        .p2c (ul1_data_core[1])
    );

    pad_input u_pad_ul1_data_0 (
        .pad (ul1_data[0]),
        .p2c (ul1_data_core[0])
    );

    pad_input u_pad_ul1_valid (
        .pad (ul1_valid),
        .p2c (ul1_valid_core)
    );

    pad_input u_pad_ul1_sof (
        .pad (ul1_sof),
        .p2c (ul1_sof_core)
    );

    pad_output u_pad_ul1_ready (
        .c2p (ul1_ready_core),
        .pad (ul1_ready)
    );

    (* keep *)
    pad_iovss u_pad_iovss_w ();

    (* keep *)
    pad_vss u_pad_vss_w ();

    pad_input u_pad_link_rst_n (
        .pad (link_rst_n),
        .p2c (link_rst_n_core)
    );

    pad_input u_pad_link_clk (
        .pad (link_clk),
        .p2c (link_clk_core)
    );

    (* keep *)
    pad_vdd u_pad_vdd_w ();

    (* keep *)
    pad_iovdd u_pad_iovdd_w ();

    pad_input u_pad_ul0_data_3 (
        .pad (ul0_data[3]),
        .p2c (ul0_data_core[3])
    );

    pad_input u_pad_ul0_data_2 (
        .pad (ul0_data[2]),
        .p2c (ul0_data_core[2])
    );

    pad_input u_pad_ul0_data_1 (
        .pad (ul0_data[1]),
        .p2c (ul0_data_core[1])
    );

    pad_input u_pad_ul0_data_0 (
        .pad (ul0_data[0]),
        .p2c (ul0_data_core[0])
    );

    pad_input u_pad_ul0_valid (
        .pad (ul0_valid),
        .p2c (ul0_valid_core)
    );

    pad_input u_pad_ul0_sof (
        .pad (ul0_sof),
        .p2c (ul0_sof_core)
    );

    pad_output u_pad_ul0_ready (
        .c2p (ul0_ready_core),
        .pad (ul0_ready)
    );

    // Core
    switch_core #(
        .NUM_BEAMS(NUM_BEAMS)
    ) u_core (
        .core_clk   (core_clk_core),
        .core_rst_n (core_rst_n_core),
        .link_clk   (link_clk_core),
        .link_rst_n (link_rst_n_core),
        .ring_clk   (ring_clk_core),
        .ring_rst_n (ring_rst_n_core),
        .ring_in    (ring_in_core),
        .ring_out   (ring_out_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .ul0_data   (ul0_data_core),
        .ul0_valid  (ul0_valid_core),
        .ul0_sof    (ul0_sof_core),
        .ul0_ready  (ul0_ready_core),
        .ul1_data   (ul1_data_core),
        .ul1_valid  (ul1_valid_core),
        .ul1_sof    (ul1_sof_core),
        .ul1_ready  (ul1_ready_core),
        .ul2_data   (ul2_data_core),
        .ul2_valid  (ul2_valid_core),
        .ul2_sof    (ul2_sof_core),
        .ul2_ready  (ul2_ready_core),
        .ul3_data   (ul3_data_core),
        .ul3_valid  (ul3_valid_core),
        .ul3_sof    (ul3_sof_core),
        .ul3_ready  (ul3_ready_core),
        .dl0_clk    (dl0_clk_core),
        .dl0_data   (dl0_data_core),
        .dl0_valid  (dl0_valid_core),
        .dl0_sof    (dl0_sof_core),
        .dl0_hold   (dl0_hold_core),
        .dl1_clk    (dl1_clk_core),
        .dl1_data   (dl1_data_core),
        .dl1_valid  (dl1_valid_core),
        .dl1_sof    (dl1_sof_core),
        .dl1_hold   (dl1_hold_core),
        .dl2_clk    (dl2_clk_core),
        .dl2_data   (dl2_data_core),
        .dl2_valid  (dl2_valid_core),
        .dl2_sof    (dl2_sof_core),
        .dl2_hold   (dl2_hold_core),
        .dl3_clk    (dl3_clk_core),
        .dl3_data   (dl3_data_core),
        .dl3_valid  (dl3_valid_core),
        .dl3_sof    (dl3_sof_core),
        .dl3_hold   (dl3_hold_core)
    );

endmodule
