// Test-mode selection of a reset, one kit mux so case analysis on test_mode cuts the unused input
module reset_mux (
    input  logic functional_n,
    input  logic test_n,
    input  logic test_mode,
    output logic reset_n
);

    (* keep *)
    sg13g2_mux2_2 u_cell (
        .A0 (functional_n),
        .A1 (test_n),
        .S  (test_mode),
        .X  (reset_n)
    );

endmodule
