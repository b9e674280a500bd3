// VDD supply pad, kept by attribute because synthesis sees no function in it
module pad_vdd ();

    (* keep *)
    sg13g2_IOPadVdd u_cell ();

endmodule
