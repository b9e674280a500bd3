// Matcher against a queue and channel model: plan, pulses, progress, fairness and stop
`timescale 1ns/1ps
module matcher_tb #(
    parameter int NUM_BEAMS = 16
);

    // Latest settling allowed after a pulse, in cycles: the head after a dequeue,
    // and channel_ready after a reserve.
    localparam int HEAD_SETTLE  = 15;
    localparam int READY_SETTLE = 8;
    localparam int QUEUE_LIMIT  = 6;

    logic                      clk;
    logic                      rst_n;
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

    matcher #(
        .NUM_BEAMS(NUM_BEAMS)
    ) dut (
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
    int cycle = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("cycle %0d: %s", cycle, text);
        end
    endtask

    // test controls
    int  mode;               // 0 directed, 1 random, 2 steady
    int  new_cell_chance;    // per 1000 cycles
    int  multicast_chance;   // per 100 cells
    int  drain_min;
    int  drain_spread;
    int  link_reset_chance;  // per 10000 cycles
    int  stop_chance;        // per 10000 cycles
    bit  keep_backlog;

    // queue model
    int unsigned queue_cell [NUM_BEAMS][QUEUE_LIMIT];
    int          queue_length [NUM_BEAMS];
    int          settle_left [NUM_BEAMS];
    bit          stale_shows_old [NUM_BEAMS];
    int          settled_cycles [NUM_BEAMS];
    int          last_dequeue_window [NUM_BEAMS];
    int unsigned old_head [NUM_BEAMS];
    int          dequeue_count [NUM_BEAMS];
    int          last_dequeue_cycle [NUM_BEAMS];
    int          longest_wait [NUM_BEAMS];

    // channel model
    bit  credit [4];
    int  ready_stale_left [4];
    int  drain_left [4];
    int  link_reset_left [4];
    int  ready_cycles [4];
    int  last_reserve_window [4];
    int  map_steady_cycles;
    int  stop_low_cycles;
    int  stop_high_cycles;

    // pulses of the window in progress
    int unsigned window_cell [NUM_BEAMS];
    bit          window_dequeued [NUM_BEAMS];
    bit          window_reserved [4];
    int          window_index = 0;
    int          window_matches_total = 0;
    bit          checking = 1'b0;

    // short input history, by cycle
    logic [3:0]                ready_history [8];
    logic                      stop_history [8];

    function automatic int history(input int back);
        return (cycle - back) & 7;
    endfunction

    // the beam side as the matcher sees it
    function automatic bit head_visible(input int b);
        return queue_length[b] > 0 && settle_left[b] == 0;
    endfunction

    task automatic push_cell(input int b, input int unsigned cell_number);
        if (queue_length[b] < QUEUE_LIMIT) begin
            queue_cell[b][queue_length[b]] = cell_number;
            queue_length[b]++;
        end
    endtask

    task automatic pop_cell(input int b);
        for (int k = 0; k < QUEUE_LIMIT - 1; k++) begin
            queue_cell[b][k] = queue_cell[b][k+1];
        end
        queue_length[b]--;
    endtask

    task automatic add_cell(input int unsigned cell_number, input logic [NUM_BEAMS-1:0] mask);
        for (int b = 0; b < NUM_BEAMS; b++) begin
            if (mask[b]) begin
                push_cell(b, cell_number);
            end
        end
    endtask

    task automatic generate_cells();
        logic [NUM_BEAMS-1:0] mask;
        int unsigned cell_number;
        if (keep_backlog) begin
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (queue_length[b] < 2) begin
                    mask = '0;
                    mask[b] = 1'b1;
                    add_cell(pick(512), mask);
                end
            end
        end else if (pick(1000) < new_cell_chance) begin
            cell_number = pick(512);
            mask = '0;
            mask[pick(NUM_BEAMS)] = 1'b1;
            if (pick(100) < multicast_chance) begin
                for (int k = 0; k < 1 + pick(5); k++) begin
                    mask[pick(NUM_BEAMS)] = 1'b1;
                end
            end
            add_cell(cell_number, mask);
        end
    endtask

    // window check, on the cycle that shows the new plan
    task automatic check_window();
        bit          bank_seen [8];
        bit          beam_planned [NUM_BEAMS];
        bit          channel_planned [4];
        int          planned;
        int          dequeued;
        int          reserved;
        int          b;
        int          ch;
        int unsigned cell_number;
        planned  = 0;
        dequeued = 0;
        reserved = 0;
        for (int k = 0; k < NUM_BEAMS; k++) begin
            beam_planned[k] = 1'b0;
            if (window_dequeued[k]) begin
                dequeued++;
            end
        end
        for (int k = 0; k < 4; k++) begin
            channel_planned[k] = 1'b0;
            if (window_reserved[k]) begin
                reserved++;
            end
        end
        for (int j = 0; j < 8; j++) begin
            bank_seen[j] = 1'b0;
        end

        // plan against the pulses
        for (int j = 0; j < 8; j++) begin
            if (read_plan_valid[j]) begin
                planned++;
                b  = int'(read_plan_beam[j]);
                ch = int'(read_plan_channel[j]);
                if (b >= NUM_BEAMS || !window_dequeued[b] || beam_planned[b]) begin
                    fail($sformatf("plan of bank %0d names beam %0d, which was not dequeued once", j, b));
                end else begin
                    beam_planned[b] = 1'b1;
                    cell_number = window_cell[b];
                    if (cell_number != {j[2:0], read_plan_cell[j]}) begin
                        fail($sformatf("plan of bank %0d reads cell %0d for beam %0d, head was %0d", j, {j[2:0], read_plan_cell[j]}, b, cell_number));
                    end
                end
                if (!window_reserved[ch] || channel_planned[ch]) begin
                    fail($sformatf("plan of bank %0d names channel %0d, which was not reserved once", j, ch));
                end
                channel_planned[ch] = 1'b1;
            end
        end
        if (planned != dequeued || planned != reserved) begin
            fail($sformatf("window %0d: %0d planned reads, %0d dequeues, %0d reserves", window_index, planned, dequeued, reserved));
        end

        // one burst per bank
        for (int k = 0; k < NUM_BEAMS; k++) begin
            if (window_dequeued[k]) begin
                if (bank_seen[window_cell[k] >> 6]) begin
                    fail($sformatf("window %0d: two reads of bank %0d", window_index, window_cell[k] >> 6));
                end
                bank_seen[window_cell[k] >> 6] = 1'b1;
            end
        end

        // no pair that stayed matchable all window is left over
        if (checking && stop_low_cycles >= 12 && map_steady_cycles >= 12) begin
            for (int k = 0; k < NUM_BEAMS; k++) begin
                if (!window_dequeued[k] && settled_cycles[k] >= 12 && window_index - last_dequeue_window[k] >= 3
                    && !read_plan_valid[queue_cell[k][0] >> 6]) begin
                    for (int c = 0; c < 4; c++) begin
                        if (!window_reserved[c] && ready_cycles[c] >= 12 && window_index - last_reserve_window[c] >= 2
                            && channel_beam_map[c][k]) begin
                            fail($sformatf("window %0d: beam %0d (bank %0d) and channel %0d left unmatched", window_index, k, queue_cell[k][0] >> 6, c));
                        end
                    end
                end
            end
        end

        // close the window
        for (int k = 0; k < NUM_BEAMS; k++) begin
            if (window_dequeued[k]) begin
                last_dequeue_window[k] = window_index;
            end
            window_dequeued[k] = 1'b0;
        end
        for (int k = 0; k < 4; k++) begin
            if (window_reserved[k]) begin
                last_reserve_window[k] = window_index;
            end
            window_reserved[k] = 1'b0;
        end
        window_matches_total += planned;
        window_index++;
    endtask

    // one cycle of the models, at each rising edge
    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;

            // inputs of the cycle that ended
            ready_history[cycle & 7] = channel_ready;
            stop_history[cycle & 7]  = datapath_stop;
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (head_visible(b) && head_valid[b]) begin
                    settled_cycles[b]++;
                end else begin
                    settled_cycles[b] = 0;
                end
            end
            for (int ch = 0; ch < 4; ch++) begin
                if (channel_ready[ch] && credit[ch]) begin
                    ready_cycles[ch]++;
                end else begin
                    ready_cycles[ch] = 0;
                end
            end
            stop_low_cycles   = datapath_stop ? 0 : stop_low_cycles + 1;
            stop_high_cycles  = datapath_stop ? stop_high_cycles + 1 : 0;
            map_steady_cycles = map_steady_cycles + 1;

            // pulses of the cycle that ended
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (dequeue[b]) begin
                    if (!head_valid[b] || !head_visible(b)) begin
                        fail($sformatf("dequeue of beam %0d while its head was not valid or still settling", b));
                    end else if (settled_cycles[b] < 4) begin
                        fail($sformatf("dequeue of beam %0d from a head only %0d cycles old", b, settled_cycles[b]));
                    end else begin
                        if (window_dequeued[b]) begin
                            fail($sformatf("beam %0d dequeued twice in one window", b));
                        end
                        if (stop_history[history(2)]) begin
                            fail($sformatf("dequeue of beam %0d while stopped", b));
                        end
                        window_dequeued[b] = 1'b1;
                        window_cell[b]     = queue_cell[b][0];
                        pop_cell(b);
                        old_head[b]        = window_cell[b];
                        settle_left[b]     = pick(2) == 1 ? HEAD_SETTLE - 1 : int'(pick(HEAD_SETTLE));
                        stale_shows_old[b] = pick(2) == 1;
                        settled_cycles[b]  = 0;
                        dequeue_count[b]++;
                        if (keep_backlog && cycle - last_dequeue_cycle[b] > longest_wait[b]) begin
                            longest_wait[b] = cycle - last_dequeue_cycle[b];
                        end
                        last_dequeue_cycle[b] = cycle;
                    end
                end
            end
            for (int ch = 0; ch < 4; ch++) begin
                if (channel_reserve[ch]) begin
                    if (!credit[ch]) begin
                        fail($sformatf("channel %0d reserved with no room", ch));
                    end
                    if (!ready_history[history(2)][ch]) begin
                        fail($sformatf("channel %0d reserved while not ready", ch));
                    end
                    if (window_reserved[ch]) begin
                        fail($sformatf("channel %0d reserved twice in one window", ch));
                    end
                    window_reserved[ch]  = 1'b1;
                    credit[ch]           = 1'b0;
                    ready_stale_left[ch] = pick(2) == 1 ? READY_SETTLE - 1 : int'(pick(READY_SETTLE));
                    drain_left[ch]       = drain_min + int'(pick(drain_spread));
                end
            end

            // beams matched to channels that may serve them
            for (int j = 0; j < 8; j++) begin
                if (slot_phase == 3'd6 && read_plan_valid[j] && map_steady_cycles >= 12
                    && !channel_beam_map[read_plan_channel[j]][read_plan_beam[j]]) begin
                    fail($sformatf("beam %0d matched to channel %0d, which may not serve it", read_plan_beam[j], read_plan_channel[j]));
                end
            end

            if (slot_phase == 3'd6) begin
                check_window();
            end

            // idle report
            if (matcher_idle && (read_plan_valid != 0 || dequeue != 0)) begin
                fail("idle reported with reads planned");
            end
            if (stop_high_cycles >= 20 && !matcher_idle) begin
                fail("not idle after a long stop");
            end
            if (stop_low_cycles >= 3 && matcher_idle) begin
                fail("idle reported without a stop");
            end

            // model state for the next cycle
            generate_cells();
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (settle_left[b] > 0) begin
                    settle_left[b]--;
                end
            end
            for (int ch = 0; ch < 4; ch++) begin
                if (ready_stale_left[ch] > 0) begin
                    ready_stale_left[ch]--;
                end else if (!credit[ch]) begin
                    if (drain_left[ch] > 0) begin
                        drain_left[ch]--;
                    end else begin
                        credit[ch] = 1'b1;
                    end
                end
                if (link_reset_left[ch] > 0) begin
                    link_reset_left[ch]--;
                end else if (pick(10000) < link_reset_chance) begin
                    link_reset_left[ch] = 1 + pick(40);
                end
            end
            if (mode == 1 && !datapath_stop && pick(10000) < stop_chance) begin
                datapath_stop <= 1'b1;
            end else if (datapath_stop && mode == 1 && pick(100) < 3) begin
                datapath_stop <= 1'b0;
            end
        end
    end

    // drive the inputs of the next cycle from the models
    always @(negedge clk) begin
        logic [3:0] ready;
        for (int b = 0; b < NUM_BEAMS; b++) begin
            if (queue_length[b] > 0 && settle_left[b] == 0) begin
                head_valid[b] = 1'b1;
                head_cell[b]  = 9'(queue_cell[b][0]);
            end else if (settle_left[b] > 0 && stale_shows_old[b]) begin
                head_valid[b] = 1'b1;
                head_cell[b]  = 9'(old_head[b]);
            end else begin
                head_valid[b] = 1'b0;
                head_cell[b]  = 9'(pick(512));
            end
        end
        for (int ch = 0; ch < 4; ch++) begin
            ready[ch] = (credit[ch] || ready_stale_left[ch] > 0) && link_reset_left[ch] == 0;
        end
        channel_ready = ready;
    end

    task automatic set_map(input logic [3:0][NUM_BEAMS-1:0] map);
        @(negedge clk);
        channel_beam_map  = map;
        map_steady_cycles = 0;
    endtask

    task automatic clear_models();
        for (int b = 0; b < NUM_BEAMS; b++) begin
            queue_length[b] = 0;
            settle_left[b]         = 0;
            settled_cycles[b]      = 0;
            last_dequeue_window[b] = -10;
            dequeue_count[b]       = 0;
            last_dequeue_cycle[b]  = cycle;
            longest_wait[b]        = 0;
            window_dequeued[b]     = 1'b0;
        end
        for (int ch = 0; ch < 4; ch++) begin
            credit[ch]              = 1'b1;
            ready_stale_left[ch]    = 0;
            drain_left[ch]          = 0;
            link_reset_left[ch]     = 0;
            last_reserve_window[ch] = -10;
            window_reserved[ch]     = 1'b0;
        end
    endtask

    task automatic wait_windows(input int count);
        repeat (8 * count) @(posedge clk);
    endtask

    task automatic reset_dut();
        rst_n = 1'b0;
        clear_models();
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // The beam accepts channel 0 while bank 1 would prefer channel 1. Bank 1 learns
    // that preference by serving beam C on channel 0 first.
    task automatic deadlock_case();
        logic [3:0][NUM_BEAMS-1:0] map;
        int before_a;
        int beam_a;
        int beam_c;
        beam_a = 3;
        beam_c = 5;
        mode         = 0;
        keep_backlog = 1'b0;
        map = '0;
        map[0][beam_c] = 1'b1;
        set_map(map);
        push_cell(beam_c, 64 + 2);
        wait_windows(4);
        if (dequeue_count[beam_c] != 1) begin
            fail("deadlock case: beam C was not served first");
        end
        map = '0;
        map[0][beam_a] = 1'b1;
        map[1][beam_a] = 1'b1;
        set_map(map);
        wait_windows(2);
        before_a = window_index;
        push_cell(beam_a, 64 + 7);
        wait_windows(3);
        if (dequeue_count[beam_a] != 1) begin
            fail("deadlock case: beam A on channels 0 and 1 in bank 1 was never matched");
        end else if (last_reserve_window[0] < before_a || last_reserve_window[1] >= before_a) begin
            fail("deadlock case: beam A did not leave on the channel it accepted (0)");
        end else if (last_dequeue_window[beam_a] > before_a + 1) begin
            fail("deadlock case: beam A waited more than one window");
        end else begin
            $display("deadlock case: beam %0d matched %0d windows after it became eligible", beam_a, last_dequeue_window[beam_a] - before_a);
        end
    endtask

    // random heads, maps, readiness, link resets and stops
    task automatic random_case(input int windows);
        logic [3:0][NUM_BEAMS-1:0] map;
        mode              = 1;
        keep_backlog      = 1'b0;
        new_cell_chance   = 300;
        multicast_chance  = 30;
        drain_min         = 4;
        drain_spread      = 60;
        link_reset_chance = 20;
        stop_chance       = 15;
        checking          = 1'b1;
        for (int w = 0; w < windows; w += 50) begin
            for (int ch = 0; ch < 4; ch++) begin
                for (int b = 0; b < NUM_BEAMS; b++) begin
                    map[ch][b] = pick(3) == 0;
                end
            end
            set_map(map);
            wait_windows(50);
        end
        @(negedge clk);
        mode              = 0;
        datapath_stop     = 1'b0;
        link_reset_chance = 0;
        wait_windows(4);
    endtask

    // every beam always backlogged, every channel serving every beam
    task automatic steady_case(input int windows);
        int total;
        int fewest;
        int worst_wait;
        mode              = 2;
        keep_backlog      = 1'b1;
        drain_min         = 16;
        drain_spread      = 16;
        link_reset_chance = 0;
        set_map('1);
        wait_windows(20);
        for (int b = 0; b < NUM_BEAMS; b++) begin
            dequeue_count[b]      = 0;
            longest_wait[b]       = 0;
            last_dequeue_cycle[b] = cycle;
        end
        wait_windows(windows);
        total      = 0;
        fewest     = 1 << 30;
        worst_wait = 0;
        for (int b = 0; b < NUM_BEAMS; b++) begin
            total += dequeue_count[b];
            if (dequeue_count[b] < fewest) begin
                fewest = dequeue_count[b];
            end
            if (longest_wait[b] > worst_wait) begin
                worst_wait = longest_wait[b];
            end
        end
        $display("steady case: %0d cells in %0d windows, fewest per beam %0d of mean %0d, longest wait %0d cycles",
                 total, windows, fewest, total / NUM_BEAMS, worst_wait);
        if (4 * total < 3 * windows) begin
            fail("steady case: less than 0.75 cells per window");
        end
        if (fewest * 10 < (total / NUM_BEAMS) * 8) begin
            fail("steady case: a beam got less than 80% of the mean share");
        end
        if (worst_wait * total > 6 * 8 * windows * NUM_BEAMS) begin
            fail($sformatf("steady case: a backlogged beam waited %0d cycles", worst_wait));
        end
        keep_backlog = 1'b0;
    endtask

    // watchdog
    initial begin
        #(8.333 * 400000);
        $display("watchdog: the bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
        if (random_state == 0) begin
            random_state = 1;
        end
        mode             = 0;
        keep_backlog     = 1'b0;
        new_cell_chance  = 0;
        multicast_chance = 0;
        drain_min        = 8;
        drain_spread     = 8;
        link_reset_chance = 0;
        stop_chance      = 0;
        datapath_stop    = 1'b0;
        channel_beam_map = '0;
        stop_low_cycles  = 0;
        stop_high_cycles = 0;
        map_steady_cycles = 0;
        for (int k = 0; k < 8; k++) begin
            ready_history[k] = '0;
            stop_history[k]  = 1'b0;
        end
        reset_dut();

        deadlock_case();
        random_case(3000);
        steady_case(2000);

        // stopped: nothing may be matched
        for (int b = 0; b < NUM_BEAMS; b++) begin
            push_cell(b, pick(512));
        end
        @(negedge clk);
        datapath_stop = 1'b1;
        wait_windows(4);
        if (!matcher_idle) begin
            fail("stop: matcher not idle");
        end
        @(negedge clk);
        datapath_stop = 1'b0;
        wait_windows(4);

        $display("%0d windows, %0d reads planned, %0d errors", window_index, window_matches_total, errors);
        if (errors == 0 && window_matches_total > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
