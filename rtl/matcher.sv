// Chooses the buffer reads of each bank slot by request-grant-accept matching of
// beam queues to the four channels, one iteration per cycle over an 8-cycle window.
// A bank accepts only among grants that their beams have already accepted, so every
// iteration with a grant matches at least one pair and the pointers always move on.
// The window ends with phase 5 of the slot counter, which also lives here.
module matcher #(
    parameter int NUM_BEAMS = 16
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic [NUM_BEAMS-1:0]      head_valid,
    input  logic [NUM_BEAMS-1:0][8:0] head_cell,
    input  logic [3:0][NUM_BEAMS-1:0] channel_beam_map,
    input  logic [3:0]                channel_ready,
    input  logic                      datapath_stop,
    output logic [NUM_BEAMS-1:0]      dequeue,
    output logic [3:0]                channel_reserve,
    output logic [2:0]                slot_phase,
    output logic [7:0]                read_plan_valid,
    output logic [7:0][5:0]           read_plan_cell,
    output logic [7:0][1:0]           read_plan_channel,
    output logic [7:0][4:0]           read_plan_beam,
    output logic                      matcher_idle
);

    localparam logic [2:0] WINDOW_LAST = 3'd5;

    // slot counter
    logic window_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= '0;
        end else begin
            slot_phase <= slot_phase + 3'd1;
        end
    end

    assign window_last = slot_phase == WINDOW_LAST;

    // input registers
    logic [NUM_BEAMS-1:0]      head_seen;
    logic [NUM_BEAMS-1:0][5:0] head_word;
    logic [NUM_BEAMS-1:0][7:0] head_bank;
    logic [3:0][NUM_BEAMS-1:0] offer;
    logic                      stop_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_seen <= '0;
            head_word <= '0;
            head_bank <= '0;
            offer     <= '0;
            stop_seen <= 1'b0;
        end else begin
            head_seen <= head_valid;
            for (int b = 0; b < NUM_BEAMS; b++) begin
                head_word[b] <= head_cell[b][5:0];
                head_bank[b] <= 8'd1 << head_cell[b][8:6];
            end
            for (int ch = 0; ch < 4; ch++) begin
                offer[ch] <= channel_beam_map[ch] & {NUM_BEAMS{channel_ready[ch] & ~datapath_stop}};
            end
            stop_seen <= datapath_stop;
        end
    end

    // matching state
    logic [NUM_BEAMS-1:0] beam_eligible;
    logic [NUM_BEAMS-1:0] beam_matched;
    logic [NUM_BEAMS-1:0] beam_hold_first;
    logic [NUM_BEAMS-1:0] beam_hold_second;
    logic [3:0]           channel_matched;
    logic [3:0]           channel_hold;
    logic [7:0]           bank_used;

    // requests
    logic [3:0]                channel_open;
    logic [3:0][NUM_BEAMS-1:0] request;

    always_comb begin
        for (int ch = 0; ch < 4; ch++) begin
            channel_open[ch] = ~channel_matched[ch] & ~channel_hold[ch];
            request[ch]      = beam_eligible & offer[ch] & {NUM_BEAMS{channel_open[ch]}};
        end
    end

    // grant, one beam per channel
    logic [3:0][NUM_BEAMS-1:0] grant;
    logic [3:0][NUM_BEAMS-1:0] grant_mask;
    logic [3:0][NUM_BEAMS-1:0] grant_next_mask;

    for (genvar ch = 0; ch < 4; ch++) begin : g_grant
        round_robin_pick #(
            .WIDTH(NUM_BEAMS)
        ) u_pick (
            .request       (request[ch]),
            .priority_mask (grant_mask[ch]),
            .grant         (grant[ch]),
            .next_mask     (grant_next_mask[ch])
        );
    end

    // accept, one channel per beam
    logic [NUM_BEAMS-1:0][3:0] beam_grants;
    logic [NUM_BEAMS-1:0][3:0] accept;
    logic [NUM_BEAMS-1:0][3:0] accept_mask;
    logic [NUM_BEAMS-1:0][3:0] accept_next_mask;
    logic [NUM_BEAMS-1:0]      beam_granted;

    always_comb begin
        for (int b = 0; b < NUM_BEAMS; b++) begin
            for (int ch = 0; ch < 4; ch++) begin
                beam_grants[b][ch] = grant[ch][b];
            end
            beam_granted[b] = |beam_grants[b];
        end
    end

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_accept
        round_robin_pick #(
            .WIDTH(4)
        ) u_pick (
            .request       (beam_grants[b]),
            .priority_mask (accept_mask[b]),
            .grant         (accept[b]),
            .next_mask     (accept_next_mask[b])
        );
    end

    // granted beam of each channel and its head
    logic [3:0]       channel_accepted;
    logic [3:0][7:0]  grant_bank;
    logic [3:0][5:0]  grant_word;
    logic [3:0][4:0]  grant_beam;

    always_comb begin
        for (int ch = 0; ch < 4; ch++) begin
            channel_accepted[ch] = 1'b0;
            grant_bank[ch]       = '0;
            grant_word[ch]       = '0;
            grant_beam[ch]       = '0;
            for (int b = 0; b < NUM_BEAMS; b++) begin
                channel_accepted[ch] = channel_accepted[ch] | accept[b][ch];
                grant_bank[ch]       = grant_bank[ch] | (head_bank[b] & {8{grant[ch][b]}});
                grant_word[ch]       = grant_word[ch] | (head_word[b] & {6{grant[ch][b]}});
                grant_beam[ch]       = grant_beam[ch] | (5'(b) & {5{grant[ch][b]}});
            end
        end
    end

    // bank accept among grants that their beams accepted
    logic [7:0][3:0] candidate;
    logic [7:0][3:0] bank_accept;
    logic [7:0][3:0] bank_mask;
    logic [7:0][3:0] bank_next_mask;
    logic [7:0]      bank_taken;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            for (int ch = 0; ch < 4; ch++) begin
                candidate[j][ch] = channel_accepted[ch] & grant_bank[ch][j];
            end
        end
    end

    // A granted beam always accepts, so its bank is taken whether or not that beam wins it.
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            bank_taken[j] = 1'b0;
            for (int b = 0; b < NUM_BEAMS; b++) begin
                bank_taken[j] = bank_taken[j] | (beam_granted[b] & head_bank[b][j]);
            end
        end
    end

    for (genvar j = 0; j < 8; j++) begin : g_bank
        round_robin_pick #(
            .WIDTH(4)
        ) u_pick (
            .request       (candidate[j]),
            .priority_mask (bank_mask[j]),
            .grant         (bank_accept[j]),
            .next_mask     (bank_next_mask[j])
        );
    end

    // standing matches
    logic [3:0]           stood;
    logic [NUM_BEAMS-1:0] beam_won;

    always_comb begin
        stood = '0;
        for (int j = 0; j < 8; j++) begin
            stood = stood | bank_accept[j];
        end
        for (int b = 0; b < NUM_BEAMS; b++) begin
            beam_won[b] = |(accept[b] & stood);
        end
    end

    // match record of each bank
    logic [7:0][1:0] match_channel;
    logic [7:0][4:0] match_beam;
    logic [7:0][5:0] match_word;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            match_channel[j] = '0;
            match_beam[j]    = '0;
            match_word[j]    = '0;
            for (int ch = 0; ch < 4; ch++) begin
                match_channel[j] = match_channel[j] | (2'(ch) & {2{bank_accept[j][ch]}});
                match_beam[j]    = match_beam[j] | (grant_beam[ch] & {5{bank_accept[j][ch]}});
                match_word[j]    = match_word[j] | (grant_word[ch] & {6{bank_accept[j][ch]}});
            end
        end
    end

    // pointers move on standing grants only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_mask  <= '1;
            accept_mask <= '1;
            bank_mask   <= '1;
        end else begin
            for (int ch = 0; ch < 4; ch++) begin
                if (stood[ch]) begin
                    grant_mask[ch] <= grant_next_mask[ch];
                end
            end
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (beam_won[b]) begin
                    accept_mask[b] <= accept_next_mask[b];
                end
            end
            for (int j = 0; j < 8; j++) begin
                if (bank_taken[j]) begin
                    bank_mask[j] <= bank_next_mask[j];
                end
            end
        end
    end

    // pool of the next iteration
    logic [7:0]           bank_used_next;
    logic [NUM_BEAMS-1:0] beam_excluded_next;
    logic [NUM_BEAMS-1:0] bank_busy_next;

    // At the window's end a beam granted in the last iteration sits out the first
    // iteration of the next window. That keeps the late win signal out of this path.
    always_comb begin
        bank_used_next = window_last ? 8'd0 : (bank_used | bank_taken);
        for (int b = 0; b < NUM_BEAMS; b++) begin
            bank_busy_next[b] = |(head_bank[b] & bank_used_next);
        end
        if (window_last) begin
            beam_excluded_next = beam_matched | beam_granted | beam_hold_first;
        end else begin
            beam_excluded_next = beam_matched | beam_hold_first | beam_hold_second;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_eligible    <= '0;
            beam_matched     <= '0;
            beam_hold_first  <= '0;
            beam_hold_second <= '0;
            channel_matched  <= '0;
            channel_hold     <= '0;
            bank_used        <= '0;
        end else begin
            beam_eligible <= head_seen & ~beam_excluded_next & ~bank_busy_next;
            bank_used     <= bank_used_next;
            if (window_last) begin
                beam_matched     <= '0;
                beam_hold_first  <= beam_matched | beam_won;
                beam_hold_second <= beam_hold_first;
                channel_matched  <= '0;
                channel_hold     <= channel_matched | stood;
            end else begin
                beam_matched    <= beam_matched | beam_won;
                channel_matched <= channel_matched | stood;
            end
        end
    end

    // matches of the window and the plan
    logic [7:0]      work_valid;
    logic [7:0][5:0] work_cell;
    logic [7:0][1:0] work_channel;
    logic [7:0][4:0] work_beam;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_valid        <= '0;
            work_cell         <= '0;
            work_channel      <= '0;
            work_beam         <= '0;
            read_plan_valid   <= '0;
            read_plan_cell    <= '0;
            read_plan_channel <= '0;
            read_plan_beam    <= '0;
        end else begin
            for (int j = 0; j < 8; j++) begin
                if (window_last) begin
                    work_valid[j]      <= 1'b0;
                    read_plan_valid[j] <= work_valid[j] | bank_taken[j];
                    if (bank_taken[j]) begin
                        read_plan_cell[j]    <= match_word[j];
                        read_plan_channel[j] <= match_channel[j];
                        read_plan_beam[j]    <= match_beam[j];
                    end else begin
                        read_plan_cell[j]    <= work_cell[j];
                        read_plan_channel[j] <= work_channel[j];
                        read_plan_beam[j]    <= work_beam[j];
                    end
                end else if (bank_taken[j]) begin
                    work_valid[j]   <= 1'b1;
                    work_cell[j]    <= match_word[j];
                    work_channel[j] <= match_channel[j];
                    work_beam[j]    <= match_beam[j];
                end
            end
        end
    end

    // pulses to the queue manager and the channels
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dequeue         <= '0;
            channel_reserve <= '0;
            matcher_idle    <= 1'b0;
        end else begin
            dequeue         <= beam_won;
            channel_reserve <= stood;
            matcher_idle    <= stop_seen & ~|work_valid & ~|read_plan_valid;
        end
    end

endmodule
