// Input pad, its supply pins joined by the pad ring
module pad_input (
    input  logic pad,
    output logic p2c
);

    // The kit cell's pad pin is inout. Feeding it from a net of our own, and not from the input
    // port itself, keeps the simulator from treating the cell as a driver of an input.
    wire pad_net;

    assign pad_net = pad;

    (* keep *)
    sg13g2_IOPadIn u_cell (
        .pad (pad_net),
        .p2c (p2c)
    );

endmodule
