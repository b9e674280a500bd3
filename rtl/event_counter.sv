// Event counter of a register block: 16 bits, wraps, cleared by a write.
module event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        count,
    input  logic        clear,
    output logic [15:0] value
);

    // An event in the cycle of the clearing write is counted after the clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= '0;
        end else if (clear) begin
            value <= {15'd0, count};
        end else if (count) begin
            value <= value + 16'd1;
        end
    end

endmodule
