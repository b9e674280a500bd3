// VSS supply pad, kept by attribute because synthesis sees no function in it
module pad_vss ();

    (* keep *)
    sg13g2_IOPadVss u_cell ();

endmodule
