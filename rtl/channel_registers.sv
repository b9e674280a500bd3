// Registers of nodes 5 to 8: beam map and sent-cell counter of one channel.
module channel_registers #(
    parameter int NUM_BEAMS = 16,
    parameter int READ_BITS = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 access_request,
    input  logic                 access_write,
    input  logic [9:0]           access_address,
    input  logic [NUM_BEAMS-1:0] access_write_data,
    output logic                 access_done,
    output logic [READ_BITS-1:0] access_read_data,
    output logic                 access_error,
    input  logic                 count_cells,
    output logic [NUM_BEAMS-1:0] beam_map
);

    logic [15:0] cells;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_map <= '0;
        end else if (access_request && access_write && access_address == 10'h000) begin
            beam_map <= access_write_data;
        end
    end

    event_counter u_cells (
        .clk   (clk),
        .rst_n (rst_n),
        .count (count_cells),
        .clear (access_request && access_write && access_address == 10'h001),
        .value (cells)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_request;
        end
    end

    always_comb begin
        case (access_address)
            10'h000: access_read_data = READ_BITS'(beam_map);
            10'h001: access_read_data = READ_BITS'(cells);
            default: access_read_data = '0;
        endcase
    end

    assign access_error = 1'b0;

endmodule
