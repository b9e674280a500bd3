`timescale 1ns/1ps
// Lookup latency of switch_core without contention, from the header's FIFO pop to the assembler's result register
module lookup_latency_tb;

    localparam realtime CORE_HIGH    = 4.167;
    localparam realtime CORE_LOW     = 4.166;
    localparam realtime LINK_PERIOD  = 10.0;
    localparam realtime RING_PERIOD  = 40.0;
    localparam realtime RESET_LENGTH = 640.0;
    localparam realtime WATCHDOG     = 80_000.0;
    localparam int      CELLS        = 3;
    localparam int      EXPECTED     = 4 * CELLS;
    localparam int      ENTRY        = 5;
    localparam int      MASK         = 'h005;
    localparam int      LABEL        = 'h155;

    logic       core_clk = 1'b0;
    logic       link_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic       link_rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic       ring_in = 1'b0;
    logic [3:0] ul_data [4] = '{4'h0, 4'h0, 4'h0, 4'h0};
    logic [3:0] ul_valid = '0;
    logic [3:0] ul_sof = '0;
    wire        ring_out;
    wire  [3:0] ul_ready;
    wire  [3:0] dl_clk;
    wire  [3:0] dl_data [4];
    wire  [3:0] dl_valid;
    wire  [3:0] dl_sof;

    switch_core dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .link_clk   (link_clk),
        .link_rst_n (link_rst_n),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .ul0_data   (ul_data[0]),
        .ul0_valid  (ul_valid[0]),
        .ul0_sof    (ul_sof[0]),
        .ul0_ready  (ul_ready[0]),
        .ul1_data   (ul_data[1]),
        .ul1_valid  (ul_valid[1]),
        .ul1_sof    (ul_sof[1]),
        .ul1_ready  (ul_ready[1]),
        .ul2_data   (ul_data[2]),
        .ul2_valid  (ul_valid[2]),
        .ul2_sof    (ul_sof[2]),
        .ul2_ready  (ul_ready[2]),
        .ul3_data   (ul_data[3]),
        .ul3_valid  (ul_valid[3]),
        .ul3_sof    (ul_sof[3]),
        .ul3_ready  (ul_ready[3]),
        .dl0_clk    (dl_clk[0]),
        .dl0_data   (dl_data[0]),
        .dl0_valid  (dl_valid[0]),
        .dl0_sof    (dl_sof[0]),
        .dl0_hold   (1'b0),
        .dl1_clk    (dl_clk[1]),
        .dl1_data   (dl_data[1]),
        .dl1_valid  (dl_valid[1]),
        .dl1_sof    (dl_sof[1]),
        .dl1_hold   (1'b0),
        .dl2_clk    (dl_clk[2]),
        .dl2_data   (dl_data[2]),
        .dl2_valid  (dl_valid[2]),
        .dl2_sof    (dl_sof[2]),
        .dl2_hold   (1'b0),
        .dl3_clk    (dl_clk[3]),
        .dl3_data   (dl_data[3]),
        .dl3_valid  (dl_valid[3]),
        .dl3_sof    (dl_sof[3]),
        .dl3_hold   (1'b0)
    );

    // Clocks and resets
    initial begin
        #1.3;
        forever begin
            core_clk = 1'b1;
            #(CORE_HIGH);
            core_clk = 1'b0;
            #(CORE_LOW);
        end
    end

    initial begin
        #2.9;
        forever begin
            link_clk = 1'b1;
            #(LINK_PERIOD / 2);
            link_clk = 1'b0;
            #(LINK_PERIOD / 2);
        end
    end

    initial begin
        #7.1;
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2);
        end
    end

    logic released = 1'b0;

    initial begin
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        released = 1'b1;
    end

    int limit = 6;
    int failures = 0;

    initial begin
        void'($value$plusargs("limit=%d", limit));
    end

    // Ring frames, driven at the falling edge so that the chip samples them in mid-bit
    logic [50:0] replies [$];

    task automatic send_frame(input logic [3:0] node, input logic [1:0] op, input logic [9:0] address,
                              input logic [31:0] data);
        logic [50:0] frame;
        frame = {1'b1, node, op, address, data, 2'b00};
        for (int i = 50; i >= 0; i--) begin
            @(negedge ring_clk);
            ring_in = frame[i];
        end
        @(negedge ring_clk);
        ring_in = 1'b0;
    endtask

    initial begin
        logic [50:0] frame;
        wait (released);
        forever begin
            @(negedge ring_clk);
            if (ring_out === 1'b1) begin
                frame[50] = 1'b1;
                for (int i = 49; i >= 0; i--) begin
                    @(negedge ring_clk);
                    frame[i] = ring_out;
                end
                replies.push_back(frame);
            end
        end
    end

    task automatic wait_replies(input int count);
        wait (replies.size() >= count);
    endtask

    function automatic void expect_reply(input int index, input logic [31:0] data, input string what);
        if (replies[index][1:0] !== 2'b01 || replies[index][33:2] !== data) begin
            $display("lookup-latency: %s: ring reply status %b data %h, expected status 01 data %h", what,
                     replies[index][1:0], replies[index][33:2], data);
            failures++;
        end
    endfunction

    // Configuration
    // The scrubber is turned off first, so that the table sees no access but the lookups. The entry is
    // written once the identity has given NUM_BEAMS, and read back before any cell is sent.
    int          num_beams;
    logic [31:0] entry_word;
    logic        configured = 1'b0;

    initial begin
        wait (released);
        repeat (5) @(posedge ring_clk);
        send_frame(4'd0, 2'b01, 10'h000, 32'h0);
        send_frame(4'd12, 2'b10, 10'h009, 32'h0);
        send_frame(4'd0, 2'b10, 10'h001, 32'h0000_000f);
        wait_replies(3);
        num_beams = int'(replies[2][9:2]);
        if (replies[2][33:18] !== 16'h4353 || num_beams < 12 || num_beams > 17) begin
            $display("lookup-latency: identity reads %h", replies[2][33:2]);
            failures++;
            num_beams = 12;
        end
        entry_word = 32'((LABEL << num_beams) | MASK);

        send_frame(4'd10, 2'b10, 10'(ENTRY), entry_word);
        send_frame(4'd10, 2'b01, 10'(ENTRY), 32'h0);
        send_frame(4'd10, 2'b00, 10'h000, 32'h0);
        wait_replies(6);
        expect_reply(1, 32'h0, "scrubber off");
        expect_reply(4, 32'h0, "table write");
        expect_reply(5, entry_word, "table read-back");
        $display("lookup-latency: NUM_BEAMS %0d, entry %0d holds mask %h and label %h", num_beams, ENTRY, MASK, LABEL);
        configured = 1'b1;
    end

    // Uplink cells, one uplink at a time, each cell a frame of its own to the configured entry
    int enqueued [4] = '{0, 0, 0, 0};
    int measured [4] = '{0, 0, 0, 0};

    task automatic send_cells(input int n, input int cells);
        logic [511:0] cell_bits;
        for (int c = 0; c < cells; c++) begin
            for (int w = 0; w < 16; w++) begin
                cell_bits[511 - 32 * w -: 32] = $urandom();
            end
            cell_bits[511 -: 32] = {5'd0, 11'($urandom()), 16'(ENTRY)};
            for (int k = 0; k < 128; k++) begin
                @(negedge link_clk);
                while (ul_ready[n] !== 1'b1) begin
                    ul_valid[n] = 1'b0;
                    ul_sof[n] = 1'b0;
                    @(negedge link_clk);
                end
                ul_valid[n] = 1'b1;
                ul_sof[n] = k == 0;
                ul_data[n] = cell_bits[511 - 4 * k -: 4];
            end
        end
        @(negedge link_clk);
        ul_valid[n] = 1'b0;
        ul_sof[n] = 1'b0;
    endtask

    logic sending_done = 1'b0;

    initial begin
        wait (configured);
        for (int n = 0; n < 4; n++) begin
            send_cells(n, CELLS);
            fork
                wait (enqueued[n] >= CELLS);
                #(20 * 128 * LINK_PERIOD);
            join_any
            disable fork;
            repeat (20) @(posedge core_clk);
        end
        sending_done = 1'b1;
    end

    // Measurement
    // Cycles are counted at the rising edge and signals read at the falling edge. The header's pop cycle
    // counts as cycle 1, and the result counts as arrived in the cycle in which the assembler's result
    // register, the source of the mask given to the queue manager with the enqueue, may take it.
    int cycle = 0;
    int worst = 0;
    int total = 0;
    int pop_cycle [4];
    int other_events [4];
    int table_accesses [4];
    logic [3:0] open = '0;

    always @(posedge core_clk) begin
        cycle++;
    end

    for (genvar u = 0; u < 4; u++) begin : g_uplink
        always @(negedge core_clk) begin
            int    figure;
            string name;
            if (open[u]) begin
                if (dut.gen_uplink[u].u_assembler.result_known === 1'b1) begin
                    figure = cycle - pop_cycle[u];
                    open[u] = 1'b0;
                    measured[u]++;
                    total++;
                    worst = figure > worst ? figure : worst;
                    name = $sformatf("uplink %0d cell %0d", u, measured[u]);
                    $display("lookup-latency: %s: %0d cycles (pop in cycle %0d)", name, figure, pop_cycle[u]);
                    if (figure > limit) begin
                        $display("lookup-latency: %s over the limit of %0d cycles", name, limit);
                    end
                    if (dut.gen_uplink[u].u_assembler.entry_mask !== MASK
                        || dut.gen_uplink[u].u_assembler.entry_error !== 1'b0) begin
                        $display("lookup-latency: %s: result mask %h error %b, expected mask %h", name,
                                 dut.gen_uplink[u].u_assembler.entry_mask, dut.gen_uplink[u].u_assembler.entry_error,
                                 MASK);
                        failures++;
                    end
                    if (other_events[u] != 0 || table_accesses[u] != 1) begin
                        $display("lookup-latency: %s: %0d other requests and %0d table accesses meanwhile", name,
                                 other_events[u], table_accesses[u]);
                        failures++;
                    end
                end
                else begin
                    if (dut.u_lookup.access === 1'b1) begin
                        table_accesses[u]++;
                    end
                    if ((dut.lookup_request & ~(4'b1 << u)) != 4'd0 || dut.table_request !== 1'b0
                        || dut.scrub_request[0] !== 1'b0 || dut.table_init_done !== 1'b1) begin
                        other_events[u]++;
                    end
                end
            end

            if (dut.fifo_pop[u] === 1'b1 && dut.fifo_data[u][33:32] === 2'b01) begin
                if (open[u]) begin
                    $display("lookup-latency: uplink %0d: header popped in cycle %0d before the last result", u, cycle);
                    failures++;
                end
                open[u] = 1'b1;
                pop_cycle[u] = cycle;
                other_events[u] = 0;
                table_accesses[u] = 0;
            end

            // The mask that reaches the queue manager must be the one measured
            if (dut.enqueue_request[u] === 1'b1 && dut.enqueue_accept[u] === 1'b1) begin
                enqueued[u]++;
                if (dut.enqueue_mask[u] !== MASK) begin
                    $display("lookup-latency: uplink %0d enqueued mask %h, expected %h", u, dut.enqueue_mask[u], MASK);
                    failures++;
                end
            end
        end
    end

    // Verdict
    task automatic report_verdict(input logic watchdog);
        if (watchdog) begin
            $display("lookup-latency: watchdog at %.1f ns, %0d of %0d measurements made", $realtime, total, EXPECTED);
            failures++;
        end
        for (int n = 0; n < 4; n++) begin
            if (measured[n] != CELLS || enqueued[n] != CELLS) begin
                $display("lookup-latency: uplink %0d: %0d measurements and %0d enqueues, %0d expected", n, measured[n],
                         enqueued[n], CELLS);
                failures++;
            end
        end
        $display("lookup-latency: worst %0d cycles in %0d measurements, limit %0d", worst, total, limit);
        if (worst > limit) begin
            $display("lookup-latency: over the limit, worst %0d cycles against %0d", worst, limit);
            failures++;
        end
        if (failures == 0 && total == EXPECTED) begin
            $display("LOOKUP-LATENCY PASS");
        end
        else begin
            $display("LOOKUP-LATENCY FAIL");
            $error("lookup latency check failed");
        end
        $finish;
    endtask

    initial begin
        fork
            begin
                wait (sending_done);
                report_verdict(1'b0);
            end
            begin
                #(WATCHDOG);
                report_verdict(1'b1);
            end
        join_any
    end

endmodule
