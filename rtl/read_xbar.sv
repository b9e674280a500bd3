// Carries each bank's read burst to the channel that the matcher chose, through
// two register stages (a 4:1 stage per half of the banks, then 2:1 per channel).
// The route of slot k+1 is taken from the read plan in phase 3, just before the
// first word returns, and after each burst one read_done per channel follows.
module read_xbar (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [2:0]       slot_phase,
    input  logic [7:0]       read_plan_valid,
    input  logic [7:0][5:0]  read_plan_cell,
    input  logic [7:0][1:0]  read_plan_channel,
    input  logic [7:0][4:0]  read_plan_beam,
    input  logic [7:0][63:0] bank_read_data,
    input  logic [7:0]       bank_read_valid,
    output logic [3:0]       burst_valid,
    output logic [3:0]       burst_first,
    output logic [3:0][63:0] burst_data,
    output logic [3:0][4:0]  burst_beam,
    output logic             read_done,
    output logic [8:0]       read_done_cell,
    output logic             read_idle
);

    localparam logic [2:0] ROUTE_PHASE      = 3'd3;
    localparam logic [2:0] FIRST_WORD_PHASE = 3'd4;
    localparam logic [2:0] DONE_PHASE       = 3'd5;

    // route of each channel from the plan
    logic [3:0][7:0] plan_source;
    logic [3:0][8:0] plan_cell;
    logic [3:0][4:0] plan_beam;

    always_comb begin
        for (int ch = 0; ch < 4; ch++) begin
            plan_cell[ch] = '0;
            plan_beam[ch] = '0;
            for (int j = 0; j < 8; j++) begin
                plan_source[ch][j] = read_plan_valid[j] & (read_plan_channel[j] == 2'(ch));
                plan_cell[ch]      = plan_cell[ch] | ({3'(j), read_plan_cell[j]} & {9{plan_source[ch][j]}});
                plan_beam[ch]      = plan_beam[ch] | (read_plan_beam[j] & {5{plan_source[ch][j]}});
            end
        end
    end

    logic [3:0][7:0] route_source;
    logic [3:0]      route_valid;
    logic [3:0][8:0] route_cell;
    logic [3:0][4:0] route_beam;
    logic [3:0]      finish_valid;
    logic [3:0][8:0] finish_cell;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_source <= '0;
            route_valid  <= '0;
            route_cell   <= '0;
            route_beam   <= '0;
            finish_valid <= '0;
            finish_cell  <= '0;
        end else if (slot_phase == ROUTE_PHASE) begin
            for (int ch = 0; ch < 4; ch++) begin
                route_source[ch] <= plan_source[ch];
                route_valid[ch]  <= |plan_source[ch];
                route_cell[ch]   <= plan_cell[ch];
                route_beam[ch]   <= plan_beam[ch];
            end
            finish_valid <= route_valid;
            finish_cell  <= route_cell;
        end
    end

    // first stage, banks 0 to 3 and 4 to 7
    logic [1:0][3:0][63:0] half_data;
    logic [1:0][3:0]       half_valid;
    logic                  half_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_data  <= '0;
            half_valid <= '0;
            half_first <= 1'b0;
        end else begin
            for (int h = 0; h < 2; h++) begin
                for (int ch = 0; ch < 4; ch++) begin
                    logic [63:0] data;
                    logic        valid;
                    data  = '0;
                    valid = 1'b0;
                    for (int i = 0; i < 4; i++) begin
                        if (bank_read_valid[4*h+i] && route_source[ch][4*h+i]) begin
                            valid = 1'b1;
                        end
                        data = data | (bank_read_data[4*h+i] & {64{bank_read_valid[4*h+i] & route_source[ch][4*h+i]}});
                    end
                    half_data[h][ch]  <= data;
                    half_valid[h][ch] <= valid;
                end
            end
            half_first <= slot_phase == FIRST_WORD_PHASE;
        end
    end

    // second stage at the channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_data  <= '0;
            burst_valid <= '0;
            burst_first <= '0;
            burst_beam  <= '0;
        end else begin
            for (int ch = 0; ch < 4; ch++) begin
                burst_data[ch]  <= half_data[0][ch] | half_data[1][ch];
                burst_valid[ch] <= half_valid[0][ch] | half_valid[1][ch];
                burst_first[ch] <= (half_valid[0][ch] | half_valid[1][ch]) & half_first;
                if (half_first) begin
                    burst_beam[ch] <= route_beam[ch];
                end
            end
        end
    end

    // one read_done per finished burst, channel 0 first, in phases 6, 7, 0 and 1
    logic [2:0] done_offset;
    logic [1:0] done_channel;

    assign done_offset  = slot_phase - DONE_PHASE;
    assign done_channel = done_offset[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done      <= 1'b0;
            read_done_cell <= '0;
        end else begin
            read_done      <= ~done_offset[2] & finish_valid[done_channel];
            read_done_cell <= finish_cell[done_channel];
        end
    end

    assign read_idle = ~|route_valid & ~|finish_valid;

endmodule
