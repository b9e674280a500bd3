// Registers of node 11: start, status and failures of the memory BIST.
module bist_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_request,
    input  logic        access_write,
    input  logic [9:0]  access_address,
    input  logic        access_write_data,
    output logic        access_done,
    output logic [11:0] access_read_data,
    output logic        access_error,
    output logic        bist_start,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic        bist_passed,
    input  logic [11:0] bist_failures
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start  <= 1'b0;
            access_done <= 1'b0;
        end else begin
            bist_start  <= access_request && access_write && access_address == 10'h000 && access_write_data;
            access_done <= access_request;
        end
    end

    always_comb begin
        case (access_address)
            10'h001: access_read_data = {9'd0, bist_passed, bist_done, bist_running};
            10'h002: access_read_data = bist_failures;
            default: access_read_data = '0;
        endcase
    end

    assign access_error = 1'b0;

endmodule
