// Output pad, strongest drive because every output sees 10 pF
module pad_output (
    input  logic c2p,
    output logic pad
);

    (* keep *)
    sg13g2_IOPadOut30mA u_cell (
        .pad (pad),
        .c2p (c2p)
    );

endmodule
