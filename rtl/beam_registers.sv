// Registers of node 9: queue limit, queue length and skip counter of every beam.
module beam_registers #(
    parameter int NUM_BEAMS = 16
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       access_request,
    input  logic                       access_write,
    input  logic [9:0]                 access_address,
    input  logic [9:0]                 access_write_data,
    output logic                       access_done,
    output logic [15:0]                access_read_data,
    output logic                       access_error,
    input  logic [NUM_BEAMS-1:0]       beam_skip,
    input  logic [NUM_BEAMS-1:0][10:0] beam_length,
    output logic [NUM_BEAMS-1:0][9:0]  beam_limit
);

    localparam logic [3:0] LIMITS  = 4'h0;
    localparam logic [3:0] LENGTHS = 4'h1;
    localparam logic [3:0] SKIPS   = 4'h2;

    logic [3:0]                 group;
    logic [5:0]                 beam;
    logic                       beam_listed;
    logic [NUM_BEAMS-1:0][15:0] skips;

    assign group       = access_address[9:6];
    assign beam        = access_address[5:0];
    assign beam_listed = beam < 6'(NUM_BEAMS);

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                beam_limit[b] <= 10'd64;
            end else if (access_request && access_write && group == LIMITS && beam == 6'(b)) begin
                beam_limit[b] <= access_write_data;
            end
        end

        event_counter u_skips (
            .clk   (clk),
            .rst_n (rst_n),
            .count (beam_skip[b]),
            .clear (access_request && access_write && group == SKIPS && beam == 6'(b)),
            .value (skips[b])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_request;
        end
    end

    always_comb begin
        access_read_data = '0;
        if (beam_listed) begin
            case (group)
                LIMITS:  access_read_data = {6'd0, beam_limit[beam]};
                LENGTHS: access_read_data = {5'd0, beam_length[beam]};
                SKIPS:   access_read_data = skips[beam];
                default: access_read_data = '0;
            endcase
        end
    end

    assign access_error = 1'b0;

endmodule
