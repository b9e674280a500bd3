`timescale 1ns/1ps
// Lookup latency of switch_core without contention, from the header's FIFO pop to the assembler's result register
module lookup_latency_tb;

    localparam realtime WATCHDOG = 80_000.0;
    localparam int      CELLS    = 3;
    localparam int      EXPECTED = 4 * CELLS;
    localparam int      ENTRY    = 5;
    localparam int      MASK     = 'h005;
    localparam int      LABEL    = 'h155;

    logic       core_rst_n = 1'b0;
    logic       link_rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] ul_data [4] = '{4'h0, 4'h0, 4'h0, 4'h0};

    `include "chip_bench.svh"

    switch_core dut (`CHIP_PORTS);

    // Clocks and resets
    initial drive_clock(core_clk, 1.3, CORE_HIGH, CORE_LOW);
    initial drive_clock(link_clk, 2.9, LINK_PERIOD / 2, LINK_PERIOD / 2);
    initial drive_clock(ring_clk, 7.1, RING_PERIOD / 2, RING_PERIOD / 2);
    initial release_resets();

    int limit = 6;
    int failures = 0;

    initial begin
        void'($value$plusargs("limit=%d", limit));
    end

    // Ring replies
    initial begin
        wait (released);
        receive_replies();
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

    logic sending_done = 1'b0;

    initial begin
        wait (configured);
        for (int n = 0; n < 4; n++) begin
            send_cells(n, CELLS, 16'(ENTRY));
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
