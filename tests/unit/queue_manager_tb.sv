// Queue manager against a reference of its queues, counts and free cells, under random traffic
`timescale 1ns / 1ps
module queue_manager_tb;

    localparam int    NUM_BEAMS        = 16;
    localparam int    USABLE_CELLS     = 504;
    localparam int    USABLE_DESCRIPTORS = 1024 - NUM_BEAMS - 4;
    localparam int    CHANNELS         = 4;
    localparam real   PERIOD_NS        = 8.333;

    logic                            clk;
    logic                            rst_n;
    logic [3:0]                      enqueue_request;
    logic [3:0][8:0]                 enqueue_cell;
    logic [3:0][NUM_BEAMS-1:0]       enqueue_mask;
    logic [3:0]                      enqueue_accept;
    logic [7:0]                      bank_has_free;
    logic [7:0][5:0]                 bank_free_cell;
    logic [7:0]                      allocate;
    logic [9:0]                      free_cells;
    logic [10:0]                     free_descriptors;
    logic [NUM_BEAMS-1:0]            head_valid;
    logic [NUM_BEAMS-1:0][8:0]       head_cell;
    logic [NUM_BEAMS-1:0]            dequeue;
    logic                            read_done;
    logic [8:0]                      read_done_cell;
    logic [2:0]                      scrub_request;
    logic [8:0]                      scrub_address;
    logic [2:0]                      scrub_done;
    logic [2:0]                      count_corrected;
    logic [2:0]                      count_uncorrectable;
    logic [1:0]                      inject_memory;
    logic [31:0]                     inject_flip;
    logic                            inject_armed;
    logic                            inject_used;
    logic [NUM_BEAMS-1:0][9:0]       beam_limit;
    logic [NUM_BEAMS-1:0][10:0]      beam_length;
    logic [NUM_BEAMS-1:0]            beam_skip;
    logic [3:0]                      drop_limit;
    logic [3:0]                      drop_pool;
    logic [3:0]                      cell_accepted;
    logic                            datapath_stop;
    logic                            queue_init_done;
    logic                            queue_idle;
    logic                            queue_memory_error;
    logic [2:0][16:0]                bist_command;
    logic [2:0]                      bist_fail;

    queue_manager #(
        .NUM_BEAMS (NUM_BEAMS)
    ) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .enqueue_request     (enqueue_request),
        .enqueue_cell        (enqueue_cell),
        .enqueue_mask        (enqueue_mask),
        .enqueue_accept      (enqueue_accept),
        .bank_has_free       (bank_has_free),
        .bank_free_cell      (bank_free_cell),
        .allocate            (allocate),
        .free_cells          (free_cells),
        .free_descriptors    (free_descriptors),
        .head_valid          (head_valid),
        .head_cell           (head_cell),
        .dequeue             (dequeue),
        .read_done           (read_done),
        .read_done_cell      (read_done_cell),
        .scrub_request       (scrub_request),
        .scrub_address       (scrub_address),
        .scrub_done          (scrub_done),
        .count_corrected     (count_corrected),
        .count_uncorrectable (count_uncorrectable),
        .inject_memory       (inject_memory),
        .inject_flip         (inject_flip),
        .inject_armed        (inject_armed),
        .inject_used         (inject_used),
        .beam_limit          (beam_limit),
        .beam_length         (beam_length),
        .beam_skip           (beam_skip),
        .drop_limit          (drop_limit),
        .drop_pool           (drop_pool),
        .cell_accepted       (cell_accepted),
        .datapath_stop       (datapath_stop),
        .queue_init_done     (queue_init_done),
        .queue_idle          (queue_idle),
        .queue_memory_error  (queue_memory_error),
        .bist_command        (bist_command),
        .bist_fail           (bist_fail)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    //------------------------------------------------------------------ test settings

    string test_name;
    int    seed;
    int    errors;
    longint cycle;

    // traffic knobs, set per test
    int  allocate_percent;
    int  dequeue_percent;
    int  broadcast_percent;
    int  single_beam;
    logic [NUM_BEAMS-1:0] forced_mask;
    bit  scrub_with_done;
    int  uplinks_used;
    int  serializer_cycles;
    int  scrub_gap;
    int  inject_gap;
    int  inject_bits;
    int  limit_value;
    bit  traffic_on;
    bit  matcher_on;
    bit  scrub_on;

    task automatic fail(input string message);
        errors++;
        $display("cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    //------------------------------------------------------------------ reference state

    localparam int CELL_FREE      = 0;
    localparam int CELL_WRITING   = 1;
    localparam int CELL_REQUESTED = 2;
    localparam int CELL_ENGINE    = 3;
    localparam int CELL_HELD      = 4;

    int        cell_state [512];
    int        cell_references [512];
    int        beam_queue [NUM_BEAMS][$];
    int        length_now [NUM_BEAMS];
    int        length_history [3][NUM_BEAMS];
    int        limit_history [3][NUM_BEAMS];
    int        accepted_cell [$];
    int        accepted_uplink [$];
    logic [NUM_BEAMS-1:0] accepted_mask [$];
    logic [NUM_BEAMS-1:0] skip_seen;
    logic [10:0] free_descriptors_seen;

    // write side, per uplink
    int        uplink_state [4];
    int        uplink_cell [4];
    int        uplink_timer [4];

    // read side: each channel holds up to two cells, one serializer time apart
    int        channel_credit [CHANNELS];
    int        channel_timer [CHANNELS];
    int        burst_cell [$];
    int        burst_end [$];
    int        done_pending [$];

    // statistics
    int        dequeues;
    int        accepts;
    int        drops_limit;
    int        drops_pool;
    int        skips;
    int        corrected_seen [3];
    int        uncorrectable_seen;
    int        error_pulses;
    int        scrub_steps;
    int        quiet_cycles;
    int        injections;

    // scrubber
    logic [2:0] scrub_open;
    int         scrub_wait;
    int         scrub_timer;

    task automatic reset_reference();
        for (int c = 0; c < 512; c++) begin
            cell_state[c]      = CELL_FREE;
            cell_references[c] = 0;
        end
        for (int b = 0; b < NUM_BEAMS; b++) begin
            beam_queue[b].delete();
            length_now[b] = 0;
            for (int h = 0; h < 3; h++) length_history[h][b] = 0;
            for (int h = 0; h < 3; h++) limit_history[h][b] = int'(beam_limit[b]);
        end
        accepted_cell.delete();
        accepted_uplink.delete();
        accepted_mask.delete();
        for (int u = 0; u < 4; u++) begin
            uplink_state[u] = CELL_FREE;
            uplink_cell[u]  = 0;
            uplink_timer[u] = 0;
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
            channel_credit[ch] = 2;
            channel_timer[ch]  = 0;
        end
        burst_cell.delete();
        burst_end.delete();
        done_pending.delete();
        skip_seen             = '0;
        free_descriptors_seen = '0;
        scrub_open            = '0;
        scrub_timer           = 0;
        scrub_wait            = 0;
    endtask

    //------------------------------------------------------------------ one cycle of the bench

    // Everything below samples the outputs of the cycle that is ending, so combinational outputs
    // such as enqueue_accept belong to the inputs driven for that cycle.
    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
            bench_cycle();
        end
    end

    function automatic int popcount(input logic [NUM_BEAMS-1:0] value);
        int n;
        n = 0;
        for (int b = 0; b < NUM_BEAMS; b++) begin
            n += int'(value[b]);
        end
        return n;
    endfunction

    task automatic bench_cycle();
        logic [NUM_BEAMS-1:0] next_dequeue;
        logic [7:0]           next_allocate;
        int                   channel_order [CHANNELS];
        bit                   chosen [NUM_BEAMS];

        // queue lengths as the unit had them in this cycle and the two before
        for (int b = 0; b < NUM_BEAMS; b++) begin
            length_history[2][b] = length_history[1][b];
            length_history[1][b] = length_history[0][b];
            length_history[0][b] = length_now[b];
            limit_history[2][b]  = limit_history[1][b];
            limit_history[1][b]  = limit_history[0][b];
            limit_history[0][b]  = int'(beam_limit[b]);
        end

        // pulses that must never come before the walk ends
        if (!queue_init_done && (enqueue_accept != 0 || bank_has_free != 0 || head_valid != 0)) begin
            fail("port active before the init walk ended");
        end

        // -------- decisions of the copy engine. The limits were compared two cycles ago, and the skip
        // pulse and the pool count that the decision used came one cycle ahead of it.
        if (cell_accepted != 0 || drop_limit != 0 || drop_pool != 0) begin
            int expected;
            logic [NUM_BEAMS-1:0] mask;
            logic [NUM_BEAMS-1:0] expected_skip;
            int                   cell_number;
            if (accepted_cell.size() == 0) begin
                fail("decision without an accepted cell");
            end
            else begin
                cell_number = accepted_cell.pop_front();
                mask = accepted_mask.pop_front();
                expected = accepted_uplink.pop_front();
                expected_skip = '0;
                for (int b = 0; b < NUM_BEAMS; b++) begin
                    if (mask[b] && length_history[2][b] >= limit_history[2][b]) begin
                        expected_skip[b] = 1'b1;
                    end
                end
                if (skip_seen != expected_skip) begin
                    fail($sformatf("skips %h, expected %h (mask %h)", skip_seen, expected_skip, mask));
                end
                if ((cell_accepted | drop_limit | drop_pool) != 4'(1 << expected)) begin
                    fail($sformatf("decision pulses %b %b %b for uplink %0d", cell_accepted, drop_limit, drop_pool,
                                   expected));
                end
                if ((mask & ~expected_skip) == 0) begin
                    if (drop_limit == 0) fail("no drop for a cell_number whose beams are all at their limit");
                    drops_limit++;
                    cell_state[cell_number] = CELL_FREE;
                end
                else if (popcount(mask & ~expected_skip) > int'(free_descriptors_seen)) begin
                    if (drop_pool == 0) fail("no pool drop with too few descriptors");
                    drops_pool++;
                    cell_state[cell_number] = CELL_FREE;
                end
                else begin
                    if (cell_accepted == 0) fail("cell_number dropped with room and descriptors");
                    accepts++;
                    cell_state[cell_number]      = CELL_HELD;
                    cell_references[cell_number] = popcount(mask & ~expected_skip);
                    for (int b = 0; b < NUM_BEAMS; b++) begin
                        if (mask[b] && !expected_skip[b]) begin
                            beam_queue[b].push_back(cell_number);
                            length_now[b]++;
                        end
                    end
                end
            end
        end
        skips += popcount(beam_skip);

        // -------- dequeues of this cycle
        for (int b = 0; b < NUM_BEAMS; b++) begin
            if (dequeue[b] && !head_valid[b] && error_pulses == 0 && !queue_memory_error) begin
                fail($sformatf("bench dequeued beam %0d without a valid head", b));
            end
            if (dequeue[b] && head_valid[b]) begin
                int ch;
                if (beam_queue[b].size() == 0) begin
                    fail($sformatf("beam %0d gave a head with an empty reference queue", b));
                end
                else begin
                    int expected;
                    expected = beam_queue[b].pop_front();
                    length_now[b]--;
                    if (int'(head_cell[b]) != expected) begin
                        fail($sformatf("beam %0d head cell_number %0d, expected %0d", b, head_cell[b], expected));
                    end
                    burst_cell.push_back(expected);
                    burst_end.push_back(int'(cycle) + 2 + $urandom_range(0, 14));
                end
                dequeues++;
            end
        end

        // -------- enqueue accept
        for (int u = 0; u < 4; u++) begin
            if (enqueue_accept[u]) begin
                if (!enqueue_request[u]) fail("accept without a request");
                if (enqueue_accept != 4'(1 << u)) fail("two accepts in one cycle");
                accepted_cell.push_back(uplink_cell[u]);
                accepted_mask.push_back(enqueue_mask[u]);
                accepted_uplink.push_back(u);
                cell_state[uplink_cell[u]] = CELL_ENGINE;
                uplink_state[u] = CELL_FREE;
            end
        end
        if (datapath_stop && enqueue_accept != 0) begin
            fail("accept during datapath_stop");
        end

        // -------- allocation of this cycle
        for (int j = 0; j < 8; j++) begin
            if (allocate[j] && bank_has_free[j]) begin
                int cell_number;
                int u;
                cell_number = j * 64 + int'(bank_free_cell[j]);
                if (cell_state[cell_number] != CELL_FREE || cell_references[cell_number] != 0) begin
                    fail($sformatf("cell_number %0d handed out while in use (state %0d, references %0d)", cell_number,
                                   cell_state[cell_number], cell_references[cell_number]));
                end
                foreach (burst_cell[i]) begin
                    if (burst_cell[i] == cell_number) fail($sformatf("cell_number %0d handed out while a burst reads it", cell_number));
                end
                u = -1;
                for (int k = 0; k < 4; k++) begin
                    if (u < 0 && uplink_state[k] == CELL_FREE && uplink_timer[k] == -(j + 1)) begin
                        u = k;
                    end
                end
                if (u >= 0) begin
                    cell_state[cell_number] = CELL_WRITING;
                    uplink_state[u]  = CELL_WRITING;
                    uplink_cell[u]   = cell_number;
                    uplink_timer[u]  = 8 + $urandom_range(0, 8);
                end
            end
        end
        for (int k = 0; k < 4; k++) begin
            if (uplink_state[k] == CELL_FREE && uplink_timer[k] < 0) begin
                uplink_timer[k] = 0;
            end
        end

        // -------- read_done of this cycle, then bursts that end
        if (read_done) begin
            int cell_number;
            cell_number = int'(read_done_cell);
            if (cell_references[cell_number] <= 0) begin
                fail($sformatf("read_done of cell_number %0d without a reference", cell_number));
            end
            else begin
                cell_references[cell_number]--;
                if (cell_references[cell_number] == 0) begin
                    cell_state[cell_number] = CELL_FREE;
                end
            end
        end
        for (int i = burst_cell.size() - 1; i >= 0; i--) begin
            if (burst_end[i] <= int'(cycle)) begin
                done_pending.push_back(burst_cell[i]);
                burst_cell.delete(i);
                burst_end.delete(i);
            end
        end

        // -------- pulses and counts
        for (int i = 0; i < 3; i++) begin
            corrected_seen[i] += int'(count_corrected[i]);
        end
        uncorrectable_seen += int'(count_uncorrectable != 0);
        error_pulses       += int'(queue_memory_error);
        for (int b = 0; b < NUM_BEAMS; b++) begin
            if (int'(beam_length[b]) > int'(beam_limit[b]) && beam_limit[b] != 0) begin
                fail($sformatf("beam %0d length %0d over its limit %0d", b, beam_length[b], beam_limit[b]));
            end
        end
        if ((dequeue & head_valid) != 0 || enqueue_accept != 0 || (cell_accepted | drop_limit | drop_pool) != 0) begin
            quiet_cycles = 0;
        end
        else begin
            quiet_cycles++;
        end
        if (queue_idle && quiet_cycles > 3 && error_pulses == 0 && accepted_cell.size() == 0) begin
            int queued;
            queued = 0;
            for (int b = 0; b < NUM_BEAMS; b++) begin
                queued += length_now[b];
                if (int'(beam_length[b]) != length_now[b]) begin
                    fail($sformatf("idle beam %0d length %0d, expected %0d", b, beam_length[b], length_now[b]));
                end
            end
            if (int'(free_descriptors) != USABLE_DESCRIPTORS - queued) begin
                fail($sformatf("idle with %0d free descriptors, expected %0d", free_descriptors,
                               USABLE_DESCRIPTORS - queued));
            end
        end

        // -------- inputs for the next cycle
        skip_seen             = beam_skip;
        free_descriptors_seen = free_descriptors;

        // write side: each uplink without a cell_number asks one bank, and requests once its burst has ended
        next_allocate = '0;
        for (int u = 0; u < 4; u++) begin
            if (uplink_state[u] == CELL_WRITING) begin
                uplink_timer[u]--;
                if (uplink_timer[u] == 0) begin
                    uplink_state[u]                = CELL_REQUESTED;
                    cell_state[uplink_cell[u]]     = CELL_REQUESTED;
                end
            end
            else if (uplink_state[u] == CELL_FREE && traffic_on && !datapath_stop && u < uplinks_used
                     && $urandom_range(0, 99) < allocate_percent) begin
                int j;
                j = $urandom_range(0, 7);
                if (bank_has_free[j] && !next_allocate[j]) begin
                    next_allocate[j] = 1'b1;
                    uplink_timer[u]  = -(j + 1);
                end
            end
        end
        allocate <= next_allocate;
        for (int u = 0; u < 4; u++) begin
            if (uplink_state[u] == CELL_REQUESTED) begin
                if (!enqueue_request[u] || enqueue_accept[u]) begin
                    logic [NUM_BEAMS-1:0] mask;
                    if (forced_mask != 0) begin
                        mask = forced_mask;
                    end
                    else if (single_beam >= 0) begin
                        mask = NUM_BEAMS'(1 << single_beam);
                    end
                    else if ($urandom_range(0, 99) < broadcast_percent) begin
                        mask = '1;
                    end
                    else begin
                        mask = NUM_BEAMS'($urandom());
                        if ($urandom_range(0, 1) == 0) mask = NUM_BEAMS'(1 << $urandom_range(0, NUM_BEAMS - 1));
                        if (mask == 0) mask = NUM_BEAMS'(1);
                    end
                    enqueue_mask[u] <= mask;
                end
                enqueue_request[u] <= 1'b1;
                enqueue_cell[u]    <= 9'(uplink_cell[u]);
            end
            else begin
                enqueue_request[u] <= 1'b0;
            end
        end

        // matcher: each channel with room takes one valid head not taken this cycle
        next_dequeue = '0;
        for (int b = 0; b < NUM_BEAMS; b++) chosen[b] = 0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
            if (channel_credit[ch] < 2) begin
                channel_timer[ch]--;
                if (channel_timer[ch] <= 0) begin
                    channel_credit[ch]++;
                    channel_timer[ch] = serializer_cycles;
                end
            end
            if (matcher_on && !datapath_stop && channel_credit[ch] > 0
                && $urandom_range(0, 99) < dequeue_percent) begin
                int start;
                start = $urandom_range(0, NUM_BEAMS - 1);
                for (int i = 0; i < NUM_BEAMS; i++) begin
                    int b;
                    b = (start + i) % NUM_BEAMS;
                    if (channel_credit[ch] > 0 && head_valid[b] && !dequeue[b] && !chosen[b]) begin
                        chosen[b]       = 1;
                        next_dequeue[b] = 1'b1;
                        if (channel_credit[ch] == 2) channel_timer[ch] = serializer_cycles;
                        channel_credit[ch]--;
                    end
                end
            end
        end
        dequeue <= next_dequeue;

        // read crossbar: one read_done a cycle, optionally with a scrub step on the same cell's words
        if (done_pending.size() > 0) begin
            read_done      <= 1'b1;
            read_done_cell <= 9'(done_pending[0]);
            if (scrub_with_done && scrub_open == 0) begin
                scrub_address <= 9'(done_pending[0]);
                scrub_open     = 3'b111;
                scrub_timer    = 0;
            end
            void'(done_pending.pop_front());
        end
        else begin
            read_done      <= 1'b0;
            read_done_cell <= 9'($urandom());
        end

        // scrubber: one step on all three memories at a time, each request held until its done
        if (scrub_open != 0) begin
            scrub_open = scrub_open & ~scrub_done;
            scrub_timer++;
            if (scrub_timer > 3000) begin
                fail("scrub step not answered");
                scrub_open = '0;
            end
            if (scrub_open == 0) begin
                scrub_steps++;
                scrub_address <= scrub_address + 9'd1;
                scrub_wait = scrub_gap;
            end
        end
        else if (scrub_on && queue_init_done && !datapath_stop) begin
            if (scrub_wait > 0) begin
                scrub_wait--;
            end
            else begin
                scrub_open  = 3'b111;
                scrub_timer = 0;
            end
        end
        scrub_request <= scrub_open;

        // error injection, armed until used
        if (inject_armed && inject_used) begin
            inject_armed <= 1'b0;
            injections++;
        end
        else if (!inject_armed && inject_gap > 0 && $urandom_range(0, inject_gap - 1) == 0) begin
            int first;
            int second;
            first  = $urandom_range(0, 31);
            second = (first + 1 + $urandom_range(0, 30)) % 32;
            inject_memory <= 2'($urandom_range(1, 3));
            inject_flip   <= (32'h1 << first) | ((inject_bits > 1) ? (32'h1 << second) : 32'h0);
            inject_armed  <= 1'b1;
        end
    endtask

    //------------------------------------------------------------------ sequences

    task automatic start_unit();
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        reset_reference();
        rst_n <= 1'b1;
        @(posedge clk);
        if (queue_init_done) fail("init done straight after reset");
        fork
            begin
                wait (queue_init_done);
            end
            begin
                repeat (700) @(posedge clk);
                fail("init walk did not end");
            end
        join_any
        disable fork;
        if (free_cells != 10'(USABLE_CELLS) || free_descriptors != 11'(USABLE_DESCRIPTORS)) begin
            fail($sformatf("after the walk: %0d free cells, %0d free descriptors", free_cells, free_descriptors));
        end
    endtask

    task automatic drain(input int limit_cycles);
        int waited;
        bit scrubbing;
        traffic_on = 0;
        matcher_on = 1;
        scrubbing  = scrub_on;
        scrub_on   = 0;
        waited = 0;
        while (waited < limit_cycles) begin
            int queued;
            @(posedge clk);
            waited++;
            queued = 0;
            for (int b = 0; b < NUM_BEAMS; b++) queued += beam_queue[b].size();
            if (queued == 0 && burst_cell.size() == 0 && done_pending.size() == 0 && accepted_cell.size() == 0
                && scrub_open == 0 && queue_idle && uplink_state[0] == CELL_FREE && uplink_state[1] == CELL_FREE
                && uplink_state[2] == CELL_FREE && uplink_state[3] == CELL_FREE && !read_done) begin
                break;
            end
        end
        repeat (20) @(posedge clk);
        scrub_on = scrubbing;
        if (waited >= limit_cycles) begin
            int queued;
            queued = 0;
            for (int b = 0; b < NUM_BEAMS; b++) queued += beam_queue[b].size();
            fail($sformatf("drain did not finish: %0d queued, %0d bursts, %0d read_done, %0d cells in the engine, scrub %b, idle %b, uplinks %0d %0d %0d %0d",
                           queued, burst_cell.size(), done_pending.size(), accepted_cell.size(), scrub_open, queue_idle,
                           uplink_state[0], uplink_state[1], uplink_state[2], uplink_state[3]));
        end
        if (free_cells != 10'(USABLE_CELLS)) fail($sformatf("%0d free cells after the drain", free_cells));
        if (free_descriptors != 11'(USABLE_DESCRIPTORS)) begin
            fail($sformatf("%0d free descriptors after the drain", free_descriptors));
        end
        for (int b = 0; b < NUM_BEAMS; b++) begin
            if (beam_length[b] != 0 || head_valid[b]) fail($sformatf("beam %0d not empty after the drain", b));
        end
        for (int c = 0; c < 512; c++) begin
            if (cell_references[c] != 0) fail($sformatf("cell_number %0d still referenced after the drain", c));
        end
    endtask

    task automatic run_traffic(input int cycles);
        traffic_on = 1;
        matcher_on = 1;
        repeat (cycles) @(posedge clk);
    endtask

    // Two full sweeps with no traffic: the first corrects what the traffic left, the second finds nothing.
    task automatic sweep_twice();
        int corrected_before [3];
        traffic_on   = 0;
        inject_armed = 1'b0;
        scrub_on   = 1;
        scrub_gap  = 0;
        inject_gap = 0;
        repeat (2) begin
            for (int i = 0; i < 3; i++) corrected_before[i] = corrected_seen[i];
            repeat (512) begin
                int step;
                step = scrub_steps;
                while (scrub_steps == step) @(posedge clk);
            end
        end
        $display("second sweep: corrected %0d %0d %0d more", corrected_seen[0] - corrected_before[0],
                 corrected_seen[1] - corrected_before[1], corrected_seen[2] - corrected_before[2]);
        for (int i = 0; i < 3; i++) begin
            if (corrected_seen[i] != corrected_before[i]) begin
                fail($sformatf("memory %0d still had corrected errors in the second sweep", i));
            end
        end
    endtask

    task automatic set_limits(input int value);
        for (int b = 0; b < NUM_BEAMS; b++) beam_limit[b] = 10'(value);
    endtask

    //------------------------------------------------------------------ tests

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        errors             = 0;
        cycle              = 0;
        rst_n              = 1'b0;
        enqueue_request    = '0;
        enqueue_cell       = '0;
        enqueue_mask       = '0;
        allocate           = '0;
        dequeue            = '0;
        read_done          = 1'b0;
        read_done_cell     = '0;
        scrub_request      = '0;
        scrub_address      = '0;
        inject_memory      = '0;
        inject_flip        = '0;
        inject_armed       = 1'b0;
        datapath_stop      = 1'b0;
        bist_command       = '0;
        allocate_percent   = 30;
        dequeue_percent    = 60;
        broadcast_percent  = 20;
        single_beam        = -1;
        forced_mask        = '0;
        scrub_with_done    = 0;
        uplinks_used       = 4;
        serializer_cycles  = 40;
        scrub_gap          = 20;
        inject_gap         = 0;
        inject_bits        = 1;
        traffic_on         = 0;
        matcher_on         = 0;
        scrub_on           = 1;
        set_limits(64);
        reset_reference();

        start_unit();

        case (test_name)
            "traffic": begin
                // random traffic with single-bit errors injected into every memory
                inject_gap        = 200;
                allocate_percent  = 3;
                broadcast_percent = 10;
                run_traffic(12000);
                drain(20000);
                sweep_twice();
                if (injections == 0) fail("no error was injected");
                if (corrected_seen[0] + corrected_seen[1] + corrected_seen[2] == 0) fail("no corrected error seen");
            end
            "limits": begin
                // small limits and a slow matcher fill every queue; then no dequeues until the pool runs out
                set_limits(3);
                broadcast_percent = 50;
                dequeue_percent   = 20;
                run_traffic(6000);
                beam_limit[5] = 10'd0;
                run_traffic(2000);
                set_limits(1023);
                matcher_on        = 0;
                traffic_on        = 1;
                broadcast_percent = 100;
                repeat (9000) @(posedge clk);
                if (drops_pool == 0) fail("the descriptor pool never ran out");
                if (skips == 0 || drops_limit == 0) fail("no beam was skipped or no cell_number dropped at the limit");
                drain(60000);
            end
            "backlog": begin
                // one beam with a one-cell_number backlog, dequeued as soon as its head is valid
                single_beam       = 3;
                dequeue_percent   = 100;
                allocate_percent  = 5;
                run_traffic(8000);
                drain(20000);
            end
            "stop": begin
                // datapath_stop in mid traffic: nothing new starts and the unit reports idle
                run_traffic(3000);
                datapath_stop = 1'b1;
                fork
                    begin
                        wait (queue_idle);
                    end
                    begin
                        repeat (3000) @(posedge clk);
                        fail("no idle after datapath_stop");
                    end
                join_any
                disable fork;
                repeat (200) @(posedge clk);
                datapath_stop = 1'b0;
                run_traffic(3000);
                drain(20000);
            end
            "lock": begin
                // A single error in a count word, and a scrub of that word started with the read_done
                // whose count update writes it while the scrub read is in flight. The write-back must
                // give way, or the count comes back one too high and the cell never returns.
                scrub_on     = 0;
                uplinks_used = 1;
                for (int round = 0; round < 40; round++) begin
                    int injected;
                    int corrected;
                    int decided;
                    decided       = accepts + drops_limit + drops_pool;
                    injected      = injections;
                    corrected     = corrected_seen[2];
                    inject_memory = 2'd3;
                    inject_flip   = 32'h1 << $urandom_range(0, 31);
                    inject_armed  = 1'b1;
                    forced_mask   = NUM_BEAMS'(3) << $urandom_range(0, NUM_BEAMS - 2);
                    traffic_on    = 1;
                    allocate_percent = 100;
                    while (accepts + drops_limit + drops_pool == decided) @(posedge clk);
                    traffic_on = 0;
                    while (injections == injected) @(posedge clk);
                    scrub_with_done = 1;
                    drain(5000);
                    scrub_with_done = 0;
                    repeat (20) @(posedge clk);
                    if (corrected_seen[2] == corrected) fail("injected count error never corrected");
                end
                forced_mask  = '0;
                uplinks_used = 4;
            end
            "fatal": begin
                // a double error stops the unit with one error pulse, and a restart brings it back
                scrub_gap   = 0;
                inject_bits = 2;
                run_traffic(2000);
                for (int attempt = 0; attempt < 20 && error_pulses == 0; attempt++) begin
                    inject_gap = 1;
                    while (!inject_armed) @(posedge clk);
                    inject_gap = 0;
                    while (inject_armed) @(posedge clk);
                    repeat (3000) begin
                        if (error_pulses == 0) @(posedge clk);
                    end
                end
                if (error_pulses != 1) fail($sformatf("%0d error pulses after a double error", error_pulses));
                if (uncorrectable_seen == 0) fail("no uncorrectable event");
                repeat (50) begin
                    @(posedge clk);
                    if (head_valid != 0 || bank_has_free != 0 || enqueue_accept != 0) begin
                        fail("unit not stopped after an uncorrectable error");
                    end
                end
                if (!queue_idle) fail("stopped unit does not report idle");
                inject_gap   = 0;
                inject_bits  = 1;
                traffic_on   = 0;
                start_unit();
                error_pulses = 0;
                run_traffic(4000);
                drain(20000);
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase

        $display("accepted %0d, dequeued %0d, skips %0d, limit drops %0d, pool drops %0d, scrub steps %0d,",
                 accepts, dequeues, skips, drops_limit, drops_pool, scrub_steps);
        $display("injections %0d, corrected %0d %0d %0d, uncorrectable %0d", injections, corrected_seen[0],
                 corrected_seen[1], corrected_seen[2], uncorrectable_seen);
        if (accepts == 0 || dequeues == 0) fail("no traffic");
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(PERIOD_NS * 400000);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
