// IOVSS supply pad, kept by attribute because synthesis sees no function in it
module pad_iovss ();

    (* keep *)
    sg13g2_IOPadIOVss u_cell ();

endmodule
