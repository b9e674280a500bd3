// Cells written by four assemblers, matched and read back on four channels, through both crossbars and the banks
`timescale 1ns/1ps
module bank_path_tb;

    localparam int NUM_BEAMS   = 16;
    localparam int CELLS       = 1500;
    localparam int FREE_SETTLE = 15;
    localparam int HEAD_SETTLE = 15;
    localparam int REQUEST_SETTLE = 15;

    logic clk;
    logic rst_n;

    // matcher side
    logic [NUM_BEAMS-1:0]      head_valid;
    logic [NUM_BEAMS-1:0][8:0] head_cell;
    logic [3:0][NUM_BEAMS-1:0] channel_beam_map;
    logic [3:0]                channel_ready;
    logic                      datapath_stop;
    logic [NUM_BEAMS-1:0]      dequeue;
    logic [3:0]                channel_reserve;
    logic [2:0]                slot_phase;
    logic [7:0]                read_plan_valid;
    logic [7:0][5:0]           read_plan_cell;
    logic [7:0][1:0]           read_plan_channel;
    logic [7:0][4:0]           read_plan_beam;
    logic                      matcher_idle;

    // write side
    logic [7:0]       bank_has_free;
    logic [7:0][5:0]  bank_free_cell;
    logic [7:0]       allocate;
    logic [3:0]       write_request;
    logic [3:0]       write_grant;
    logic [3:0][8:0]  write_cell;
    logic [3:0][2:0]  buffer_index;
    logic [3:0]       buffer_read;
    logic [3:0][63:0] buffer_word;
    logic [3:0]       write_done;
    logic [7:0]       bank_write_valid;
    logic [7:0][5:0]  bank_write_cell;
    logic [7:0][63:0] bank_write_data;
    logic             write_idle;

    // banks and read side
    logic [7:0][63:0] bank_read_data;
    logic [7:0]       bank_read_valid;
    logic [7:0]       bist_fail;
    logic [3:0]       burst_valid;
    logic [3:0]       burst_first;
    logic [3:0][63:0] burst_data;
    logic [3:0][4:0]  burst_beam;
    logic             read_done;
    logic [8:0]       read_done_cell;
    logic             read_idle;

    matcher #(
        .NUM_BEAMS(NUM_BEAMS)
    ) u_matcher (
        .clk               (clk),
        .rst_n             (rst_n),
        .head_valid        (head_valid),
        .head_cell         (head_cell),
        .channel_beam_map  (channel_beam_map),
        .channel_ready     (channel_ready),
        .datapath_stop     (datapath_stop),
        .dequeue           (dequeue),
        .channel_reserve   (channel_reserve),
        .slot_phase        (slot_phase),
        .read_plan_valid   (read_plan_valid),
        .read_plan_cell    (read_plan_cell),
        .read_plan_channel (read_plan_channel),
        .read_plan_beam    (read_plan_beam),
        .matcher_idle      (matcher_idle)
    );

    write_xbar u_write_xbar (
        .clk              (clk),
        .rst_n            (rst_n),
        .slot_phase       (slot_phase),
        .datapath_stop    (datapath_stop),
        .read_plan_valid  (read_plan_valid),
        .bank_has_free    (bank_has_free),
        .bank_free_cell   (bank_free_cell),
        .allocate         (allocate),
        .write_request    (write_request),
        .write_grant      (write_grant),
        .write_cell       (write_cell),
        .buffer_index     (buffer_index),
        .buffer_read      (buffer_read),
        .buffer_word      (buffer_word),
        .write_done       (write_done),
        .bank_write_valid (bank_write_valid),
        .bank_write_cell  (bank_write_cell),
        .bank_write_data  (bank_write_data),
        .write_idle       (write_idle)
    );

    for (genvar j = 0; j < 8; j++) begin : g_bank
        buffer_bank u_bank (
            .clk          (clk),
            .rst_n        (rst_n),
            .slot_phase   (slot_phase),
            .read_start   (read_plan_valid[j]),
            .read_cell    (read_plan_cell[j]),
            .write_start  (bank_write_valid[j]),
            .write_cell   (bank_write_cell[j]),
            .write_data   (bank_write_data[j]),
            .read_data    (bank_read_data[j]),
            .read_valid   (bank_read_valid[j]),
            .bist_command (17'd0),
            .bist_fail    (bist_fail[j])
        );
    end

    read_xbar u_read_xbar (
        .clk               (clk),
        .rst_n             (rst_n),
        .slot_phase        (slot_phase),
        .read_plan_valid   (read_plan_valid),
        .read_plan_cell    (read_plan_cell),
        .read_plan_channel (read_plan_channel),
        .read_plan_beam    (read_plan_beam),
        .bank_read_data    (bank_read_data),
        .bank_read_valid   (bank_read_valid),
        .burst_valid       (burst_valid),
        .burst_first       (burst_first),
        .burst_data        (burst_data),
        .burst_beam        (burst_beam),
        .read_done         (read_done),
        .read_done_cell    (read_done_cell),
        .read_idle         (read_idle)
    );

    initial clk = 1'b0;
    always #4.1665 clk = ~clk;

    // random numbers
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int unsigned pick(input int unsigned range);
        return next_random() % range;
    endfunction

    int errors = 0;
    int cycle  = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("cycle %0d: %s", cycle, text);
        end
    endtask

    // contents of a cell: its number, its write count and the word index in every word
    function automatic logic [63:0] cell_word(input int cell_number, input int serial, input int word);
        return {16'hce11, 7'd0, 9'(cell_number), 16'(serial), 13'd0, 3'(word)};
    endfunction

    // stored word of a bank's macro
    function automatic logic [63:0] macro_word(input int bank, input int address);
        case (bank)
            0: return g_bank[0].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            1: return g_bank[1].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            2: return g_bank[2].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            3: return g_bank[3].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            4: return g_bank[4].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            5: return g_bank[5].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            6: return g_bank[6].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            default: return g_bank[7].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        endcase
    endfunction

    // assembler model
    bit          has_cell [4];
    int          gap_left [4];
    int          next_serial = 1;
    int          serial_of [4];
    logic [NUM_BEAMS-1:0] mask_of [4];
    bit          granted [4];
    int          granted_cell [4];
    int          fetch_count [4];
    int          cells_offered = 0;
    int          cells_written = 0;

    // queue manager model
    int          free_list [8][64];
    int          free_count [8];
    int          free_settle [8];
    bit          free_stale_shows [8];
    int          free_stale_cell [8];
    int          last_fetch_cycle [4];
    int          only_bank = 3;
    int          request_drop [4];
    int          cell_serial [512];
    int          reference [512];
    bit          cell_owned [512];
    int          beam_queue [NUM_BEAMS][64];
    int          beam_length [NUM_BEAMS];
    int          head_settle [NUM_BEAMS];
    int          copies_queued = 0;
    int          copies_read = 0;
    int          done_count = 0;

    // channel model
    bit          credit [4];
    int          drain_left [4];
    bit          receiving [4];
    int          received_words [4];
    int          receiving_cell [4];
    int          receiving_beam [4];
    int          expected_beam [4][16];
    int          expected_cell [4][16];
    int          expected_count [4];
    int          finished_cell [4][16];
    int          finished_count [4];

    task automatic shift_expected(input int ch);
        for (int k = 0; k < 15; k++) begin
            expected_cell[ch][k] = expected_cell[ch][k+1];
            expected_beam[ch][k] = expected_beam[ch][k+1];
        end
        expected_count[ch]--;
    endtask

    task automatic shift_finished(input int ch);
        for (int k = 0; k < 15; k++) begin
            finished_cell[ch][k] = finished_cell[ch][k+1];
        end
        finished_count[ch]--;
    endtask

    task automatic push_beam(input int b, input int cell_number);
        beam_queue[b][beam_length[b]] = cell_number;
        beam_length[b]++;
    endtask

    task automatic pop_beam(input int b);
        for (int k = 0; k < 63; k++) begin
            beam_queue[b][k] = beam_queue[b][k+1];
        end
        beam_length[b]--;
    endtask

    task automatic pop_free(input int j);
        for (int k = 0; k < 63; k++) begin
            free_list[j][k] = free_list[j][k+1];
        end
        free_count[j]--;
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;

            // allocations
            for (int j = 0; j < 8; j++) begin
                if (allocate[j]) begin
                    if (free_count[j] == 0 || free_settle[j] != 0) begin
                        fail($sformatf("allocate of bank %0d with no settled free cell", j));
                    end else begin
                        free_stale_cell[j]  = free_list[j][0];
                        free_stale_shows[j] = pick(2) == 1;
                        pop_free(j);
                        free_settle[j] = pick(2) == 1 ? FREE_SETTLE - 1 : int'(pick(FREE_SETTLE));
                    end
                end
            end

            // grants and the word fetch
            for (int a = 0; a < 4; a++) begin
                if (write_grant[a]) begin
                    if (!has_cell[a] || granted[a]) begin
                        fail($sformatf("write grant to assembler %0d, which has no cell waiting", a));
                    end
                    if (!allocate[write_cell[a][8:6]]) begin
                        fail($sformatf("write grant to assembler %0d for bank %0d without its allocate", a, write_cell[a][8:6]));
                    end
                    if (cell_owned[write_cell[a]]) begin
                        fail($sformatf("cell %0d handed out while still in use", write_cell[a]));
                    end
                    cell_owned[write_cell[a]] = 1'b1;
                    granted[a]      = 1'b1;
                    granted_cell[a] = int'(write_cell[a]);
                    fetch_count[a]  = 0;
                    request_drop[a] = pick(2) == 1 ? REQUEST_SETTLE - 1 : 1 + int'(pick(REQUEST_SETTLE - 1));
                end
                if (buffer_read[a]) begin
                    if (!granted[a] || buffer_index[a] != 3'(fetch_count[a])) begin
                        fail($sformatf("assembler %0d asked for word %0d out of turn", a, buffer_index[a]));
                    end
                    buffer_word[a] <= cell_word(granted_cell[a], serial_of[a], int'(buffer_index[a]));
                    fetch_count[a]++;
                    last_fetch_cycle[a] = cycle;
                end
                if (write_done[a]) begin
                    if (!granted[a] || fetch_count[a] != 8) begin
                        fail($sformatf("write_done to assembler %0d after %0d words", a, fetch_count[a]));
                    end else if (cycle - last_fetch_cycle[a] != 4) begin
                        fail($sformatf("write_done to assembler %0d %0d cycles after its last word", a, cycle - last_fetch_cycle[a]));
                    end else begin
                        for (int w = 0; w < 8; w++) begin
                            if (macro_word(granted_cell[a] >> 6, 8 * (granted_cell[a] % 64) + w) != cell_word(granted_cell[a], serial_of[a], w)) begin
                                fail($sformatf("cell %0d word %0d is not at macro address %0d", granted_cell[a], w, 8 * (granted_cell[a] % 64) + w));
                            end
                        end
                        cell_serial[granted_cell[a]] = serial_of[a];
                        reference[granted_cell[a]]   = 0;
                        for (int b = 0; b < NUM_BEAMS; b++) begin
                            if (mask_of[a][b]) begin
                                push_beam(b, granted_cell[a]);
                                reference[granted_cell[a]]++;
                                copies_queued++;
                            end
                        end
                        cells_written++;
                    end
                    granted[a]  = 1'b0;
                    has_cell[a] = 1'b0;
                    gap_left[a] = int'(pick(200));
                end
            end

            // dequeues
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (dequeue[b]) begin
                    if (beam_length[b] == 0 || head_settle[b] != 0) begin
                        fail($sformatf("dequeue of beam %0d with no settled head", b));
                    end else begin
                        pop_beam(b);
                        head_settle[b] = pick(2) == 1 ? HEAD_SETTLE - 1 : int'(pick(HEAD_SETTLE));
                    end
                end
            end

            // plans become expected bursts on their channels
            if (slot_phase == 3'd6) begin
                for (int j = 0; j < 8; j++) begin
                    if (read_plan_valid[j]) begin
                        expected_cell[read_plan_channel[j]][expected_count[read_plan_channel[j]]] = 64 * j + int'(read_plan_cell[j]);
                        expected_beam[read_plan_channel[j]][expected_count[read_plan_channel[j]]] = int'(read_plan_beam[j]);
                        expected_count[read_plan_channel[j]]++;
                    end
                end
            end
            if (slot_phase == 3'd7 && (bank_write_valid & read_plan_valid) != 0) begin
                fail("a bank has a read and a write in one slot");
            end

            // channel side
            for (int ch = 0; ch < 4; ch++) begin
                if (channel_reserve[ch]) begin
                    if (!credit[ch]) begin
                        fail($sformatf("channel %0d reserved with no room", ch));
                    end
                    credit[ch] = 1'b0;
                end
                if (burst_valid[ch]) begin
                    if (burst_first[ch]) begin
                        if (receiving[ch]) begin
                            fail($sformatf("channel %0d: burst started inside a burst", ch));
                        end
                        if (expected_count[ch] == 0) begin
                            fail($sformatf("channel %0d: burst nobody planned", ch));
                            receiving_cell[ch] = 0;
                            receiving_beam[ch] = 0;
                        end else begin
                            receiving_cell[ch] = expected_cell[ch][0];
                            receiving_beam[ch] = expected_beam[ch][0];
                            shift_expected(ch);
                        end
                        if (int'(burst_beam[ch]) != receiving_beam[ch]) begin
                            fail($sformatf("channel %0d: burst for beam %0d carries beam %0d", ch, receiving_beam[ch], burst_beam[ch]));
                        end
                        receiving[ch]      = 1'b1;
                        received_words[ch] = 0;
                    end
                    if (!receiving[ch]) begin
                        fail($sformatf("channel %0d: word outside a burst", ch));
                    end else begin
                        if (burst_data[ch] != cell_word(receiving_cell[ch], cell_serial[receiving_cell[ch]], received_words[ch])) begin
                            fail($sformatf("channel %0d: cell %0d word %0d is %h", ch, receiving_cell[ch], received_words[ch], burst_data[ch]));
                        end
                        received_words[ch]++;
                        if (received_words[ch] == 8) begin
                            receiving[ch]  = 1'b0;
                            copies_read++;
                            finished_cell[ch][finished_count[ch]] = receiving_cell[ch];
                            finished_count[ch]++;
                            drain_left[ch] = 40 + int'(pick(120));
                        end
                    end
                end else if (receiving[ch]) begin
                    fail($sformatf("channel %0d: gap inside a burst", ch));
                end
            end

            // read completions
            if (read_done) begin
                bit found;
                found = 1'b0;
                for (int ch = 0; ch < 4; ch++) begin
                    if (!found && finished_count[ch] > 0 && finished_cell[ch][0] == int'(read_done_cell)) begin
                        shift_finished(ch);
                        found = 1'b1;
                    end
                end
                if (!found) begin
                    fail($sformatf("read_done for cell %0d with no finished burst", read_done_cell));
                end else if (reference[read_done_cell] <= 0) begin
                    fail($sformatf("read_done for cell %0d beyond its copies", read_done_cell));
                end else begin
                    reference[read_done_cell]--;
                    done_count++;
                    if (reference[read_done_cell] == 0) begin
                        cell_owned[read_done_cell] = 1'b0;
                        free_list[read_done_cell >> 6][free_count[read_done_cell >> 6]] = int'(read_done_cell);
                        free_count[read_done_cell >> 6]++;
                    end
                end
            end

            // model time
            for (int j = 0; j < 8; j++) begin
                if (free_settle[j] > 0) begin
                    free_settle[j]--;
                end
            end
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (head_settle[b] > 0) begin
                    head_settle[b]--;
                end
            end
            for (int ch = 0; ch < 4; ch++) begin
                if (!credit[ch] && !receiving[ch] && expected_count[ch] == 0) begin
                    if (drain_left[ch] > 0) begin
                        drain_left[ch]--;
                    end else begin
                        credit[ch] = 1'b1;
                    end
                end
            end
            for (int a = 0; a < 4; a++) begin
                if (request_drop[a] > 0) begin
                    request_drop[a]--;
                    if (request_drop[a] == 0) begin
                        write_request[a] <= 1'b0;
                    end
                end
                if (!has_cell[a] && cells_offered < CELLS) begin
                    if (gap_left[a] > 0) begin
                        gap_left[a]--;
                    end else begin
                        has_cell[a]  = 1'b1;
                        serial_of[a] = next_serial;
                        next_serial++;
                        mask_of[a]   = '0;
                        mask_of[a][pick(NUM_BEAMS)] = 1'b1;
                        if (pick(4) == 0) begin
                            mask_of[a][pick(NUM_BEAMS)] = 1'b1;
                            mask_of[a][pick(NUM_BEAMS)] = 1'b1;
                        end
                        cells_offered++;
                        request_drop[a] = 0;
                        write_request[a] <= 1'b1;
                    end
                end
            end
        end
    end

    // inputs of the next cycle
    always @(negedge clk) begin
        for (int j = 0; j < 8; j++) begin
            if (free_settle[j] > 0 && free_stale_shows[j]) begin
                bank_has_free[j]  = 1'b1;
                bank_free_cell[j] = 6'(free_stale_cell[j]);
            end else begin
                bank_has_free[j]  = free_count[j] > 0 && free_settle[j] == 0;
                bank_free_cell[j] = bank_has_free[j] ? 6'(free_list[j][0]) : 6'(pick(64));
            end
            if (only_bank >= 0 && j != only_bank) begin
                bank_has_free[j] = 1'b0;
            end
        end
        for (int b = 0; b < NUM_BEAMS; b++) begin
            head_valid[b] = beam_length[b] > 0 && head_settle[b] == 0;
            head_cell[b]  = head_valid[b] ? 9'(beam_queue[b][0]) : 9'(pick(512));
        end
        for (int ch = 0; ch < 4; ch++) begin
            channel_ready[ch] = credit[ch];
        end
    end

    // watchdog
    initial begin
        #(8.333 * 600000);
        $display("watchdog: the bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        int seed;
        int start_cycle;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'h1b873593 ^ (seed * 32'h9e3779b9);
        if (random_state == 0) begin
            random_state = 1;
        end
        rst_n         = 1'b0;
        datapath_stop = 1'b0;
        write_request = '0;
        buffer_word   = '0;
        for (int ch = 0; ch < 4; ch++) begin
            channel_beam_map[ch] = '0;
            credit[ch]           = 1'b1;
            receiving[ch]        = 1'b0;
            expected_count[ch]   = 0;
            finished_count[ch]   = 0;
        end
        for (int b = 0; b < NUM_BEAMS; b++) begin
            beam_length[b] = 0;
            head_settle[b] = 0;
            channel_beam_map[pick(4)][b] = 1'b1;
            channel_beam_map[pick(4)][b] = 1'b1;
        end
        for (int j = 0; j < 8; j++) begin
            free_count[j]  = 64;
            free_settle[j] = 0;
            free_stale_shows[j] = 1'b0;
            for (int k = 0; k < 64; k++) begin
                free_list[j][k] = 64 * j + k;
            end
        end
        for (int c = 0; c < 512; c++) begin
            cell_owned[c] = 1'b0;
            reference[c]  = 0;
        end
        for (int a = 0; a < 4; a++) begin
            has_cell[a] = 1'b0;
            granted[a]  = 1'b0;
            gap_left[a] = a;
            request_drop[a] = 0;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // one bank with free cells first, then all eight
        start_cycle = cycle;
        wait (cells_written >= 200);
        only_bank = -1;
        wait (cells_written == CELLS && done_count == copies_queued);
        repeat (64) @(posedge clk);
        $display("%0d cells written, %0d copies read in %0d cycles", cells_written, copies_read, cycle - start_cycle);

        // every cell is back in the free lists
        for (int j = 0; j < 8; j++) begin
            if (free_count[j] != 64) begin
                fail($sformatf("bank %0d has %0d free cells at the end", j, free_count[j]));
            end
        end
        if (copies_read != copies_queued) begin
            fail($sformatf("%0d copies queued, %0d read", copies_queued, copies_read));
        end
        if (bist_fail != 0) begin
            fail("BIST failure flag set");
        end

        // drain for a stop: every unit reports idle
        @(negedge clk);
        datapath_stop = 1'b1;
        repeat (40) @(posedge clk);
        if (!matcher_idle || !write_idle || !read_idle) begin
            fail($sformatf("stopped and empty, idle %b %b %b", matcher_idle, write_idle, read_idle));
        end

        if (errors == 0 && copies_read > CELLS) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
