// uplink_rx framing, aborts, overflow, closing and ready; channel_tx serializer with hold, reservations and resets
`timescale 1ns / 1ps

module link_tb;

    logic core_clk = 1'b0;
    logic link_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic test_mode = 1'b0;

    always #4.1665 core_clk = !core_clk;
    always #5.0 link_clk = !link_clk;
    always #20.0 ring_clk = !ring_clk;

    logic core_reset_n;
    logic link_reset_n;
    logic ring_reset_n;
    logic link_in_reset_core;
    logic ring_in_reset_core;
    logic core_in_reset_link;
    logic core_in_reset_ring;
    logic core_reset_seen_link;
    logic core_reset_echo;
    logic link_reset_echo;
    logic fifo_reset_core_n;
    logic fifo_reset_link_n;
    logic uplink_ready_reset_n;

    reset_control u_reset (
        .core_clk             (core_clk),
        .link_clk             (link_clk),
        .ring_clk             (ring_clk),
        .core_rst_n           (core_rst_n),
        .link_rst_n           (link_rst_n),
        .ring_rst_n           (ring_rst_n),
        .test_mode            (test_mode),
        .core_reset_n         (core_reset_n),
        .link_reset_n         (link_reset_n),
        .ring_reset_n         (ring_reset_n),
        .link_in_reset_core   (link_in_reset_core),
        .ring_in_reset_core   (ring_in_reset_core),
        .core_in_reset_link   (core_in_reset_link),
        .core_in_reset_ring   (core_in_reset_ring),
        .core_reset_seen_link (core_reset_seen_link),
        .core_reset_echo      (core_reset_echo),
        .link_reset_echo      (link_reset_echo),
        .fifo_reset_core_n    (fifo_reset_core_n),
        .fifo_reset_link_n    (fifo_reset_link_n),
        .uplink_ready_reset_n (uplink_ready_reset_n)
    );

    // Uplink under test
    logic        uplink_accept = 1'b1;
    logic        uplink_open = 1'b1;
    logic [3:0]  ul_data = '0;
    logic        ul_valid = 1'b0;
    logic        ul_sof = 1'b0;
    logic        ul_ready;
    logic [33:0] fifo_data;
    logic        fifo_valid;
    logic        fifo_pop = 1'b0;

    uplink_rx u_uplink (
        .link_clk           (link_clk),
        .link_reset_n       (link_reset_n),
        .fifo_reset_link_n  (fifo_reset_link_n),
        .ready_reset_n      (uplink_ready_reset_n),
        .core_in_reset_link (core_in_reset_link),
        .core_reset_seen    (core_reset_seen_link),
        .link_reset_echo    (link_reset_echo),
        .uplink_accept      (uplink_accept),
        .uplink_open        (uplink_open),
        .ul_data            (ul_data),
        .ul_valid           (ul_valid),
        .ul_sof             (ul_sof),
        .ul_ready           (ul_ready),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .fifo_reset_core_n  (fifo_reset_core_n),
        .fifo_data          (fifo_data),
        .fifo_valid         (fifo_valid),
        .fifo_pop           (fifo_pop),
        .scan_en            (1'b0)
    );

    // Channel under test
    logic        channel_reserve = 1'b0;
    logic        burst_valid = 1'b0;
    logic        burst_first = 1'b0;
    logic [63:0] burst_data = '0;
    logic [4:0]  burst_beam = '0;
    logic        channel_ready;
    logic        count_cells;
    logic        dl_hold = 1'b0;
    logic        dl_clk;
    logic [3:0]  dl_data;
    logic        dl_valid;
    logic        dl_sof;

    channel_tx u_channel (
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .fifo_reset_core_n  (fifo_reset_core_n),
        .link_in_reset_core (link_in_reset_core),
        .core_reset_echo    (core_reset_echo),
        .channel_reserve    (channel_reserve),
        .burst_valid        (burst_valid),
        .burst_first        (burst_first),
        .burst_data         (burst_data),
        .burst_beam         (burst_beam),
        .channel_ready      (channel_ready),
        .count_cells        (count_cells),
        .link_clk           (link_clk),
        .link_reset_n       (link_reset_n),
        .fifo_reset_link_n  (fifo_reset_link_n),
        .core_in_reset_link (core_in_reset_link),
        .test_mode          (test_mode),
        .scan_en            (1'b0),
        .dl_hold            (dl_hold),
        .dl_clk             (dl_clk),
        .dl_data            (dl_data),
        .dl_valid           (dl_valid),
        .dl_sof             (dl_sof)
    );

    int unsigned errors = 0;
    int unsigned epoch = 1;

    always @(negedge core_rst_n or negedge link_rst_n) begin
        epoch++;
    end

    task automatic fail(input string message);
        errors++;
        if (errors < 30) begin
            $display("%0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------
    // Uplink side: stimulus, expected cells and an assembler model

    typedef logic [31:0] cell_words_t [16];

    cell_words_t expected_cells[$];
    bit          expected_must[$];
    int unsigned cells_received = 0;
    int unsigned aborts_seen[3];
    int unsigned cuts_seen = 0;
    int unsigned cuts_expected = 0;
    int unsigned realigns_seen = 0;
    int unsigned gap_percent = 20;
    bit          assembler_pop = 1'b1;

    function automatic cell_words_t random_cell();
        cell_words_t words;
        for (int i = 0; i < 16; i++) begin
            words[i] = $urandom();
        end
        return words;
    endfunction

    task automatic expect_cell(input cell_words_t words, input bit must);
        expected_cells.push_back(words);
        expected_must.push_back(must);
    endtask

    // Nibbles change 1.5 ns after the rising edge, inside the 1.0 to 4.5 ns window of the interface
    task automatic send_nibble(input logic [3:0] nibble, input bit sof);
        while ($urandom_range(99) < gap_percent) begin
            @(posedge link_clk);
            #1.5;
            ul_valid = 1'b0;
            ul_sof = 1'b0;
            ul_data = 4'($urandom());
        end
        @(posedge link_clk);
        #1.5;
        ul_valid = 1'b1;
        ul_sof = sof;
        ul_data = nibble;
    endtask

    task automatic send_idle(input int unsigned cycles);
        repeat (cycles) begin
            @(posedge link_clk);
            #1.5;
            ul_valid = 1'b0;
            ul_sof = 1'b0;
        end
    endtask

    task automatic send_cell(input cell_words_t words, input bit with_sof, input int unsigned nibbles);
        for (int i = 0; i < int'(nibbles); i++) begin
            send_nibble(words[i / 8][31 - 4 * (i % 8) -: 4], with_sof && i == 0);
        end
    endtask

    logic [31:0] partial_words[16];
    int unsigned partial_count = 0;

    task automatic take_cell();
        cell_words_t words;
        for (int i = 0; i < 16; i++) begin
            words[i] = partial_words[i];
        end
        while (expected_cells.size() != 0 && expected_cells[0] != words) begin
            if (expected_must[0]) begin
                fail("uplink lost a cell that had to arrive");
            end
            void'(expected_cells.pop_front());
            void'(expected_must.pop_front());
        end
        if (expected_cells.size() == 0) begin
            fail($sformatf("uplink delivered a cell that was not expected (word 0 %h)", words[0]));
        end else begin
            void'(expected_cells.pop_front());
            void'(expected_must.pop_front());
            cells_received++;
        end
    endtask

    // The model drops a partial cell on link_in_reset_core or its own reset, as the assembler does. During a
    // link reset it discards the data words that it pops and counts the cut records and aborts among them.
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            partial_count = 0;
        end else if (link_in_reset_core) begin
            partial_count = 0;
            if (fifo_pop && fifo_valid && fifo_data[33]) begin
                if (fifo_data[3]) begin
                    cuts_seen++;
                end else begin
                    for (int b = 0; b < 3; b++) begin
                        if (fifo_data[b]) begin
                            aborts_seen[b]++;
                        end
                    end
                end
            end
        end else if (fifo_pop && fifo_valid) begin
            if (fifo_data[33] && fifo_data[3]) begin
                cuts_seen++;
                if (fifo_data[32] || fifo_data[31:4] != '0 || fifo_data[2:0] != '0) begin
                    fail($sformatf("cut record %h is malformed", fifo_data));
                end
                partial_count = 0;
            end else if (fifo_data[33]) begin
                for (int b = 0; b < 3; b++) begin
                    if (fifo_data[b]) begin
                        aborts_seen[b]++;
                    end
                end
                if (fifo_data[32] || fifo_data[31:3] != '0 || fifo_data[2:0] == '0) begin
                    fail($sformatf("abort word %h is malformed", fifo_data));
                end
                partial_count = 0;
            end else if (fifo_data[32]) begin
                if (partial_count != 0) begin
                    realigns_seen++;
                end
                partial_words[0] = fifo_data[31:0];
                partial_count = 1;
            end else if (partial_count == 0) begin
                fail($sformatf("uplink word %h arrived outside a cell", fifo_data));
            end else begin
                partial_words[partial_count] = fifo_data[31:0];
                partial_count++;
                if (partial_count == 16) begin
                    take_cell();
                    partial_count = 0;
                end
            end
        end
        #0.1;
        fifo_pop = assembler_pop && ($urandom_range(3) != 0);
    end

    // ulN_ready is low whenever a reset pad is low, checked on every edge and just after each assertion
    always @(posedge link_clk or negedge link_clk or posedge core_clk) begin
        if ((!link_rst_n || !core_rst_n) && ul_ready) begin
            fail("ul_ready high while a reset pad is low");
        end
    end

    always @(negedge link_rst_n or negedge core_rst_n) begin
        #0.001;
        if (ul_ready) begin
            fail("ul_ready did not fall at once with the reset pad");
        end
    end

    task automatic check_scenario(input string name, input int unsigned overflow, input int unsigned sof, input int unsigned closed);
        for (int i = 0; i < expected_cells.size(); i++) begin
            if (expected_must[i]) begin
                fail($sformatf("%s: an expected cell never arrived", name));
            end
        end
        if (aborts_seen[0] < overflow || aborts_seen[1] < sof || aborts_seen[2] < closed) begin
            fail($sformatf("%s: aborts overflow %0d sof %0d closed %0d, wanted %0d %0d %0d", name,
                           aborts_seen[0], aborts_seen[1], aborts_seen[2], overflow, sof, closed));
        end
        if ((overflow == 0 && aborts_seen[0] != 0) || (sof == 0 && aborts_seen[1] != 0) || (closed == 0 && aborts_seen[2] != 0)) begin
            fail($sformatf("%s: unexpected aborts overflow %0d sof %0d closed %0d", name, aborts_seen[0], aborts_seen[1], aborts_seen[2]));
        end
        if (cuts_seen != cuts_expected) begin
            fail($sformatf("%s: %0d cut records, wanted %0d", name, cuts_seen, cuts_expected));
        end
        $display("%s: cells %0d, aborts %0d %0d %0d, cuts %0d", name, cells_received, aborts_seen[0], aborts_seen[1],
                 aborts_seen[2], cuts_seen);
        expected_cells.delete();
        expected_must.delete();
        aborts_seen = '{0, 0, 0};
        cuts_seen = 0;
        cuts_expected = 0;
    endtask

    // A whole cell whose sof comes in the first cycle in which ul_ready shows high
    task automatic send_at_ready(input cell_words_t words);
        @(posedge ul_ready);
        #1.5;
        ul_valid = 1'b1;
        ul_sof = 1'b1;
        ul_data = words[0][31:28];
        for (int i = 1; i < 128; i++) begin
            send_nibble(words[i / 8][31 - 4 * (i % 8) -: 4], 1'b0);
        end
        gap_percent = 20;
        expect_cell(words, 1'b1);
    endtask

    task automatic drain_uplink();
        send_idle(200);
    endtask

    task automatic wait_ready();
        int unsigned cycles = 0;
        while (!ul_ready) begin
            @(posedge link_clk);
            cycles++;
            if (cycles > 1000) begin
                fail("ul_ready never rose");
                break;
            end
        end
    endtask

    task automatic uplink_tests();
        cell_words_t cell_a;
        cell_words_t cell_b;
        cell_words_t cell_c;
        int unsigned cut;
        int unsigned cycles;
        int unsigned received_before;

        // Valid nibbles before the first sof are discarded
        for (int i = 0; i < 300; i++) begin
            send_nibble(4'($urandom()), 1'b0);
        end
        send_idle(50);
        if (fifo_valid || cells_received != 0) begin
            fail("nibbles before the first sof reached the FIFO");
        end

        // Frames of one to three cells with gaps, and a frame ending on a cell boundary
        for (int frame = 0; frame < 6; frame++) begin
            for (int c = 0; c <= frame % 3; c++) begin
                cell_a = random_cell();
                expect_cell(cell_a, 1'b1);
                send_cell(cell_a, c == 0, 128);
            end
            send_idle($urandom_range(20));
        end
        drain_uplink();
        check_scenario("frames", 0, 0, 0);

        // Back to back at line rate, no gap at all
        gap_percent = 0;
        received_before = cells_received;
        for (int c = 0; c < 4; c++) begin
            cell_a = random_cell();
            expect_cell(cell_a, 1'b1);
            send_cell(cell_a, c == 0, 128);
        end
        drain_uplink();
        check_scenario("line rate", 0, 0, 0);
        gap_percent = 20;

        // sof inside a cell, at several cut points; a short last cell is the same case
        foreach (cut_points[i]) begin
            cut = cut_points[i];
            cell_a = random_cell();
            cell_b = random_cell();
            cell_c = random_cell();
            expect_cell(cell_a, 1'b1);
            expect_cell(cell_b, 1'b0);
            expect_cell(cell_c, 1'b1);
            send_cell(cell_a, 1'b1, 128);
            send_cell(cell_b, 1'b0, cut);
            send_cell(cell_c, 1'b1, 128);
            drain_uplink();
            check_scenario($sformatf("sof after %0d nibbles", cut), 0, 1, 0);
        end

        // Overflow: the assembler stops, the FIFO fills, the cell and the rest of its frame are dropped
        assembler_pop = 1'b0;
        cell_a = random_cell();
        cell_b = random_cell();
        cell_c = random_cell();
        expect_cell(cell_a, 1'b0);
        expect_cell(cell_c, 1'b1);
        send_cell(cell_a, 1'b1, 128);
        send_cell(cell_b, 1'b0, 128);
        send_idle(20);
        if (ul_ready != 1'b1) begin
            fail("ul_ready fell on a full FIFO");
        end
        assembler_pop = 1'b1;
        send_idle(50);
        send_cell(cell_c, 1'b1, 128);
        drain_uplink();
        check_scenario("overflow", 1, 0, 0);

        // Overflow with the next frame arriving while the FIFO is still full: the frame had already
        // ended at the drop, so there is no sof abort, and the new cell is dropped behind the waiting abort
        assembler_pop = 1'b0;
        cell_a = random_cell();
        cell_b = random_cell();
        cell_c = random_cell();
        expect_cell(cell_c, 1'b1);
        send_cell(cell_a, 1'b1, 100);
        send_cell(cell_b, 1'b1, 128);
        assembler_pop = 1'b1;
        send_idle(30);
        send_cell(cell_c, 1'b1, 128);
        drain_uplink();
        check_scenario("overflow then sof", 1, 0, 0);

        // Flow control: ready falls within 4 link cycles, and nibbles are still taken
        cell_a = random_cell();
        expect_cell(cell_a, 1'b1);
        fork
            send_cell(cell_a, 1'b1, 128);
            begin
                repeat (30) @(posedge core_clk);
                #0.1;
                uplink_accept = 1'b0;
                cycles = 0;
                while (ul_ready) begin
                    @(posedge link_clk);
                    #0.1;
                    cycles++;
                end
                if (cycles > 4) begin
                    fail($sformatf("ul_ready took %0d link cycles to fall", cycles));
                end
            end
        join
        cell_b = random_cell();
        expect_cell(cell_b, 1'b1);
        send_cell(cell_b, 1'b1, 16);
        send_cell(cell_b, 1'b0, 0);
        uplink_accept = 1'b1;
        for (int i = 16; i < 128; i++) begin
            send_nibble(cell_b[i / 8][31 - 4 * (i % 8) -: 4], 1'b0);
        end
        drain_uplink();
        check_scenario("flow control", 0, 0, 0);

        // Closed in mid-cell: the rest is lost, a whole frame sent while closed is lost, then reopen
        cell_a = random_cell();
        cell_b = random_cell();
        cell_c = random_cell();
        send_cell(cell_a, 1'b1, 60);
        uplink_open = 1'b0;
        uplink_accept = 1'b0;
        for (int i = 60; i < 128; i++) begin
            send_nibble(cell_a[i / 8][31 - 4 * (i % 8) -: 4], 1'b0);
        end
        send_cell(cell_b, 1'b1, 128);
        uplink_open = 1'b1;
        uplink_accept = 1'b1;

        // A sof sent in the last cycle in which ul_ready still shows low is discarded with its cell,
        // and a sof sent in the very cycle in which ul_ready first shows high is taken
        gap_percent = 0;
        @(posedge u_uplink.accept_seen);
        #1.5;
        ul_valid = 1'b1;
        ul_sof = 1'b1;
        ul_data = cell_a[0][31:28];
        for (int i = 1; i < 40; i++) begin
            send_nibble(cell_a[i / 8][31 - 4 * (i % 8) -: 4], 1'b0);
            if (i == 1 && !ul_ready) begin
                fail("ul_ready did not rise one cycle after its synchronizer");
            end
        end
        send_idle(20);
        uplink_open = 1'b0;
        uplink_accept = 1'b0;
        send_idle(20);
        uplink_open = 1'b1;
        uplink_accept = 1'b1;
        send_at_ready(cell_c);
        drain_uplink();
        check_scenario("closed", 0, 0, 1);
    endtask

    int unsigned cut_points[8] = '{1, 2, 7, 8, 9, 37, 120, 127};

    // link_rst_n falls 1 ns after the edge that samples the last nibble, and the sender goes idle
    task automatic link_reset_at_next_edge();
        @(posedge link_clk);
        #1.0;
        link_rst_n = 1'b0;
        ul_valid = 1'b0;
        ul_sof = 1'b0;
    endtask

    int unsigned cuts_at_core_reset;
    int unsigned aborts_at_core_reset;

    task automatic uplink_reset_tests();
        cell_words_t cell_a;
        cell_words_t cell_b;
        cell_words_t cell_c;

        // Link reset and core reset in mid-cell, alone and together; a sof in the first ready cycle
        for (int r = 0; r < 3; r++) begin
            cell_a = random_cell();
            cell_b = random_cell();
            send_cell(cell_a, 1'b1, 70);
            if (r != 1) link_rst_n = 1'b0;
            if (r != 0) core_rst_n = 1'b0;
            for (int i = 70; i < 128; i++) begin
                send_nibble(cell_a[i / 8][31 - 4 * (i % 8) -: 4], 1'b0);
            end
            #(640ns);
            link_rst_n = 1'b1;
            core_rst_n = 1'b1;
            gap_percent = 0;
            send_at_ready(cell_b);
            drain_uplink();
            check_scenario($sformatf("reset %s", r == 0 ? "link" : (r == 1 ? "core" : "both")), 0, 0, 0);
        end

        // A link reset after n nibbles of a cell, the nth in the capture register: the cell's first word reaches
        // the FIFO from nine nibbles on, and before that the cell is recorded by a cut record after the reset.
        // A core reset alone leaves no record.
        foreach (cut_points[c]) begin
            for (int r = 0; r < 2; r++) begin
                cell_a = random_cell();
                cell_b = random_cell();
                gap_percent = 0;
                send_cell(cell_a, 1'b1, cut_points[c]);
                @(posedge link_clk);
                #1.0;
                if (r == 0) link_rst_n = 1'b0;
                else core_rst_n = 1'b0;
                ul_valid = 1'b0;
                ul_sof = 1'b0;
                #(640ns);
                link_rst_n = 1'b1;
                core_rst_n = 1'b1;
                send_at_ready(cell_b);
                cuts_expected = (r == 0 && cut_points[c] <= 8) ? 1 : 0;
                drain_uplink();
                check_scenario($sformatf("%s reset after %0d nibbles", r == 0 ? "link" : "core", cut_points[c]), 0, 0, 0);
            end
        end

        // A sof just before the link reset ends a cell of n nibbles, all taken: two cells are cut when the first
        // has no word in the FIFO yet, one when it has
        foreach (cut_points[c]) begin
            cell_a = random_cell();
            cell_b = random_cell();
            cell_c = random_cell();
            gap_percent = 0;
            send_cell(cell_a, 1'b1, cut_points[c]);
            send_cell(cell_c, 1'b1, 1);
            link_reset_at_next_edge();
            #(640ns);
            link_rst_n = 1'b1;
            send_at_ready(cell_b);
            cuts_expected = cut_points[c] <= 7 ? 2 : 1;
            drain_uplink();
            check_scenario($sformatf("sof then link reset after %0d nibbles", cut_points[c]), 0, 0, 0);
        end

        // A core reset d link cycles after a link reset ends drops the cut record and an overflow abort still
        // owed, unless the link side had already pushed them before the core reset
        for (int d = 0; d < 12; d++) begin
            for (int owed = 0; owed < 2; owed++) begin
                cell_a = random_cell();
                cell_b = random_cell();
                gap_percent = 0;
                if (owed == 1) begin
                    assembler_pop = 1'b0;
                    send_cell(cell_a, 1'b1, 80);
                end else begin
                    send_cell(cell_a, 1'b1, 2 + d % 7);
                end
                link_reset_at_next_edge();
                assembler_pop = 1'b1;
                #(640ns);
                link_rst_n = 1'b1;
                repeat (d) @(posedge link_clk);
                #3.0;
                core_rst_n = 1'b0;
                cuts_at_core_reset = cuts_seen;
                aborts_at_core_reset = aborts_seen[0];
                #(640ns);
                core_rst_n = 1'b1;
                send_at_ready(cell_b);
                drain_uplink();
                if (cuts_seen != cuts_at_core_reset || aborts_seen[0] != aborts_at_core_reset) begin
                    fail($sformatf("core reset %0d link cycles after a link reset: %0d cut records and %0d aborts came after it",
                                   d, cuts_seen - cuts_at_core_reset, aborts_seen[0] - aborts_at_core_reset));
                end
                if (d < 3 && cuts_at_core_reset + aborts_at_core_reset != 0) begin
                    fail($sformatf("core reset %0d link cycles after a link reset: a record was pushed before it", d));
                end
                cuts_expected = cuts_seen;
                check_scenario($sformatf("core reset %0d cycles after a link reset%s", d, owed == 1 ? ", abort owed" : ""),
                               aborts_seen[0], 0, 0);
            end
        end

        // A second link reset d link cycles after the first ends, with nothing sent between them, keeps the first
        // one's records: one cut cell, or two when a sof followed its nibbles
        for (int d = 0; d < 15; d++) begin
            for (int two = 0; two < 2; two++) begin
                cell_a = random_cell();
                cell_b = random_cell();
                cell_c = random_cell();
                gap_percent = 0;
                send_cell(cell_a, 1'b1, 1 + (d + two) % 7);
                if (two == 1) begin
                    send_cell(cell_c, 1'b1, 1);
                end
                link_reset_at_next_edge();
                #(640ns);
                link_rst_n = 1'b1;
                repeat (d) @(posedge link_clk);
                #(0.5 + 0.3 * (d % 10));
                link_rst_n = 1'b0;
                #(640ns);
                link_rst_n = 1'b1;
                send_at_ready(cell_b);
                cuts_expected = 1 + two;
                drain_uplink();
                check_scenario($sformatf("second link reset %0d cycles after a link reset, %0d cut", d, 1 + two), 0, 0, 0);
            end
        end

        // A core reset inside a link reset, or one after it that a second link reset overlaps, leaves no record
        for (int d = 0; d < 4; d++) begin
            cell_a = random_cell();
            cell_b = random_cell();
            gap_percent = 0;
            send_cell(cell_a, 1'b1, 3 + d);
            link_reset_at_next_edge();
            if (d < 2) begin
                #(100ns);
                core_rst_n = 1'b0;
                #(100ns + d * 400ns);
                core_rst_n = 1'b1;
                #(640ns);
                link_rst_n = 1'b1;
            end else begin
                #(640ns);
                link_rst_n = 1'b1;
                repeat (d - 2) @(posedge link_clk);
                #2.0;
                core_rst_n = 1'b0;
                #(3ns + (d - 2) * 12ns);
                link_rst_n = 1'b0;
                #(640ns);
                core_rst_n = 1'b1;
                #(200ns);
                link_rst_n = 1'b1;
            end
            send_at_ready(cell_b);
            cuts_expected = 0;
            drain_uplink();
            check_scenario($sformatf("core reset %s, case %0d", d < 2 ? "inside a link reset" : "after a link reset, overlapped by a second",
                                     d), 0, 0, 0);
        end
    endtask


    // ------------------------------------------------------------------
    // Channel side: a matcher and read crossbar model, and a receiver

    typedef logic [63:0] burst_words_t [8];

    burst_words_t pending_cells[$];
    logic [4:0]   pending_beams[$];
    burst_words_t scheduled_cells[$];
    logic [4:0]   scheduled_beams[$];
    burst_words_t sent_cells[$];
    int unsigned  sent_epoch[$];
    int unsigned  reserved_count = 0;
    int unsigned  bursts_sent = 0;
    int unsigned  cells_counted = 0;
    int unsigned  channel_received = 0;
    int unsigned  truncated_seen = 0;
    bit           model_hold = 1'b0;

    function automatic burst_words_t random_burst();
        burst_words_t words;
        for (int i = 0; i < 8; i++) begin
            words[i] = {$urandom(), $urandom()};
        end
        return words;
    endfunction

    // Reserve whenever channel_ready allows it, one reservation per cycle
    logic link_blocked_before = 1'b0;
    int unsigned burst_word_count = 0;

    always @(posedge core_clk) begin
        if (link_blocked_before && channel_ready) begin
            fail("channel_ready high while the link side is in reset");
        end
        link_blocked_before = link_in_reset_core;
        if (channel_reserve) begin
            reserved_count++;
        end
        if (count_cells) begin
            cells_counted++;
            if (burst_word_count != 8 || burst_valid) begin
                fail("count_cells did not follow the last word of a burst");
            end
        end
        if (burst_valid) begin
            burst_word_count = burst_first ? 1 : burst_word_count + 1;
        end
        #0.1;
        channel_reserve = 1'b0;
        if (channel_ready && pending_cells.size() != 0 && !model_hold && core_reset_n) begin
            channel_reserve = 1'b1;
            scheduled_cells.push_back(pending_cells.pop_front());
            scheduled_beams.push_back(pending_beams.pop_front());
        end
    end

    // Bursts follow their reservation after 4 to 30 core cycles
    initial begin
        burst_words_t words;
        logic [4:0]   beam;
        forever begin
            @(posedge core_clk);
            if (scheduled_cells.size() != 0) begin
                repeat ($urandom_range(30, 4)) @(posedge core_clk);
                words = scheduled_cells.pop_front();
                beam = scheduled_beams.pop_front();
                words[0][63:59] = beam;
                sent_cells.push_back(words);
                sent_epoch.push_back((core_rst_n && link_rst_n) ? epoch : 0);
                bursts_sent++;
                for (int i = 0; i < 8; i++) begin
                    #0.1;
                    burst_valid = 1'b1;
                    burst_first = i == 0;
                    burst_data = (i == 0) ? {5'($urandom()), words[0][58:0]} : words[i];
                    burst_beam = (i == 0) ? beam : 5'($urandom());
                    @(posedge core_clk);
                end
                #0.1;
                burst_valid = 1'b0;
                burst_first = 1'b0;
            end
        end
    end

    // Receiver on the forwarded clock
    logic [63:0] received_words[8];
    int unsigned received_nibbles = 0;
    bit          receiving = 1'b0;
    int unsigned idle_in_run = 0;
    bit          count_idle = 1'b0;
    int unsigned last_reset_epoch = 1;

    task automatic take_channel_cell();
        burst_words_t words;
        for (int i = 0; i < 8; i++) begin
            words[i] = received_words[i];
        end
        while (sent_cells.size() != 0 && sent_cells[0] != words) begin
            if (sent_epoch[0] == epoch) begin
                fail("channel lost a cell without a reset");
            end
            void'(sent_cells.pop_front());
            void'(sent_epoch.pop_front());
        end
        if (sent_cells.size() == 0) begin
            fail($sformatf("channel sent a cell that was not expected (header %h)", words[0][63:32]));
        end else begin
            void'(sent_cells.pop_front());
            void'(sent_epoch.pop_front());
            channel_received++;
        end
    endtask

    always @(posedge dl_clk) begin
        if (dl_clk !== !link_clk) begin
            fail("dl_clk is not link_clk inverted");
        end
        if (!link_reset_n || core_in_reset_link) begin
            receiving = 1'b0;
        end
        if (count_idle && !dl_valid) begin
            idle_in_run++;
        end
        if (dl_valid) begin
            if (dl_sof) begin
                if (receiving) begin
                    truncated_seen++;
                    if (last_reset_epoch == epoch) begin
                        fail("channel cut a cell short without a reset");
                    end
                end
                receiving = 1'b1;
                received_nibbles = 0;
            end
            if (!receiving) begin
                if (last_reset_epoch == epoch) begin
                    fail("channel sent a nibble outside a cell");
                end
            end else begin
                received_words[received_nibbles / 16][63 - 4 * (received_nibbles % 16) -: 4] = dl_data;
                received_nibbles++;
                if (received_nibbles == 128) begin
                    take_channel_cell();
                    receiving = 1'b0;
                end
            end
        end
    end

    // Hold: valid is low from the third rising link edge after hold rises at the pin
    task automatic hold_pulse(input int unsigned high_ns);
        dl_hold = 1'b1;
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
            @(posedge link_clk);
        end
        #0.1;
        if (dl_valid) begin
            fail("dl_valid still high on the third link edge after dl_hold");
        end
        while (high_ns > 10) begin
            #10;
            high_ns -= 10;
            if (dl_valid) begin
                fail("dl_valid high while dl_hold is high");
            end
        end
        dl_hold = 1'b0;
    endtask

    task automatic queue_cells(input int unsigned count);
        for (int i = 0; i < int'(count); i++) begin
            pending_cells.push_back(random_burst());
            pending_beams.push_back(5'($urandom()));
        end
    endtask

    task automatic wait_channel_idle();
        int unsigned cycles = 0;
        while (pending_cells.size() != 0 || scheduled_cells.size() != 0 || sent_cells.size() != 0) begin
            @(posedge link_clk);
            cycles++;
            if (cycles > 20000) begin
                fail("channel did not finish its cells");
                break;
            end
        end
        repeat (40) @(posedge link_clk);
    endtask

    task automatic channel_tests();
        int unsigned holds_in_traffic = 0;
        int unsigned counted_before;
        int unsigned received_before;

        // Sustained: after the first cell, no idle nibble at all
        counted_before = cells_counted;
        received_before = channel_received;
        queue_cells(8);
        @(posedge dl_sof);
        count_idle = 1'b1;
        idle_in_run = 0;
        while (channel_received < received_before + 8) begin
            @(posedge dl_clk);
        end
        count_idle = 1'b0;
        if (idle_in_run != 0) begin
            fail($sformatf("channel left %0d idle nibbles between back to back cells", idle_in_run));
        end
        wait_channel_idle();
        if (cells_counted - counted_before != 8) begin
            fail($sformatf("count_cells gave %0d pulses for 8 cells", cells_counted - counted_before));
        end
        if (reserved_count != bursts_sent) begin
            fail("reservations and bursts differ");
        end
        $display("channel sustained: cells %0d, idle nibbles %0d", channel_received - received_before, idle_in_run);

        // Hold at random times, also inside cells
        received_before = channel_received;
        queue_cells(10);
        for (int i = 0; i < 25; i++) begin
            #($urandom_range(900, 20) * 1ns + $urandom_range(999) * 1ps);
            if (!dl_valid && pending_cells.size() + scheduled_cells.size() != 0) begin
                @(posedge dl_valid);
                #($urandom_range(9999) * 1ps);
            end
            holds_in_traffic += dl_valid;
            hold_pulse($urandom_range(300, 1));
        end
        if (holds_in_traffic < 15) begin
            fail($sformatf("only %0d holds came while the channel was sending", holds_in_traffic));
        end
        wait_channel_idle();
        if (channel_received - received_before != 10) begin
            fail("cells were lost across hold");
        end
        $display("channel hold: cells %0d", channel_received - received_before);
    endtask

    task automatic channel_reset_tests();
        int unsigned received_before;

        // Link reset, core reset and both in mid-cell; cells after the reset go through whole
        for (int r = 0; r < 3; r++) begin
            queue_cells(4);
            repeat (2) @(posedge dl_sof);
            repeat ($urandom_range(60, 5)) @(posedge link_clk);
            #0.3;
            if (r != 1) link_rst_n = 1'b0;
            if (r != 0) core_rst_n = 1'b0;
            last_reset_epoch = epoch;
            #(640ns);
            link_rst_n = 1'b1;
            core_rst_n = 1'b1;
            model_hold = 1'b1;
            @(posedge link_clk);
            pending_cells.delete();
            pending_beams.delete();
            model_hold = 1'b0;
            wait (scheduled_cells.size() == 0 && !burst_valid);
            received_before = channel_received;
            queue_cells(3);
            wait_channel_idle();
            if (channel_received - received_before != 3) begin
                fail($sformatf("after reset %0d only %0d of 3 cells arrived", r, channel_received - received_before));
            end
            $display("channel reset %0d: cells after it %0d, truncated so far %0d", r, channel_received - received_before, truncated_seen);
        end
    endtask

    // ------------------------------------------------------------------

    initial begin
        #2ms;
        $display("watchdog: bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #(640ns);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_ready();
        fork
            uplink_tests();
            channel_tests();
        join
        uplink_reset_tests();
        channel_reset_tests();

        // Scan output: in test_mode dl_data[0] comes from the scan input, which is tied low
        @(posedge link_clk);
        force u_channel.data_out = 4'hf;
        #1;
        if (dl_data != 4'hf) begin
            fail("dl_data does not follow its output register in operation");
        end
        test_mode = 1'b1;
        #1;
        if (dl_data != 4'he) begin
            fail("dl_data[0] is not the scan output in test_mode");
        end
        release u_channel.data_out;

        if (cells_received < 20 || channel_received < 30) begin
            fail("too few cells went through");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
