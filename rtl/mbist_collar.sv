// BIST collar of one macro: registers the BIST command at the macro pins
// and compares every checked read against the background value.
module mbist_collar #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [16:0]      bist_command,
    input  logic [WIDTH-1:0] capture_data,
    output logic             pin_enable,
    output logic             pin_men,
    output logic             pin_wen,
    output logic             pin_ren,
    output logic [8:0]       pin_address,
    output logic             pin_value,
    output logic             read_pending,
    output logic             bist_fail
);

    // command fields
    logic       command_enable;
    logic       command_men;
    logic       command_wen;
    logic       command_ren;
    logic [8:0] command_address;
    logic       command_value;
    logic       command_check;
    logic       command_clear;

    assign command_enable  = bist_command[0];
    assign command_men     = bist_command[2];
    assign command_wen     = bist_command[3];
    assign command_ren     = bist_command[4];
    assign command_address = bist_command[13:5];
    assign command_value   = bist_command[14];
    assign command_check   = bist_command[15];
    assign command_clear   = bist_command[16];

    // registers at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_enable  <= 1'b0;
            pin_men     <= 1'b0;
            pin_wen     <= 1'b0;
            pin_ren     <= 1'b0;
            pin_address <= '0;
            pin_value   <= 1'b0;
        end else begin
            pin_enable  <= command_enable;
            pin_men     <= command_men;
            pin_wen     <= command_wen;
            pin_ren     <= command_ren;
            pin_address <= command_address;
            pin_value   <= command_value;
        end
    end

    // read and compare pipeline
    logic read_issued;
    logic check_issued;
    logic check_pending;
    logic check_now;
    logic value_issued;
    logic value_pending;
    logic value_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued   <= 1'b0;
            read_pending  <= 1'b0;
            check_issued  <= 1'b0;
            check_pending <= 1'b0;
            check_now     <= 1'b0;
            value_issued  <= 1'b0;
            value_pending <= 1'b0;
            value_now     <= 1'b0;
        end else begin
            read_issued   <= command_enable & command_men & command_ren & ~command_wen;
            read_pending  <= read_issued;
            check_issued  <= command_check;
            check_pending <= check_issued;
            check_now     <= check_pending;
            value_issued  <= command_value;
            value_pending <= value_issued;
            value_now     <= value_pending;
        end
    end

    // sticky failure
    logic mismatch;

    assign mismatch = capture_data != {WIDTH{value_now}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (command_clear) begin
            bist_fail <= 1'b0;
        end else if (check_now && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
