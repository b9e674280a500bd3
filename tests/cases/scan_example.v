// Four short scan chains between the chip's scan pads, stitched as the flow stitches the chip
module cell_switch(core_clk, core_rst_n, link_clk, link_rst_n, ring_clk, ring_rst_n, ring_in, ring_out,
    test_mode, scan_en, ul0_data, ul0_valid, ul0_sof, ul0_ready, ul1_data, ul1_valid, ul1_sof, ul1_ready,
    ul2_data, ul2_valid, ul2_sof, ul2_ready, ul3_data, ul3_valid, ul3_sof, ul3_ready, dl0_clk, dl0_data,
    dl0_valid, dl0_sof, dl0_hold, dl1_clk, dl1_data, dl1_valid, dl1_sof, dl1_hold, dl2_clk, dl2_data,
    dl2_valid, dl2_sof, dl2_hold, dl3_clk, dl3_data, dl3_valid, dl3_sof, dl3_hold);
  input core_clk;
  input core_rst_n;
  input link_clk;
  input link_rst_n;
  input ring_clk;
  input ring_rst_n;
  input ring_in;
  output ring_out;
  input test_mode;
  input scan_en;
  input [3:0] ul0_data;
  input ul0_valid;
  input ul0_sof;
  output ul0_ready;
  input [3:0] ul1_data;
  input ul1_valid;
  input ul1_sof;
  output ul1_ready;
  input [3:0] ul2_data;
  input ul2_valid;
  input ul2_sof;
  output ul2_ready;
  input [3:0] ul3_data;
  input ul3_valid;
  input ul3_sof;
  output ul3_ready;
  output dl0_clk;
  output [3:0] dl0_data;
  output dl0_valid;
  output dl0_sof;
  input dl0_hold;
  output dl1_clk;
  output [3:0] dl1_data;
  output dl1_valid;
  output dl1_sof;
  input dl1_hold;
  output dl2_clk;
  output [3:0] dl2_data;
  output dl2_valid;
  output dl2_sof;
  input dl2_hold;
  output dl3_clk;
  output [3:0] dl3_data;
  output dl3_valid;
  output dl3_sof;
  input dl3_hold;
  wire core_clk_core, link_clk_core, test_mode_core, scan_en_core, core_rst_n_core, link_clock, tie_low;
  wire ul0_scan_in, dl0_scan_out;
  wire \u_core.chain0_q_0 , \u_core.chain0_qn_0 ;
  wire \u_core.chain0_q_1 , \u_core.chain0_qn_1 ;
  wire \u_core.chain0_q_2 , \u_core.chain0_qn_2 ;
  wire \u_core.chain0_q_3 , \u_core.chain0_qn_3 ;
  wire \u_core.chain0_q_4 , \u_core.chain0_qn_4 ;
  wire ul1_scan_in, dl1_scan_out;
  wire \u_core.chain1_q_0 , \u_core.chain1_qn_0 ;
  wire \u_core.chain1_q_1 , \u_core.chain1_qn_1 ;
  wire \u_core.chain1_q_2 , \u_core.chain1_qn_2 ;
  wire \u_core.chain1_q_3 , \u_core.chain1_qn_3 ;
  wire \u_core.chain1_q_4 , \u_core.chain1_qn_4 ;
  wire ul2_scan_in, dl2_scan_out;
  wire \u_core.chain2_q_0 , \u_core.chain2_qn_0 ;
  wire \u_core.chain2_q_1 , \u_core.chain2_qn_1 ;
  wire \u_core.chain2_q_2 , \u_core.chain2_qn_2 ;
  wire \u_core.chain2_q_3 , \u_core.chain2_qn_3 ;
  wire ul3_scan_in, dl3_scan_out;
  wire \u_core.chain3_q_0 , \u_core.chain3_qn_0 ;
  wire \u_core.chain3_q_1 , \u_core.chain3_qn_1 ;
  wire \u_core.chain3_q_2 , \u_core.chain3_qn_2 ;
  wire \u_core.chain3_q_3 , \u_core.chain3_qn_3 ;
  wire \u_core.chain3_q_4 , \u_core.chain3_qn_4 ;

  sg13g2_IOPadIn \u_pad_core_clk.u_cell  (
    .pad(core_clk),
    .p2c(core_clk_core)
  );
  sg13g2_IOPadIn \u_pad_link_clk.u_cell  (
    .pad(link_clk),
    .p2c(link_clk_core)
  );
  sg13g2_IOPadIn \u_pad_test_mode.u_cell  (
    .pad(test_mode),
    .p2c(test_mode_core)
  );
  sg13g2_IOPadIn \u_pad_scan_en.u_cell  (
    .pad(scan_en),
    .p2c(scan_en_core)
  );
  sg13g2_IOPadIn \u_pad_core_rst_n.u_cell  (
    .pad(core_rst_n),
    .p2c(core_rst_n_core)
  );
  sg13g2_mux2_2 \u_core.u_link_clock_mux.u_cell  (
    .X(link_clock),
    .A0(link_clk_core),
    .A1(core_clk_core),
    .S(test_mode_core)
  );
  sg13g2_tielo \u_core.tie_low  (
    .L_LO(tie_low)
  );

  // chain 0
  sg13g2_IOPadIn \u_pad_ul0_data_0.u_cell  (
    .pad(ul0_data[0]),
    .p2c(ul0_scan_in)
  );
  sg13g2_sdfrbp_1 \u_core.chain0_flop_0  (
    .Q(\u_core.chain0_q_0 ),
    .Q_N(\u_core.chain0_qn_0 ),
    .CLK(link_clock),
    .D(\u_core.chain0_qn_0 ),
    .RESET_B(core_rst_n_core),
    .SCD(ul0_scan_in),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain0_flop_1  (
    .Q(\u_core.chain0_q_1 ),
    .Q_N(\u_core.chain0_qn_1 ),
    .CLK(link_clock),
    .D(\u_core.chain0_qn_1 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain0_q_0 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain0_flop_2  (
    .Q(\u_core.chain0_q_2 ),
    .Q_N(\u_core.chain0_qn_2 ),
    .CLK(link_clock),
    .D(\u_core.chain0_qn_2 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain0_q_1 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain0_flop_3  (
    .Q(\u_core.chain0_q_3 ),
    .Q_N(\u_core.chain0_qn_3 ),
    .CLK(link_clock),
    .D(\u_core.chain0_qn_3 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain0_q_2 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain0_flop_4  (
    .Q(\u_core.chain0_q_4 ),
    .Q_N(\u_core.chain0_qn_4 ),
    .CLK(link_clock),
    .D(\u_core.chain0_qn_4 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain0_q_3 ),
    .SCE(scan_en_core)
  );
  sg13g2_mux2_2 \u_core.gen_channel[0].u_channel.u_scan_out_mux.u_cell  (
    .X(dl0_scan_out),
    .A0(tie_low),
    .A1(\u_core.chain0_q_4 ),
    .S(test_mode_core)
  );
  sg13g2_IOPadOut30mA \u_pad_dl0_data_0.u_cell  (
    .pad(dl0_data[0]),
    .c2p(dl0_scan_out)
  );

  // chain 1
  sg13g2_IOPadIn \u_pad_ul1_data_0.u_cell  (
    .pad(ul1_data[0]),
    .p2c(ul1_scan_in)
  );
  sg13g2_sdfrbp_1 \u_core.chain1_flop_0  (
    .Q(\u_core.chain1_q_0 ),
    .Q_N(\u_core.chain1_qn_0 ),
    .CLK(link_clock),
    .D(\u_core.chain1_qn_0 ),
    .RESET_B(core_rst_n_core),
    .SCD(ul1_scan_in),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain1_flop_1  (
    .Q(\u_core.chain1_q_1 ),
    .Q_N(\u_core.chain1_qn_1 ),
    .CLK(link_clock),
    .D(\u_core.chain1_qn_1 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain1_q_0 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain1_flop_2  (
    .Q(\u_core.chain1_q_2 ),
    .Q_N(\u_core.chain1_qn_2 ),
    .CLK(link_clock),
    .D(\u_core.chain1_qn_2 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain1_q_1 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain1_flop_3  (
    .Q(\u_core.chain1_q_3 ),
    .Q_N(\u_core.chain1_qn_3 ),
    .CLK(link_clock),
    .D(\u_core.chain1_qn_3 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain1_q_2 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain1_flop_4  (
    .Q(\u_core.chain1_q_4 ),
    .Q_N(\u_core.chain1_qn_4 ),
    .CLK(link_clock),
    .D(\u_core.chain1_qn_4 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain1_q_3 ),
    .SCE(scan_en_core)
  );
  sg13g2_mux2_2 \u_core.gen_channel[1].u_channel.u_scan_out_mux.u_cell  (
    .X(dl1_scan_out),
    .A0(tie_low),
    .A1(\u_core.chain1_q_4 ),
    .S(test_mode_core)
  );
  sg13g2_IOPadOut30mA \u_pad_dl1_data_0.u_cell  (
    .pad(dl1_data[0]),
    .c2p(dl1_scan_out)
  );

  // chain 2
  sg13g2_IOPadIn \u_pad_ul2_data_0.u_cell  (
    .pad(ul2_data[0]),
    .p2c(ul2_scan_in)
  );
  sg13g2_sdfrbp_1 \u_core.chain2_flop_0  (
    .Q(\u_core.chain2_q_0 ),
    .Q_N(\u_core.chain2_qn_0 ),
    .CLK(link_clock),
    .D(\u_core.chain2_qn_0 ),
    .RESET_B(core_rst_n_core),
    .SCD(ul2_scan_in),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain2_flop_1  (
    .Q(\u_core.chain2_q_1 ),
    .Q_N(\u_core.chain2_qn_1 ),
    .CLK(link_clock),
    .D(\u_core.chain2_qn_1 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain2_q_0 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain2_flop_2  (
    .Q(\u_core.chain2_q_2 ),
    .Q_N(\u_core.chain2_qn_2 ),
    .CLK(link_clock),
    .D(\u_core.chain2_qn_2 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain2_q_1 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain2_flop_3  (
    .Q(\u_core.chain2_q_3 ),
    .Q_N(\u_core.chain2_qn_3 ),
    .CLK(link_clock),
    .D(\u_core.chain2_qn_3 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain2_q_2 ),
    .SCE(scan_en_core)
  );
  sg13g2_mux2_2 \u_core.gen_channel[2].u_channel.u_scan_out_mux.u_cell  (
    .X(dl2_scan_out),
    .A0(tie_low),
    .A1(\u_core.chain2_q_3 ),
    .S(test_mode_core)
  );
  sg13g2_IOPadOut30mA \u_pad_dl2_data_0.u_cell  (
    .pad(dl2_data[0]),
    .c2p(dl2_scan_out)
  );

  // chain 3
  sg13g2_IOPadIn \u_pad_ul3_data_0.u_cell  (
    .pad(ul3_data[0]),
    .p2c(ul3_scan_in)
  );
  sg13g2_sdfrbp_1 \u_core.chain3_flop_0  (
    .Q(\u_core.chain3_q_0 ),
    .Q_N(\u_core.chain3_qn_0 ),
    .CLK(link_clock),
    .D(\u_core.chain3_qn_0 ),
    .RESET_B(core_rst_n_core),
    .SCD(ul3_scan_in),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain3_flop_1  (
    .Q(\u_core.chain3_q_1 ),
    .Q_N(\u_core.chain3_qn_1 ),
    .CLK(link_clock),
    .D(\u_core.chain3_qn_1 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain3_q_0 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain3_flop_2  (
    .Q(\u_core.chain3_q_2 ),
    .Q_N(\u_core.chain3_qn_2 ),
    .CLK(link_clock),
    .D(\u_core.chain3_qn_2 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain3_q_1 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain3_flop_3  (
    .Q(\u_core.chain3_q_3 ),
    .Q_N(\u_core.chain3_qn_3 ),
    .CLK(link_clock),
    .D(\u_core.chain3_qn_3 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain3_q_2 ),
    .SCE(scan_en_core)
  );
  sg13g2_sdfrbp_1 \u_core.chain3_flop_4  (
    .Q(\u_core.chain3_q_4 ),
    .Q_N(\u_core.chain3_qn_4 ),
    .CLK(link_clock),
    .D(\u_core.chain3_qn_4 ),
    .RESET_B(core_rst_n_core),
    .SCD(\u_core.chain3_q_3 ),
    .SCE(scan_en_core)
  );
  sg13g2_mux2_2 \u_core.gen_channel[3].u_channel.u_scan_out_mux.u_cell  (
    .X(dl3_scan_out),
    .A0(tie_low),
    .A1(\u_core.chain3_q_4 ),
    .S(test_mode_core)
  );
  sg13g2_IOPadOut30mA \u_pad_dl3_data_0.u_cell  (
    .pad(dl3_data[0]),
    .c2p(dl3_scan_out)
  );
endmodule
