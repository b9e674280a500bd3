// IOVDD supply pad, kept by attribute because synthesis sees no function in it
module pad_iovdd ();

    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

endmodule
