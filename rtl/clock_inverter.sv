// Inverted copy of a clock for forwarding
module clock_inverter (
    input  logic clk_in,
    output logic clk_out
);

    (* keep *)
    sg13g2_inv_4 u_cell (
        .A (clk_in),
        .Y (clk_out)
    );

endmodule
