// Registers of nodes 1 to 4: the drop and accept counters of one uplink.
module uplink_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_request,
    input  logic        access_write,
    input  logic [9:0]  access_address,
    output logic        access_done,
    output logic [15:0] access_read_data,
    output logic        access_error,
    input  logic        count_cells,
    input  logic        count_partial,
    input  logic        count_empty,
    input  logic        count_uncorrectable,
    input  logic        count_pool,
    input  logic        count_limit
);

    logic [5:0]       events;
    logic [5:0][15:0] counters;

    assign events = {count_limit, count_pool, count_uncorrectable, count_empty, count_partial, count_cells};

    for (genvar i = 0; i < 6; i++) begin : g_counter
        event_counter u_counter (
            .clk   (clk),
            .rst_n (rst_n),
            .count (events[i]),
            .clear (access_request && access_write && access_address == 10'(i)),
            .value (counters[i])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_request;
        end
    end

    assign access_read_data = access_address < 10'd6 ? counters[access_address[2:0]] : '0;
    assign access_error     = 1'b0;

endmodule
