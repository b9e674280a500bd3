// Registers of node 0: identity, uplink enables and chip status.
module chip_registers #(
    parameter int NUM_BEAMS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_request,
    input  logic        access_write,
    input  logic [9:0]  access_address,
    input  logic [3:0]  access_write_data,
    output logic        access_done,
    output logic [31:0] access_read_data,
    output logic        access_error,
    input  logic [3:0]  chip_status,
    input  logic        uplink_enable_clear,
    output logic [3:0]  uplink_enable
);

    localparam logic [9:0] IDENTITY = 10'h000;
    localparam logic [9:0] CONTROL  = 10'h001;
    localparam logic [9:0] STATUS   = 10'h002;

    logic       write_control;
    logic       write_status;
    logic [1:0] sticky;

    assign write_control = access_request && access_write && access_address == CONTROL;
    assign write_status  = access_request && access_write && access_address == STATUS;

    // uplink enables, the clear wins over a write in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            uplink_enable <= '0;
        end else if (uplink_enable_clear) begin
            uplink_enable <= '0;
        end else if (write_control) begin
            uplink_enable <= access_write_data;
        end
    end

    // sticky restart and link reset bits, a new event wins over the clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (chip_status[2 + i]) begin
                    sticky[i] <= 1'b1;
                end else if (write_status && access_write_data[2 + i]) begin
                    sticky[i] <= 1'b0;
                end
            end
        end
    end

    // read back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_request;
        end
    end

    always_comb begin
        case (access_address)
            IDENTITY: access_read_data = {16'h4353, 8'd0, 8'(NUM_BEAMS)};
            CONTROL:  access_read_data = {28'd0, uplink_enable};
            STATUS:   access_read_data = {28'd0, sticky, chip_status[1:0]};
            default:  access_read_data = '0;
        endcase
    end

    assign access_error = 1'b0;

endmodule
