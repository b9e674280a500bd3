// Shares a data output with a scan chain's end while test_mode is high
module scan_out_mux (
    input  logic functional,
    input  logic scan_out,
    input  logic test_mode,
    output logic pad_data
);

    (* keep *)
    sg13g2_mux2_2 u_cell (
        .A0 (functional),
        .A1 (scan_out),
        .S  (test_mode),
        .X  (pad_data)
    );

endmodule
