// Pin registers, capture register and BIST collar shared by both macro wrappers.
// The macro clock is planned about 1 ns ahead of these registers, so a read
// issued in cycle c is in the capture register for cycle c+3.
module sram_access #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             request,
    input  logic             write,
    input  logic [8:0]       address,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] read_data,
    output logic             read_valid,
    input  logic [16:0]      bist_command,
    output logic             bist_fail,
    output logic             pin_men,
    output logic             pin_wen,
    output logic             pin_ren,
    output logic [8:0]       pin_address,
    output logic [WIDTH-1:0] pin_data,
    output logic             pin_bist_enable,
    output logic             pin_bist_men,
    output logic             pin_bist_wen,
    output logic             pin_bist_ren,
    output logic [8:0]       pin_bist_address,
    output logic             pin_bist_value,
    input  logic [WIDTH-1:0] macro_data
);

    // functional pin registers
    logic bist_block;

    assign bist_block = bist_command[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_men     <= 1'b0;
            pin_wen     <= 1'b0;
            pin_ren     <= 1'b0;
            pin_address <= '0;
            pin_data    <= '0;
        end else begin
            pin_men     <= request & ~bist_block;
            pin_wen     <= request & write & ~bist_block;
            pin_ren     <= request & ~write & ~bist_block;
            pin_address <= address;
            pin_data    <= write_data;
        end
    end

    // BIST collar
    logic bist_read_pending;

    mbist_collar #(
        .WIDTH(WIDTH)
    ) u_collar (
        .clk          (clk),
        .rst_n        (rst_n),
        .bist_command (bist_command),
        .capture_data (read_data),
        .pin_enable   (pin_bist_enable),
        .pin_men      (pin_bist_men),
        .pin_wen      (pin_bist_wen),
        .pin_ren      (pin_bist_ren),
        .pin_address  (pin_bist_address),
        .pin_value    (pin_bist_value),
        .read_pending (bist_read_pending),
        .bist_fail    (bist_fail)
    );

    // capture register
    logic read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
            read_data    <= '0;
        end else begin
            read_pending <= pin_ren;
            read_valid   <= read_pending;
            if (read_pending || bist_read_pending) begin
                read_data <= macro_data;
            end
        end
    end

endmodule
