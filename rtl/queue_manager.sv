// Queue manager: a linked list of descriptors per beam, four descriptor free lists and a cell free list per
// bank, all linked through the descriptor and reference count memories, with queue_list registers at their
// ends. A copy engine takes one accepted cell at a time, checks the limits and the pool, writes the count and
// then adds one descriptor per beam every other cycle. Each memory port serves the init walk, the writes, the
// head reads and the locked scrub sequence in a fixed order, and an uncorrectable word stops the unit.
module queue_manager #(
    parameter int NUM_BEAMS = 16
) (
    input  logic                            clk,
    input  logic                            rst_n,

    input  logic [3:0]                      enqueue_request,
    input  logic [3:0][8:0]                 enqueue_cell,
    input  logic [3:0][NUM_BEAMS-1:0]       enqueue_mask,
    output logic [3:0]                      enqueue_accept,

    output logic [7:0]                      bank_has_free,
    output logic [7:0][5:0]                 bank_free_cell,
    input  logic [7:0]                      allocate,
    output logic [9:0]                      free_cells,
    output logic [10:0]                     free_descriptors,

    output logic [NUM_BEAMS-1:0]            head_valid,
    output logic [NUM_BEAMS-1:0][8:0]       head_cell,
    input  logic [NUM_BEAMS-1:0]            dequeue,
    input  logic                            read_done,
    input  logic [8:0]                      read_done_cell,

    input  logic [2:0]                      scrub_request,
    input  logic [8:0]                      scrub_address,
    output logic [2:0]                      scrub_done,
    output logic [2:0]                      count_corrected,
    output logic [2:0]                      count_uncorrectable,

    input  logic [1:0]                      inject_memory,
    input  logic [31:0]                     inject_flip,
    input  logic                            inject_armed,
    output logic                            inject_used,

    input  logic [NUM_BEAMS-1:0][9:0]       beam_limit,
    output logic [NUM_BEAMS-1:0][10:0]      beam_length,
    output logic [NUM_BEAMS-1:0]            beam_skip,
    output logic [3:0]                      drop_limit,
    output logic [3:0]                      drop_pool,
    output logic [3:0]                      cell_accepted,

    input  logic                            datapath_stop,
    output logic                            queue_init_done,
    output logic                            queue_idle,
    output logic                            queue_memory_error,

    input  logic [2:0][16:0]                bist_command,
    output logic [2:0]                      bist_fail
);

    localparam int FREE_LISTS = 4;
    localparam int LISTS      = NUM_BEAMS + FREE_LISTS;
    localparam int LIST_BITS  = $clog2(LISTS);
    localparam int COUNT_BITS = $clog2(NUM_BEAMS + 1);
    localparam int FIFO_DEPTH = 8;

    // Memory ports: 0 and 1 are the descriptor memories, 2 the reference count memory
    logic [2:0]        port_request;
    logic [2:0]        port_write;
    logic [2:0][8:0]   port_address;
    logic [2:0][25:0]  port_data;
    logic [2:0]        port_functional_write;
    logic [2:0][31:0]  port_word;
    logic [2:0][31:0]  read_word;
    logic [2:0]        read_valid;
    logic [2:0][25:0]  decoded_data;
    logic [2:0]        decoded_corrected;
    logic [2:0]        decoded_uncorrectable;
    logic [2:0]        inject_here;

    // State shared by the port logic
    logic              init_done;
    logic [8:0]        walk_address;
    logic              halted;
    logic              active;

    assign active = init_done && !halted;

    //------------------------------------------------------------------ init walk

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_address <= '0;
            init_done    <= 1'b0;
        end
        else if (!init_done) begin
            walk_address <= walk_address + 9'd1;
            if (walk_address == 9'd511) begin
                init_done <= 1'b1;
            end
        end
    end

    assign queue_init_done = init_done;

    //------------------------------------------------------------------ lists

    logic [LISTS-1:0]            list_take;
    logic [LISTS-1:0]            list_add;
    logic [LISTS-1:0][9:0]       list_add_value;
    logic [NUM_BEAMS-1:0]        list_release;
    logic [LISTS-1:0]            list_issue;
    logic [LISTS-1:0]            list_return;
    logic [LISTS-1:0][9:0]       list_head;
    logic [NUM_BEAMS-1:0][8:0]   list_head_cell;
    logic [LISTS-1:0][9:0]       list_tail;
    logic [LISTS-1:0][9:0]       list_length;
    logic [LISTS-1:0]            list_ready;
    logic [LISTS-1:0]            list_fetch;
    logic [NUM_BEAMS-1:0]        list_releasing;
    logic [LISTS-1:0]            list_busy;
    logic [LISTS-1:0][9:0]       list_return_next;
    logic [NUM_BEAMS-1:0][8:0]   list_return_cell;

    // Beam b starts with descriptor b as its open tail. Free list k holds every other descriptor
    // congruent to k modulo 4, linked in steps of 4 by the walk.
    function automatic logic [31:0] free_head_reset(int k);
        return 32'(NUM_BEAMS + ((k - NUM_BEAMS) % 4 + 4) % 4);
    endfunction

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : gen_beam
        queue_list #(
            .POINTER_WIDTH (10),
            .LENGTH_WIDTH  (10),
            .PAYLOAD_WIDTH (9),
            .HOLD_ON_TAKE  (1'b1),
            .HEAD_RESET    (32'(b)),
            .NEXT_RESET    (32'(b)),
            .TAIL_RESET    (32'(b)),
            .LENGTH_RESET  (0)
        ) u_list (
            .clk             (clk),
            .rst_n           (rst_n),
            .take            (list_take[b]),
            .add             (list_add[b]),
            .add_value       (list_add_value[b]),
            .release_head    (list_release[b]),
            .issue           (list_issue[b]),
            .fetch_return    (list_return[b]),
            .return_next     (list_return_next[b]),
            .return_payload  (list_return_cell[b]),
            .head            (list_head[b]),
            .head_next       (),
            .head_payload    (list_head_cell[b]),
            .tail            (list_tail[b]),
            .length          (list_length[b]),
            .ready           (list_ready[b]),
            .fetch_pending   (list_fetch[b]),
            .release_pending (list_releasing[b]),
            .busy            (list_busy[b])
        );
    end

    for (genvar k = 0; k < FREE_LISTS; k++) begin : gen_free
        queue_list #(
            .POINTER_WIDTH (10),
            .LENGTH_WIDTH  (10),
            .PAYLOAD_WIDTH (1),
            .HOLD_ON_TAKE  (1'b0),
            .HEAD_RESET    (free_head_reset(k)),
            .NEXT_RESET    (free_head_reset(k) + 4),
            .TAIL_RESET    (32'(1020 + k)),
            .LENGTH_RESET  ((32'(1020 + k) - free_head_reset(k)) / 4)
        ) u_list (
            .clk             (clk),
            .rst_n           (rst_n),
            .take            (list_take[NUM_BEAMS + k]),
            .add             (list_add[NUM_BEAMS + k]),
            .add_value       (list_add_value[NUM_BEAMS + k]),
            .release_head    (1'b0),
            .issue           (list_issue[NUM_BEAMS + k]),
            .fetch_return    (list_return[NUM_BEAMS + k]),
            .return_next     (list_return_next[NUM_BEAMS + k]),
            .return_payload  (1'b0),
            .head            (list_head[NUM_BEAMS + k]),
            .head_next       (),
            .head_payload    (),
            .tail            (list_tail[NUM_BEAMS + k]),
            .length          (list_length[NUM_BEAMS + k]),
            .ready           (list_ready[NUM_BEAMS + k]),
            .fetch_pending   (list_fetch[NUM_BEAMS + k]),
            .release_pending (),
            .busy            (list_busy[NUM_BEAMS + k])
        );
    end

    logic [7:0]            bank_take;
    logic [7:0]            bank_add;
    logic [7:0]            bank_issue;
    logic [7:0]            bank_return;
    logic [7:0][8:0]       bank_head;
    logic [7:0][8:0]       bank_tail;
    logic [7:0][5:0]       bank_length;
    logic [7:0]            bank_ready;
    logic [7:0]            bank_fetch;
    logic [7:0]            bank_busy;
    logic [8:0]            bank_add_value;
    logic [8:0]            refcount_return_next;

    // Bank j starts with cells 64j to 64j+63 linked in order, the last one open.
    for (genvar j = 0; j < 8; j++) begin : gen_bank
        queue_list #(
            .POINTER_WIDTH (9),
            .LENGTH_WIDTH  (6),
            .PAYLOAD_WIDTH (1),
            .HOLD_ON_TAKE  (1'b0),
            .HEAD_RESET    (32'(64 * j)),
            .NEXT_RESET    (32'(64 * j + 1)),
            .TAIL_RESET    (32'(64 * j + 63)),
            .LENGTH_RESET  (63)
        ) u_list (
            .clk             (clk),
            .rst_n           (rst_n),
            .take            (bank_take[j]),
            .add             (bank_add[j]),
            .add_value       (bank_add_value),
            .release_head    (1'b0),
            .issue           (bank_issue[j]),
            .fetch_return    (bank_return[j]),
            .return_next     (refcount_return_next),
            .return_payload  (1'b0),
            .head            (bank_head[j]),
            .head_next       (),
            .head_payload    (),
            .tail            (bank_tail[j]),
            .length          (bank_length[j]),
            .ready           (bank_ready[j]),
            .fetch_pending   (bank_fetch[j]),
            .release_pending (),
            .busy            (bank_busy[j])
        );
        assign bank_free_cell[j] = bank_head[j][5:0];
    end

    assign bank_has_free = bank_ready & {8{active}};
    assign bank_take     = allocate & bank_has_free;

    //------------------------------------------------------------------ matcher side

    assign head_valid = list_ready[NUM_BEAMS-1:0] & {NUM_BEAMS{active}};
    assign list_take[NUM_BEAMS-1:0] = dequeue & head_valid;

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : gen_head
        assign head_cell[b]   = list_head_cell[b];
        assign beam_length[b] = {1'b0, list_length[b]};
    end

    //------------------------------------------------------------------ cell acceptance

    logic [3:0]           uplink_grant;
    logic [3:0]           uplink_next_mask;
    logic [3:0]           uplink_mask;
    logic                 accepted_valid;
    logic [8:0]           accepted_cell;
    logic [NUM_BEAMS-1:0] accepted_beams;
    logic [1:0]           accepted_uplink;
    logic                 accept_open;
    logic                 engine_take;

    round_robin_pick #(
        .WIDTH (4)
    ) u_uplink_pick (
        .request       (enqueue_request),
        .priority_mask (uplink_mask),
        .grant         (uplink_grant),
        .next_mask     (uplink_next_mask)
    );

    assign accept_open    = active && !accepted_valid && !datapath_stop;
    assign enqueue_accept = uplink_grant & {4{accept_open}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            uplink_mask     <= 4'b1111;
            accepted_valid  <= 1'b0;
            accepted_cell   <= '0;
            accepted_beams  <= '0;
            accepted_uplink <= '0;
        end
        else if (enqueue_accept != 4'd0) begin
            uplink_mask    <= uplink_next_mask;
            accepted_valid <= 1'b1;
            for (int u = 0; u < 4; u++) begin
                if (uplink_grant[u]) begin
                    accepted_cell   <= enqueue_cell[u];
                    accepted_beams  <= enqueue_mask[u];
                    accepted_uplink <= 2'(u);
                end
            end
        end
        else if (engine_take) begin
            accepted_valid <= 1'b0;
        end
    end

    //------------------------------------------------------------------ copy engine

    localparam logic [2:0] ENGINE_IDLE   = 3'd0;
    localparam logic [2:0] ENGINE_LIMIT  = 3'd1;
    localparam logic [2:0] ENGINE_DECIDE = 3'd2;
    localparam logic [2:0] ENGINE_SET    = 3'd3;
    localparam logic [2:0] ENGINE_COPY   = 3'd4;
    localparam logic [2:0] ENGINE_DROP   = 3'd5;

    logic [2:0]            engine_state;
    logic [8:0]            engine_cell;
    logic [NUM_BEAMS-1:0]  engine_beams;
    logic [1:0]            engine_uplink;
    logic [COUNT_BITS-1:0] engine_count;
    logic                  engine_gap;
    logic [NUM_BEAMS-1:0]  below_limit;
    logic [COUNT_BITS-1:0] beam_count;
    logic                  set_grant;
    logic                  drop_grant;

    assign engine_take = active && engine_state == ENGINE_IDLE && accepted_valid;

    always_comb begin
        beam_count = '0;
        for (int b = 0; b < NUM_BEAMS; b++) begin
            below_limit[b] = list_length[b] < beam_limit[b];
            beam_count     = beam_count + COUNT_BITS'(engine_beams[b]);
        end
    end

    // copy choice: lowest beam left, next free list in turn that is ready
    logic [NUM_BEAMS-1:0]  copy_beam;
    logic [3:0]            free_grant;
    logic [3:0]            free_next_mask;
    logic [3:0]            free_mask;
    logic                  copy_fire;
    logic [9:0]            copy_tail;
    logic [9:0]            copy_descriptor;

    // The next copy's beam and its tail are registered a cycle ahead. Both are stable in that cycle,
    // because only a copy changes them and copies are at least two cycles apart.
    logic [NUM_BEAMS-1:0]  lowest_beam;
    logic [9:0]            lowest_tail;
    logic [4:0]            lowest_index;

    always_comb begin
        logic seen;
        seen         = 1'b0;
        lowest_tail  = '0;
        lowest_index = '0;
        for (int b = 0; b < NUM_BEAMS; b++) begin
            lowest_beam[b] = engine_beams[b] && !seen;
            seen           = seen || engine_beams[b];
            lowest_tail    = lowest_tail | (list_tail[b] & {10{lowest_beam[b]}});
            lowest_index   = lowest_index | (5'(b) & {5{lowest_beam[b]}});
        end
    end

    logic [4:0] copy_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_beam  <= '0;
            copy_tail  <= '0;
            copy_index <= '0;
        end
        else begin
            copy_beam  <= lowest_beam;
            copy_tail  <= lowest_tail;
            copy_index <= lowest_index;
        end
    end

    round_robin_pick #(
        .WIDTH (4)
    ) u_free_pick (
        .request       (list_ready[LISTS-1:NUM_BEAMS]),
        .priority_mask (free_mask),
        .grant         (free_grant),
        .next_mask     (free_next_mask)
    );

    assign copy_fire = active && engine_state == ENGINE_COPY && !engine_gap && free_grant != 4'd0;

    always_comb begin
        copy_descriptor = '0;
        for (int k = 0; k < FREE_LISTS; k++) begin
            copy_descriptor = copy_descriptor | (list_head[NUM_BEAMS + k] & {10{free_grant[k]}});
        end
    end

    assign list_add[NUM_BEAMS-1:0]          = copy_beam & {NUM_BEAMS{copy_fire}};
    assign list_take[LISTS-1:NUM_BEAMS]     = free_grant & {FREE_LISTS{copy_fire}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state  <= ENGINE_IDLE;
            engine_cell   <= '0;
            engine_beams  <= '0;
            engine_uplink <= '0;
            engine_count  <= '0;
            engine_gap    <= 1'b0;
            free_mask     <= 4'b1111;
            beam_skip     <= '0;
            drop_limit    <= '0;
            drop_pool     <= '0;
            cell_accepted <= '0;
        end
        else begin
            engine_gap    <= copy_fire;
            beam_skip     <= '0;
            drop_limit    <= '0;
            drop_pool     <= '0;
            cell_accepted <= '0;
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_take) begin
                        engine_state  <= ENGINE_LIMIT;
                        engine_cell   <= accepted_cell;
                        engine_beams  <= accepted_beams;
                        engine_uplink <= accepted_uplink;
                    end
                end
                ENGINE_LIMIT: begin
                    engine_beams <= engine_beams & below_limit;
                    beam_skip    <= engine_beams & ~below_limit;
                    engine_state <= ENGINE_DECIDE;
                end
                ENGINE_DECIDE: begin
                    engine_count <= beam_count;
                    if (engine_beams == '0) begin
                        drop_limit[engine_uplink] <= 1'b1;
                        engine_state              <= ENGINE_DROP;
                    end
                    else if (11'(beam_count) > free_descriptors) begin
                        drop_pool[engine_uplink] <= 1'b1;
                        engine_beams             <= '0;
                        engine_state             <= ENGINE_DROP;
                    end
                    else begin
                        cell_accepted[engine_uplink] <= 1'b1;
                        engine_state                 <= ENGINE_SET;
                    end
                end
                ENGINE_SET: begin
                    if (set_grant) begin
                        engine_state <= ENGINE_COPY;
                    end
                end
                ENGINE_COPY: begin
                    if (copy_fire) begin
                        free_mask    <= free_next_mask;
                        engine_beams <= engine_beams & ~copy_beam;
                        if (engine_beams == copy_beam) begin
                            engine_state <= ENGINE_IDLE;
                        end
                    end
                end
                default: begin
                    if (drop_grant) begin
                        engine_state <= ENGINE_IDLE;
                    end
                end
            endcase
        end
    end

    //------------------------------------------------------------------ release of dequeued heads

    logic [NUM_BEAMS-1:0] release_request;
    logic [NUM_BEAMS-1:0] release_grant;
    logic [NUM_BEAMS-1:0] release_next_mask;
    logic [NUM_BEAMS-1:0] release_mask;
    logic [NUM_BEAMS-1:0] release_pick;
    logic                 release_valid;
    logic [1:0]           push_list;
    logic [9:0]           push_tail;
    logic [9:0]           push_descriptor;
    logic                 push_fire;

    // The releasing beam is chosen a cycle ahead. It stays in RELEASE until its push, so the choice
    // holds until then, and the beam being pushed now is left out of the next choice.
    assign release_request = list_releasing & ~(release_pick & {NUM_BEAMS{push_fire}});

    round_robin_pick #(
        .WIDTH (NUM_BEAMS)
    ) u_release_pick (
        .request       (release_request),
        .priority_mask (release_mask),
        .grant         (release_grant),
        .next_mask     (release_next_mask)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_pick    <= '0;
            release_valid   <= 1'b0;
            release_mask    <= '1;
            push_descriptor <= '0;
        end
        else if (!release_valid || push_fire) begin
            release_pick  <= release_grant;
            release_valid <= release_grant != '0;
            release_mask  <= release_next_mask;
            for (int b = 0; b < NUM_BEAMS; b++) begin
                if (release_grant[b]) begin
                    push_descriptor <= list_head[b];
                end
            end
        end
    end

    assign push_tail = list_tail[NUM_BEAMS + 32'(push_list)];

    // The copy write has the first claim on its memory, so a push to the same memory waits a cycle.
    assign push_fire = active && release_valid && !(copy_fire && copy_tail[0] == push_tail[0]);

    assign list_release = release_pick & {NUM_BEAMS{push_fire}};

    for (genvar k = 0; k < FREE_LISTS; k++) begin : gen_push
        assign list_add[NUM_BEAMS + k]       = push_fire && push_list == 2'(k);
        assign list_add_value[NUM_BEAMS + k] = push_descriptor;
    end

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : gen_copy_value
        assign list_add_value[b] = copy_descriptor;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_list <= '0;
        end
        else if (push_fire) begin
            push_list <= push_list + 2'd1;
        end
    end

    //------------------------------------------------------------------ read_done FIFO and count update

    logic [FIFO_DEPTH-1:0][8:0]     done_cell;
    logic [$clog2(FIFO_DEPTH)-1:0]  done_read_pointer;
    logic [$clog2(FIFO_DEPTH)-1:0]  done_write_pointer;
    logic [$clog2(FIFO_DEPTH):0]    done_count;
    logic                           done_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_cell          <= '0;
            done_read_pointer  <= '0;
            done_write_pointer <= '0;
            done_count         <= '0;
        end
        else begin
            if (read_done) begin
                done_cell[done_write_pointer] <= read_done_cell;
                done_write_pointer            <= done_write_pointer + 1'b1;
            end
            if (done_pop) begin
                done_read_pointer <= done_read_pointer + 1'b1;
            end
            done_count <= done_count + ($clog2(FIFO_DEPTH)+1)'(read_done) - ($clog2(FIFO_DEPTH)+1)'(done_pop);
        end
    end

    localparam logic [1:0] RMW_IDLE  = 2'd0;
    localparam logic [1:0] RMW_READ  = 2'd1;
    localparam logic [1:0] RMW_WRITE = 2'd2;

    logic [1:0] rmw_state;
    logic [8:0] rmw_cell;
    logic [4:0] rmw_count;
    logic       rmw_last;
    logic       rmw_return;

    assign rmw_last = rmw_count == 5'd1;

    //------------------------------------------------------------------ scrub sequences

    localparam logic [1:0] SCRUB_IDLE  = 2'd0;
    localparam logic [1:0] SCRUB_READ  = 2'd1;
    localparam logic [1:0] SCRUB_WAIT  = 2'd2;
    localparam logic [1:0] SCRUB_WRITE = 2'd3;

    logic [2:0][1:0]  scrub_state;
    logic [2:0]       scrub_hit;
    logic [2:0][25:0] scrub_data;
    logic [2:0]       scrub_read_grant;
    logic [2:0]       scrub_write_grant;
    logic [2:0]       scrub_return;

    //------------------------------------------------------------------ descriptor ports

    // read source of each issued read: a list number, or the scrubber
    logic [1:0][2:0]                 descriptor_tag_scrub;
    logic [1:0][2:0][LIST_BITS-1:0]  descriptor_tag_list;
    logic [1:0]                      descriptor_issue;
    logic [1:0][LIST_BITS-1:0]       descriptor_issue_list;
    logic [1:0][LISTS-1:0]           fetch_candidate;
    logic [1:0][LISTS-1:0]           fetch_grant;
    logic [1:0]                      copy_here;
    logic [1:0]                      push_here;

    for (genvar m = 0; m < 2; m++) begin : gen_descriptor_port
        assign copy_here[m] = copy_fire && copy_tail[0] == 1'(m);
        assign push_here[m] = push_fire && push_tail[0] == 1'(m);

        // head reads, free lists first
        always_comb begin
            logic seen;
            seen = copy_here[m] || push_here[m] || !active;
            fetch_grant[m] = '0;
            for (int x = 0; x < LISTS; x++) begin
                fetch_candidate[m][x] = list_fetch[x] && list_head[x][0] == 1'(m);
            end
            for (int x = NUM_BEAMS; x < LISTS; x++) begin
                fetch_grant[m][x] = fetch_candidate[m][x] && !seen;
                seen = seen || fetch_candidate[m][x];
            end
            for (int x = 0; x < NUM_BEAMS; x++) begin
                fetch_grant[m][x] = fetch_candidate[m][x] && !seen;
                seen = seen || fetch_candidate[m][x];
            end
        end

        assign descriptor_issue[m] = fetch_grant[m] != '0;

        always_comb begin
            descriptor_issue_list[m] = '0;
            for (int x = 0; x < LISTS; x++) begin
                if (fetch_grant[m][x]) begin
                    descriptor_issue_list[m] = LIST_BITS'(x);
                end
            end
        end

        assign scrub_read_grant[m]  = active && scrub_state[m] == SCRUB_READ && !copy_here[m]
                                      && !push_here[m] && !descriptor_issue[m];
        assign scrub_write_grant[m] = active && scrub_state[m] == SCRUB_WRITE && !scrub_hit[m]
                                      && !copy_here[m] && !push_here[m] && !descriptor_issue[m];

        // port request, data word {spare, beam, cell, next}
        always_comb begin
            port_request[m]          = 1'b1;
            port_write[m]            = 1'b1;
            port_functional_write[m] = 1'b0;
            port_address[m]          = walk_address;
            port_data[m]             = {16'd0, {walk_address, 1'(m)} + 10'd4};
            if (init_done) begin
                port_request[m] = 1'b0;
                port_write[m]   = 1'b0;
                port_address[m] = scrub_address;
                port_data[m]    = scrub_data[m];
                if (copy_here[m]) begin
                    port_request[m]          = 1'b1;
                    port_write[m]            = 1'b1;
                    port_functional_write[m] = 1'b1;
                    port_address[m]          = copy_tail[9:1];
                    port_data[m]             = {2'd0, copy_index, engine_cell, copy_descriptor};
                end
                else if (push_here[m]) begin
                    port_request[m]          = 1'b1;
                    port_write[m]            = 1'b1;
                    port_functional_write[m] = 1'b1;
                    port_address[m]          = push_tail[9:1];
                    port_data[m]             = {16'd0, push_descriptor};
                end
                else if (descriptor_issue[m]) begin
                    port_request[m] = 1'b1;
                    for (int x = 0; x < LISTS; x++) begin
                        if (fetch_grant[m][x]) begin
                            port_address[m] = list_head[x][9:1];
                        end
                    end
                end
                else if (scrub_read_grant[m]) begin
                    port_request[m] = 1'b1;
                end
                else if (scrub_write_grant[m]) begin
                    port_request[m] = 1'b1;
                    port_write[m]   = 1'b1;
                end
            end
        end

        // read source pipeline, three cycles to the capture register
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                descriptor_tag_scrub[m] <= '0;
                descriptor_tag_list[m]  <= '0;
            end
            else begin
                descriptor_tag_scrub[m] <= {descriptor_tag_scrub[m][1:0], scrub_read_grant[m]};
                descriptor_tag_list[m]  <= {descriptor_tag_list[m][1:0], descriptor_issue_list[m]};
            end
        end
    end

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : gen_beam_issue
        assign list_issue[b] = fetch_grant[0][b] || fetch_grant[1][b];
    end
    for (genvar k = 0; k < FREE_LISTS; k++) begin : gen_free_issue
        assign list_issue[NUM_BEAMS + k] = fetch_grant[0][NUM_BEAMS + k] || fetch_grant[1][NUM_BEAMS + k];
    end


    //------------------------------------------------------------------ reference count port

    logic [7:0]  bank_grant;
    logic        bank_issue_any;
    logic [2:0]  bank_issue_index;
    logic        rmw_issue;
    logic [2:0]  refcount_tag_scrub;
    logic [2:0]  refcount_tag_rmw;
    logic [2:0][2:0] refcount_tag_bank;
    logic [2:0]  push_bank;
    logic        push_cell_here;
    logic [8:0]  push_cell;

    assign set_grant  = active && engine_state == ENGINE_SET && rmw_state != RMW_WRITE;
    assign drop_grant = active && engine_state == ENGINE_DROP && rmw_state != RMW_WRITE;

    always_comb begin
        logic seen;
        seen = !active || rmw_state == RMW_WRITE || engine_state == ENGINE_SET || engine_state == ENGINE_DROP;
        bank_issue_index = '0;
        for (int j = 0; j < 8; j++) begin
            bank_grant[j] = bank_fetch[j] && !seen;
            if (bank_grant[j]) begin
                bank_issue_index = 3'(j);
            end
            seen = seen || bank_fetch[j];
        end
    end

    assign bank_issue_any = bank_grant != 8'd0;
    assign bank_issue     = bank_grant;
    assign rmw_issue      = active && rmw_state == RMW_IDLE && done_count != '0 && engine_state != ENGINE_SET
                            && engine_state != ENGINE_DROP && !bank_issue_any;
    assign done_pop       = rmw_issue;

    assign scrub_read_grant[2]  = active && scrub_state[2] == SCRUB_READ && rmw_state != RMW_WRITE
                                  && engine_state != ENGINE_SET && engine_state != ENGINE_DROP
                                  && !bank_issue_any && !rmw_issue;
    assign scrub_write_grant[2] = active && scrub_state[2] == SCRUB_WRITE && !scrub_hit[2] && rmw_state != RMW_WRITE
                                  && engine_state != ENGINE_SET && engine_state != ENGINE_DROP
                                  && !bank_issue_any && !rmw_issue;

    // a freed cell goes to the open tail of its bank list, from the count write-back or a dropped cell
    assign push_cell_here = (active && rmw_state == RMW_WRITE && rmw_last) || drop_grant;
    assign push_cell      = (rmw_state == RMW_WRITE) ? rmw_cell : engine_cell;
    assign push_bank      = push_cell[8:6];
    assign bank_add_value = push_cell;

    for (genvar j = 0; j < 8; j++) begin : gen_bank_add
        assign bank_add[j] = push_cell_here && push_bank == 3'(j);
    end

    // port request, data word {spare, next cell, count}
    always_comb begin
        port_request[2]          = 1'b1;
        port_write[2]            = 1'b1;
        port_functional_write[2] = 1'b0;
        port_address[2]          = walk_address;
        port_data[2]             = {12'd0, walk_address + 9'd1, 5'd0};
        if (init_done) begin
            port_request[2] = 1'b0;
            port_write[2]   = 1'b0;
            port_address[2] = scrub_address;
            port_data[2]    = scrub_data[2];
            if (active && rmw_state == RMW_WRITE) begin
                port_request[2]          = 1'b1;
                port_write[2]            = 1'b1;
                port_functional_write[2] = 1'b1;
                if (rmw_last) begin
                    port_address[2] = bank_tail[push_bank];
                    port_data[2]    = {12'd0, rmw_cell, 5'd0};
                end
                else begin
                    port_address[2] = rmw_cell;
                    port_data[2]    = {21'd0, rmw_count - 5'd1};
                end
            end
            else if (set_grant) begin
                port_request[2]          = 1'b1;
                port_write[2]            = 1'b1;
                port_functional_write[2] = 1'b1;
                port_address[2]          = engine_cell;
                port_data[2]             = {21'd0, 5'(engine_count)};
            end
            else if (drop_grant) begin
                port_request[2]          = 1'b1;
                port_write[2]            = 1'b1;
                port_functional_write[2] = 1'b1;
                port_address[2]          = bank_tail[push_bank];
                port_data[2]             = {12'd0, engine_cell, 5'd0};
            end
            else if (bank_issue_any) begin
                port_request[2] = 1'b1;
                port_address[2] = bank_head[bank_issue_index];
            end
            else if (rmw_issue) begin
                port_request[2] = 1'b1;
                port_address[2] = done_cell[done_read_pointer];
            end
            else if (scrub_read_grant[2]) begin
                port_request[2] = 1'b1;
            end
            else if (scrub_write_grant[2]) begin
                port_request[2] = 1'b1;
                port_write[2]   = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refcount_tag_scrub <= '0;
            refcount_tag_rmw   <= '0;
            refcount_tag_bank  <= '0;
        end
        else begin
            refcount_tag_scrub <= {refcount_tag_scrub[1:0], scrub_read_grant[2]};
            refcount_tag_rmw   <= {refcount_tag_rmw[1:0], rmw_issue};
            refcount_tag_bank  <= {refcount_tag_bank[1:0], bank_issue_index};
        end
    end

    //------------------------------------------------------------------ macros, check bits and injection

    for (genvar i = 0; i < 3; i++) begin : gen_memory
        secded_encode u_encode (
            .data (port_data[i]),
            .word (port_word[i])
        );

        // The pin registers take no write while the unit is in reset, although the walk requests one then.
        assign inject_here[i] = inject_armed && inject_memory == 2'(i + 1) && port_request[i] && port_write[i] && rst_n;

        secded_decode u_decode (
            .word          (read_word[i]),
            .data          (decoded_data[i]),
            .corrected     (decoded_corrected[i]),
            .uncorrectable (decoded_uncorrectable[i])
        );
    end

    assign inject_used = inject_here != 3'd0;

    sram_512x32 u_desc0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (port_request[0]),
        .write        (port_write[0]),
        .address      (port_address[0]),
        .write_data   (port_word[0] ^ (inject_flip & {32{inject_here[0]}})),
        .read_data    (read_word[0]),
        .read_valid   (read_valid[0]),
        .bist_command (bist_command[0]),
        .bist_fail    (bist_fail[0])
    );

    sram_512x32 u_desc1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (port_request[1]),
        .write        (port_write[1]),
        .address      (port_address[1]),
        .write_data   (port_word[1] ^ (inject_flip & {32{inject_here[1]}})),
        .read_data    (read_word[1]),
        .read_valid   (read_valid[1]),
        .bist_command (bist_command[1]),
        .bist_fail    (bist_fail[1])
    );

    sram_512x32 u_refcount (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (port_request[2]),
        .write        (port_write[2]),
        .address      (port_address[2]),
        .write_data   (port_word[2] ^ (inject_flip & {32{inject_here[2]}})),
        .read_data    (read_word[2]),
        .read_valid   (read_valid[2]),
        .bist_command (bist_command[2]),
        .bist_fail    (bist_fail[2])
    );

    //------------------------------------------------------------------ decoded returns

    // The decoded word is registered before any list uses it.
    logic [2:0]                 return_valid;
    logic [2:0]                 return_scrub;
    logic [2:0][25:0]           return_data;
    logic [2:0]                 return_corrected;
    logic [2:0]                 return_uncorrectable;
    logic [1:0][LIST_BITS-1:0]  return_list;
    logic                       return_rmw;
    logic [2:0]                 return_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid         <= '0;
            return_scrub         <= '0;
            return_data          <= '0;
            return_corrected     <= '0;
            return_uncorrectable <= '0;
            return_list          <= '0;
            return_rmw           <= 1'b0;
            return_bank          <= '0;
        end
        else begin
            return_valid         <= read_valid & {3{active}};
            return_scrub         <= {refcount_tag_scrub[2], descriptor_tag_scrub[1][2], descriptor_tag_scrub[0][2]};
            return_data          <= decoded_data;
            return_corrected     <= decoded_corrected & read_valid;
            return_uncorrectable <= decoded_uncorrectable & read_valid;
            return_list          <= {descriptor_tag_list[1][2], descriptor_tag_list[0][2]};
            return_rmw           <= refcount_tag_rmw[2];
            return_bank          <= refcount_tag_bank[2];
        end
    end

    logic any_uncorrectable;

    assign any_uncorrectable = (return_valid & return_uncorrectable) != 3'd0;

    // Both descriptor memories can return in one cycle, each to the list whose head lives in it.
    for (genvar x = 0; x < LISTS; x++) begin : gen_list_return
        assign list_return_next[x] = list_head[x][0] ? return_data[1][9:0] : return_data[0][9:0];
        assign list_return[x]      = !any_uncorrectable
                                     && ((return_valid[0] && !return_scrub[0] && return_list[0] == LIST_BITS'(x))
                                      || (return_valid[1] && !return_scrub[1] && return_list[1] == LIST_BITS'(x)));
    end

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : gen_cell_return
        assign list_return_cell[b] = list_head[b][0] ? return_data[1][18:10] : return_data[0][18:10];
    end

    assign refcount_return_next = return_data[2][13:5];
    assign rmw_return = return_valid[2] && return_rmw && !any_uncorrectable;

    for (genvar j = 0; j < 8; j++) begin : gen_bank_return
        assign bank_return[j] = return_valid[2] && !return_scrub[2] && !return_rmw && return_bank == 3'(j)
                                && !any_uncorrectable;
    end

    //------------------------------------------------------------------ halt, events, scrub state

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halted              <= 1'b0;
            queue_memory_error  <= 1'b0;
            count_corrected     <= '0;
            count_uncorrectable <= '0;
        end
        else begin
            queue_memory_error  <= any_uncorrectable && !halted;
            count_corrected     <= return_valid & return_corrected;
            count_uncorrectable <= return_valid & return_uncorrectable;
            if (any_uncorrectable) begin
                halted <= 1'b1;
            end
        end
    end

    for (genvar i = 0; i < 3; i++) begin : gen_scrub
        assign scrub_return[i] = return_valid[i] && return_scrub[i];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                scrub_state[i] <= SCRUB_IDLE;
                scrub_hit[i]   <= 1'b0;
                scrub_data[i]  <= '0;
                scrub_done[i]  <= 1'b0;
            end
            else begin
                scrub_done[i] <= 1'b0;
                if (port_functional_write[i] && port_address[i] == scrub_address) begin
                    scrub_hit[i] <= 1'b1;
                end
                case (scrub_state[i])
                    SCRUB_IDLE: begin
                        scrub_hit[i] <= 1'b0;
                        // The request is still high in the cycle of our done pulse, so that cycle starts nothing.
                        if (active && scrub_request[i] && !scrub_done[i] && !datapath_stop) begin
                            scrub_state[i] <= SCRUB_READ;
                        end
                    end
                    SCRUB_READ: begin
                        scrub_hit[i] <= 1'b0;
                        if (scrub_read_grant[i]) begin
                            scrub_state[i] <= SCRUB_WAIT;
                        end
                    end
                    SCRUB_WAIT: begin
                        if (scrub_return[i] && !return_uncorrectable[i]) begin
                            scrub_data[i] <= return_data[i];
                            if (return_corrected[i]) begin
                                scrub_state[i] <= SCRUB_WRITE;
                            end
                            else begin
                                scrub_state[i] <= SCRUB_IDLE;
                                scrub_done[i]  <= 1'b1;
                            end
                        end
                    end
                    default: begin
                        // A functional write to the word since the read makes the write-back unnecessary.
                        if (scrub_write_grant[i] || scrub_hit[i]) begin
                            scrub_state[i] <= SCRUB_IDLE;
                            scrub_done[i]  <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    //------------------------------------------------------------------ count read, decrement, write back

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rmw_state <= RMW_IDLE;
            rmw_cell  <= '0;
            rmw_count <= '0;
        end
        else begin
            case (rmw_state)
                RMW_IDLE: begin
                    if (rmw_issue) begin
                        rmw_state <= RMW_READ;
                        rmw_cell  <= done_cell[done_read_pointer];
                    end
                end
                RMW_READ: begin
                    if (rmw_return) begin
                        rmw_state <= RMW_WRITE;
                        rmw_count <= return_data[2][4:0];
                    end
                end
                default: begin
                    if (active) begin
                        rmw_state <= RMW_IDLE;
                    end
                end
            endcase
        end
    end

    //------------------------------------------------------------------ pool counts and idle

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_cells       <= '0;
            free_descriptors <= '0;
            queue_idle       <= 1'b0;
        end
        else begin
            free_cells       <= 10'(bank_length[0]) + 10'(bank_length[1]) + 10'(bank_length[2])
                                + 10'(bank_length[3]) + 10'(bank_length[4]) + 10'(bank_length[5])
                                + 10'(bank_length[6]) + 10'(bank_length[7]);
            free_descriptors <= 11'(list_length[NUM_BEAMS]) + 11'(list_length[NUM_BEAMS + 1])
                                + 11'(list_length[NUM_BEAMS + 2]) + 11'(list_length[NUM_BEAMS + 3]);
            queue_idle       <= halted || (init_done && engine_state == ENGINE_IDLE && !accepted_valid
                                && done_count == '0 && rmw_state == RMW_IDLE && list_busy == '0
                                && bank_busy == '0 && scrub_state == '0);
        end
    end

endmodule
