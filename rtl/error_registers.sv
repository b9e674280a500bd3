// Registers of node 12: error injection, ECC error counters and scrubber settings.
module error_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_request,
    input  logic        access_write,
    input  logic [9:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic        access_done,
    output logic [31:0] access_read_data,
    output logic        access_error,
    output logic [1:0]  inject_memory,
    output logic [31:0] inject_flip,
    output logic        inject_armed,
    input  logic        inject_used,
    input  logic [3:0]  memory_corrected,
    input  logic [3:0]  memory_uncorrectable,
    output logic        scrub_enable,
    output logic [11:0] scrub_interval
);

    localparam logic [9:0] INJECT = 10'h000;
    localparam logic [9:0] SCRUB  = 10'h009;

    logic [4:0]       first_bit;
    logic [4:0]       second_bit;
    logic             two_bits;
    logic [7:0][15:0] counters;
    logic [7:0]       events;
    logic             write;

    assign write  = access_request && access_write;
    assign events = {memory_uncorrectable, memory_corrected};

    // injection, a ring write wins over the use in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_memory <= '0;
            first_bit     <= '0;
            second_bit    <= '0;
            two_bits      <= 1'b0;
            inject_armed  <= 1'b0;
        end else if (write && access_address == INJECT) begin
            inject_memory <= access_write_data[1:0];
            first_bit     <= access_write_data[12:8];
            second_bit    <= access_write_data[20:16];
            two_bits      <= access_write_data[24];
            inject_armed  <= access_write_data[31];
        end else if (inject_used) begin
            inject_armed <= 1'b0;
        end
    end

    always_comb begin
        inject_flip = 32'd1 << first_bit;
        if (two_bits) begin
            inject_flip[second_bit] = 1'b1;
        end
    end

    // corrected and uncorrectable counters
    for (genvar i = 0; i < 8; i++) begin : g_counter
        event_counter u_counter (
            .clk   (clk),
            .rst_n (rst_n),
            .count (events[i]),
            .clear (write && access_address == 10'(i + 1)),
            .value (counters[i])
        );
    end

    // scrubber settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_enable   <= 1'b1;
            scrub_interval <= 12'd64;
        end else if (write && access_address == SCRUB) begin
            scrub_enable   <= access_write_data[0];
            scrub_interval <= access_write_data[15:4];
        end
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
        if (access_address == INJECT) begin
            access_read_data = {inject_armed, 6'd0, two_bits, 3'd0, second_bit, 3'd0, first_bit, 6'd0, inject_memory};
        end else if (access_address >= 10'h001 && access_address <= 10'h008) begin
            access_read_data = {16'd0, counters[3'(access_address - 10'h001)]};
        end else if (access_address == SCRUB) begin
            access_read_data = {16'd0, scrub_interval, 3'd0, scrub_enable};
        end
    end

    assign access_error = 1'b0;

endmodule
