// Runs the burst of one buffer bank in each slot, a read or a write of one whole cell,
// on its macro. The burst is taken in phase 0 and issues word w in phase w+1.
module buffer_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  slot_phase,
    input  logic        read_start,
    input  logic [5:0]  read_cell,
    input  logic        write_start,
    input  logic [5:0]  write_cell,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    output logic        read_valid,
    input  logic [16:0] bist_command,
    output logic        bist_fail
);

    localparam logic [2:0] START_PHASE = 3'd0;

    // burst of this slot
    logic       burst_active;
    logic       burst_write;
    logic [5:0] burst_cell;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            burst_write  <= 1'b0;
            burst_cell   <= '0;
        end else if (slot_phase == START_PHASE) begin
            burst_active <= read_start | write_start;
            burst_write  <= write_start;
            burst_cell   <= write_start ? write_cell : read_cell;
        end
    end

    // word w goes out in phase w+1
    logic [2:0] word;

    assign word = slot_phase - 3'd1;

    sram_512x64 u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (burst_active),
        .write        (burst_write),
        .address      ({burst_cell, word}),
        .write_data   (write_data),
        .read_data    (read_data),
        .read_valid   (read_valid),
        .bist_command (bist_command),
        .bist_fail    (bist_fail)
    );

endmodule
