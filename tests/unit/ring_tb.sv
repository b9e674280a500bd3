// Unit bench of the register ring with its register blocks and a core-side stub.
`timescale 1ns / 1ps

module ring_tb;

    localparam int NUM_BEAMS = 16;
    localparam real RING_HALF = 20.0;
    localparam real CORE_HALF = 4.1665;
    localparam int RESET_CYCLES = 16;

    // clocks and pads
    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic link_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic ring_in = 1'b0;
    logic ring_out;

    always #(RING_HALF) ring_clk = !ring_clk;
    always #(CORE_HALF) core_clk = !core_clk;
    always #(5.0) link_clk = !link_clk;

    logic core_reset_n;
    logic link_reset_n;
    logic ring_reset_n;
    logic link_in_reset_core;
    logic ring_in_reset_core;
    logic core_in_reset_link;
    logic core_in_reset_ring;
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
        .test_mode            (1'b0),
        .core_reset_n         (core_reset_n),
        .link_reset_n         (link_reset_n),
        .ring_reset_n         (ring_reset_n),
        .link_in_reset_core   (link_in_reset_core),
        .ring_in_reset_core   (ring_in_reset_core),
        .core_in_reset_link   (core_in_reset_link),
        .core_in_reset_ring   (core_in_reset_ring),
        .core_reset_echo      (core_reset_echo),
        .link_reset_echo      (link_reset_echo),
        .fifo_reset_core_n    (fifo_reset_core_n),
        .fifo_reset_link_n    (fifo_reset_link_n),
        .uplink_ready_reset_n (uplink_ready_reset_n)
    );

    // core-side inputs
    logic [3:0]                 chip_status = '0;
    logic                       uplink_enable_clear = 1'b0;
    logic [3:0]                 uplink_enable;
    logic [23:0]                uplink_events = '0;
    logic [3:0]                 channel_count_cells = '0;
    logic [3:0][NUM_BEAMS-1:0]  channel_beam_map;
    logic [NUM_BEAMS-1:0]       beam_skip = '0;
    logic [NUM_BEAMS-1:0][10:0] beam_length;
    logic [NUM_BEAMS-1:0][9:0]  beam_limit;
    logic                       init_done = 1'b1;
    logic                       table_request;
    logic                       table_write;
    logic [8:0]                 table_index;
    logic [25:0]                table_write_data;
    logic                       table_grant = 1'b0;
    logic                       table_error = 1'b0;
    logic                       table_read_valid = 1'b0;
    logic [25:0]                table_read_data = '0;
    logic                       table_read_corrected = 1'b0;
    logic                       table_read_uncorrectable = 1'b0;
    logic                       bist_start;
    logic                       bist_running = 1'b0;
    logic                       bist_done = 1'b0;
    logic                       bist_passed = 1'b0;
    logic [11:0]                bist_failures = '0;
    logic [1:0]                 inject_memory;
    logic [31:0]                inject_flip;
    logic                       inject_armed;
    logic                       inject_used = 1'b0;
    logic [7:0]                 memory_events = '0;
    logic                       scrub_enable;
    logic [11:0]                scrub_interval;

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_length
        assign beam_length[b] = 11'(100 + 7 * b);
    end

    register_ring #(
        .NUM_BEAMS (NUM_BEAMS)
    ) dut (
        .ring_clk                 (ring_clk),
        .ring_reset_n             (ring_reset_n),
        .ring_in                  (ring_in),
        .ring_out                 (ring_out),
        .core_clk                 (core_clk),
        .core_reset_n             (core_reset_n),
        .ring_in_reset_core       (ring_in_reset_core),
        .chip_status              (chip_status),
        .uplink_enable_clear      (uplink_enable_clear),
        .uplink_enable            (uplink_enable),
        .count_cells              (uplink_events[3:0]),
        .count_partial            (uplink_events[7:4]),
        .count_empty              (uplink_events[11:8]),
        .count_uncorrectable      (uplink_events[15:12]),
        .count_pool               (uplink_events[19:16]),
        .count_limit              (uplink_events[23:20]),
        .channel_count_cells      (channel_count_cells),
        .channel_beam_map         (channel_beam_map),
        .beam_skip                (beam_skip),
        .beam_length              (beam_length),
        .beam_limit               (beam_limit),
        .init_done                (init_done),
        .table_request            (table_request),
        .table_write              (table_write),
        .table_index              (table_index),
        .table_write_data         (table_write_data),
        .table_grant              (table_grant),
        .table_error              (table_error),
        .table_read_valid         (table_read_valid),
        .table_read_data          (table_read_data),
        .table_read_corrected     (table_read_corrected),
        .table_read_uncorrectable (table_read_uncorrectable),
        .bist_start               (bist_start),
        .bist_running             (bist_running),
        .bist_done                (bist_done),
        .bist_passed              (bist_passed),
        .bist_failures            (bist_failures),
        .inject_memory            (inject_memory),
        .inject_flip              (inject_flip),
        .inject_armed             (inject_armed),
        .inject_used              (inject_used),
        .memory_corrected         (memory_events[3:0]),
        .memory_uncorrectable     (memory_events[7:4]),
        .scrub_enable             (scrub_enable),
        .scrub_interval           (scrub_interval)
    );

    // Bookkeeping
    int errors = 0;
    int checks = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("ERROR %0t ns: %s", $time, what);
        end
    endtask

    // Table stub in the place of the lookup unit
    logic [25:0] table_memory [512];
    bit          stub_ready = 1'b1;
    int          stub_delay = 0;
    bit          stub_corrected = 1'b0;
    bit          stub_uncorrectable = 1'b0;
    int          stub_grants = 0;
    int          stub_writes = 0;

    initial begin
        for (int i = 0; i < 512; i++) begin
            table_memory[i] = 26'(i * 3);
        end
    end

    initial begin
        forever begin
            @(posedge core_clk);
            #0.1;
            if (table_request) begin
                int wait_cycles;
                bit lost;
                wait_cycles = stub_delay;
                lost = 1'b0;
                while (wait_cycles > 0) begin
                    @(posedge core_clk);
                    #0.1;
                    wait_cycles--;
                    if (!table_request) begin
                        lost = 1'b1;
                        wait_cycles = 0;
                    end
                end
                if (!lost) begin
                    bit     refused;
                    bit     write;
                    logic [8:0] index;
                    refused = !stub_ready;
                    write = table_write;
                    index = table_index;
                    stub_grants++;
                    table_grant = 1'b1;
                    table_error = refused;
                    if (!refused && write) begin
                        table_memory[index] = table_write_data;
                        stub_writes++;
                    end
                    @(posedge core_clk);
                    #0.1;
                    table_grant = 1'b0;
                    table_error = 1'b0;
                    check(!table_request, "table request held after its grant");
                    if (!refused && !write) begin
                        repeat (3) @(posedge core_clk);
                        #0.1;
                        table_read_valid = 1'b1;
                        table_read_data = table_memory[index];
                        table_read_corrected = stub_corrected;
                        table_read_uncorrectable = stub_uncorrectable;
                        @(posedge core_clk);
                        #0.1;
                        table_read_valid = 1'b0;
                        table_read_data = '0;
                        table_read_corrected = 1'b0;
                        table_read_uncorrectable = 1'b0;
                    end
                end
            end
        end
    end

    // BIST start pulses
    int starts = 0;

    always @(posedge core_clk) begin
        if (bist_start) begin
            starts++;
        end
    end

    // ring_out is 0 while the ring is in reset, and never unknown once the power-up reset is over
    bit powered = 1'b0;

    always @(posedge ring_clk) begin
        #1;
        if (!ring_reset_n) begin
            check(ring_out === 1'b0, "ring_out high while the ring is in reset");
        end
        if (powered) begin
            check(!$isunknown(ring_out), "ring_out unknown");
            check(!$isunknown(table_request), "table_request unknown");
        end
    end

    // Ring host
    localparam int FRAME_BITS = 51;
    localparam int RING_DELAY = 13;

    bit host_aborted;

    // Send one frame and collect what comes back. The host gives up the frame, and
    // keeps ring_in low, once ring_rst_n is asserted.
    task automatic frame(input logic [3:0] node, input logic [1:0] op, input logic [9:0] address,
                         input logic [31:0] data, output logic [1:0] status, output logic [31:0] reply);
        logic [FRAME_BITS-1:0] sent;
        logic [FRAME_BITS-1:0] seen;
        sent = {1'b1, node, op, address, data, 2'b00};
        seen = '0;
        host_aborted = 1'b0;
        for (int slot = 0; slot < FRAME_BITS + RING_DELAY + 1; slot++) begin
            @(posedge ring_clk);
            #1;
            if (!ring_rst_n) begin
                host_aborted = 1'b1;
            end
            if (slot >= RING_DELAY && slot < RING_DELAY + FRAME_BITS) begin
                seen[FRAME_BITS - 1 - (slot - RING_DELAY)] = ring_out;
            end
            if (slot < FRAME_BITS && !host_aborted) begin
                ring_in = sent[FRAME_BITS - 1 - slot];
            end else begin
                ring_in = 1'b0;
            end
        end
        status = seen[1:0];
        reply = seen[33:2];
        if (!host_aborted) begin
            check(seen[50:34] == sent[50:34], $sformatf("node %0d: header not passed unchanged (%h)", node, seen[50:34]));
        end
    endtask

    logic [1:0]  last_status;
    logic [31:0] last_reply;

    // An access and the frame after it, which brings its result back.
    task automatic access(input logic [3:0] node, input logic [1:0] op, input logic [9:0] address,
                          input logic [31:0] data, output logic [1:0] status, output logic [31:0] reply);
        logic [1:0]  first_status;
        logic [31:0] first_reply;
        frame(node, op, address, data, first_status, first_reply);
        check(first_status == 2'b01 || first_status == 2'b11, $sformatf("node %0d: operation not taken (status %b)", node, first_status));
        frame(node, 2'b00, 10'd0, 32'd0, status, reply);
    endtask

    task automatic ring_write(input logic [3:0] node, input logic [9:0] address, input logic [31:0] data);
        logic [1:0]  status;
        logic [31:0] reply;
        access(node, 2'b10, address, data, status, reply);
        check(status == 2'b01 && reply == 32'd0, $sformatf("write node %0d address %h: status %b data %h", node, address, status, reply));
    endtask

    task automatic ring_read(input logic [3:0] node, input logic [9:0] address, output logic [31:0] value);
        logic [1:0] status;
        access(node, 2'b01, address, 32'hDEAD_BEEF, status, value);
        check(status == 2'b01, $sformatf("read node %0d address %h: status %b", node, address, status));
    endtask

    task automatic expect_read(input logic [3:0] node, input logic [9:0] address, input logic [31:0] expected);
        logic [31:0] value;
        ring_read(node, address, value);
        check(value == expected, $sformatf("read node %0d address %h: %h, expected %h", node, address, value, expected));
    endtask

    // one-cycle core events
    task automatic pulse_uplink(input int counter, input int uplink, input int times);
        repeat (times) begin
            @(posedge core_clk);
            #0.1;
            uplink_events[4 * counter + uplink] = 1'b1;
            @(posedge core_clk);
            #0.1;
            uplink_events[4 * counter + uplink] = 1'b0;
        end
    endtask

    task automatic pulse_channel(input int channel, input int times);
        repeat (times) begin
            @(posedge core_clk);
            #0.1;
            channel_count_cells[channel] = 1'b1;
            @(posedge core_clk);
            #0.1;
            channel_count_cells[channel] = 1'b0;
        end
    endtask

    task automatic pulse_skip(input int beam, input int times);
        repeat (times) begin
            @(posedge core_clk);
            #0.1;
            beam_skip[beam] = 1'b1;
            @(posedge core_clk);
            #0.1;
            beam_skip[beam] = 1'b0;
        end
    endtask

    task automatic pulse_memory(input int index, input int times);
        repeat (times) begin
            @(posedge core_clk);
            #0.1;
            memory_events[index] = 1'b1;
            @(posedge core_clk);
            #0.1;
            memory_events[index] = 1'b0;
        end
    endtask

    task automatic ring_cycles(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    // Register tests of every node
    task automatic test_registers();
        logic [31:0] value;
        logic [1:0]  status;

        $display("registers of every node");

        // node 0
        expect_read(4'd0, 10'h000, {16'h4353, 8'd0, 8'(NUM_BEAMS)});
        ring_write(4'd0, 10'h001, 32'hFFFF_FFFA);
        check(uplink_enable == 4'hA, "uplink enable not driven");
        expect_read(4'd0, 10'h001, 32'h0000_000A);
        chip_status = 4'b0010;
        expect_read(4'd0, 10'h002, 32'h2);
        @(posedge core_clk);
        #0.1;
        chip_status = 4'b0101;
        @(posedge core_clk);
        #0.1;
        chip_status = 4'b1001;
        @(posedge core_clk);
        #0.1;
        chip_status = 4'b0001;
        expect_read(4'd0, 10'h002, 32'hD);
        ring_write(4'd0, 10'h002, 32'h4);
        expect_read(4'd0, 10'h002, 32'h9);
        ring_write(4'd0, 10'h002, 32'hFFFF_FFFF);
        expect_read(4'd0, 10'h002, 32'h1);
        @(posedge core_clk);
        #0.1;
        uplink_enable_clear = 1'b1;
        @(posedge core_clk);
        #0.1;
        uplink_enable_clear = 1'b0;
        expect_read(4'd0, 10'h001, 32'h0);
        expect_read(4'd0, 10'h3FF, 32'h0);
        ring_write(4'd0, 10'h000, 32'h1234_5678);
        expect_read(4'd0, 10'h000, {16'h4353, 8'd0, 8'(NUM_BEAMS)});

        // nodes 1 to 4
        for (int u = 0; u < 4; u++) begin
            for (int c = 0; c < 6; c++) begin
                pulse_uplink(c, u, 1 + c + 3 * u);
            end
            for (int c = 0; c < 6; c++) begin
                expect_read(4'(1 + u), 10'(c), 32'(1 + c + 3 * u));
            end
            ring_write(4'(1 + u), 10'h002, 32'h0);
            expect_read(4'(1 + u), 10'h002, 32'h0);
            expect_read(4'(1 + u), 10'h003, 32'(4 + 3 * u));
            expect_read(4'(1 + u), 10'h006, 32'h0);
        end

        // nodes 5 to 8
        for (int c = 0; c < 4; c++) begin
            ring_write(4'(5 + c), 10'h000, 32'(16'h1111 * (c + 1)) | 32'hFFFF_0000);
            check(channel_beam_map[c] == 16'(16'h1111 * (c + 1)), $sformatf("beam map of channel %0d not driven", c));
            expect_read(4'(5 + c), 10'h000, 32'(16'h1111 * (c + 1)));
            pulse_channel(c, 5 + c);
            expect_read(4'(5 + c), 10'h001, 32'(5 + c));
            ring_write(4'(5 + c), 10'h001, 32'h5555);
            expect_read(4'(5 + c), 10'h001, 32'h0);
            expect_read(4'(5 + c), 10'h000, 32'(16'h1111 * (c + 1)));
        end

        // node 9
        expect_read(4'd9, 10'h003, 32'd64);
        ring_write(4'd9, 10'h003, 32'd1000);
        check(beam_limit[3] == 10'd1000, "beam limit 3 not driven");
        check(beam_limit[4] == 10'd64, "beam limit 4 not at its reset value");
        expect_read(4'd9, 10'h003, 32'd1000);
        expect_read(4'd9, 10'h004, 32'd64);
        expect_read(4'd9, 10'h045, 32'(100 + 7 * 5));
        pulse_skip(7, 9);
        expect_read(4'd9, 10'h087, 32'd9);
        ring_write(4'd9, 10'h087, 32'd0);
        expect_read(4'd9, 10'h087, 32'd0);
        expect_read(4'd9, 10'h010, 32'd0);
        expect_read(4'd9, 10'h0C0, 32'd0);

        // node 10
        ring_write(4'd10, 10'h005, 32'hFC00_0000 | 32'h2AB_CDEF);
        check(table_memory[5] == 26'h2AB_CDEF, "table write not forwarded");
        expect_read(4'd10, 10'h005, 32'h2AB_CDEF);
        expect_read(4'd10, 10'h1FF, 32'(511 * 3));
        stub_corrected = 1'b1;
        expect_read(4'd10, 10'h007, 32'h4000_0000 | 32'(7 * 3));
        stub_corrected = 1'b0;
        stub_uncorrectable = 1'b1;
        expect_read(4'd10, 10'h008, 32'h8000_0000 | 32'(8 * 3));
        stub_uncorrectable = 1'b0;
        begin
            int grants;
            grants = stub_grants;
            expect_read(4'd10, 10'h200, 32'h0);
            ring_write(4'd10, 10'h3FF, 32'h1);
            check(stub_grants == grants, "unlisted table address reached the lookup unit");
        end
        init_done = 1'b0;
        access(4'd10, 2'b01, 10'h005, 32'h0, status, value);
        check(status == 2'b11 && value == 32'h0, $sformatf("table read before initialization: status %b data %h", status, value));
        init_done = 1'b1;
        stub_ready = 1'b0;
        access(4'd10, 2'b10, 10'h006, 32'h155, status, value);
        check(status == 2'b11 && value == 32'h0, $sformatf("refused table write: status %b data %h", status, value));
        check(table_memory[6] == 26'd18, "refused table write changed the entry");
        stub_ready = 1'b1;
        expect_read(4'd10, 10'h006, 32'd18);

        // node 11
        begin
            int starts_before;
            starts_before = starts;
            ring_write(4'd11, 10'h000, 32'h0);
            check(starts == starts_before, "BIST started by a write of 0");
            ring_write(4'd11, 10'h000, 32'h1);
            check(starts == starts_before + 1, "BIST start not pulsed once");
            ring_write(4'd11, 10'h001, 32'h1);
            check(starts == starts_before + 1, "BIST started by a write to the status");
        end
        bist_running = 1'b1;
        expect_read(4'd11, 10'h001, 32'h1);
        bist_running = 1'b0;
        bist_done = 1'b1;
        bist_passed = 1'b1;
        expect_read(4'd11, 10'h001, 32'h6);
        bist_failures = 12'hA05;
        expect_read(4'd11, 10'h002, 32'hA05);
        expect_read(4'd11, 10'h000, 32'h0);

        // node 12
        expect_read(4'd12, 10'h009, 32'h0000_0401);
        check(scrub_enable && scrub_interval == 12'd64, "scrub settings not at their reset values");
        ring_write(4'd12, 10'h009, 32'hFFFF_1230);
        check(!scrub_enable && scrub_interval == 12'h123, "scrub settings not driven");
        expect_read(4'd12, 10'h009, 32'h0000_1230);
        ring_write(4'd12, 10'h000, 32'hFFFF_FFFF);
        expect_read(4'd12, 10'h000, 32'h811F_1F03);
        check(inject_armed && inject_memory == 2'd3 && inject_flip == 32'h8000_0000, "two-bit injection on bit 31 not driven");
        ring_write(4'd12, 10'h000, 32'h8104_0A02);
        check(inject_armed && inject_memory == 2'd2 && inject_flip == 32'h0000_0410, "injection of bits 10 and 4 not driven");
        ring_write(4'd12, 10'h000, 32'h8004_0A01);
        check(inject_flip == 32'h0000_0400, "single-bit injection not driven");
        @(posedge core_clk);
        #0.1;
        inject_used = 1'b1;
        @(posedge core_clk);
        #0.1;
        inject_used = 1'b0;
        check(!inject_armed, "injection still armed after its use");
        expect_read(4'd12, 10'h000, 32'h0004_0A01);
        for (int m = 0; m < 8; m++) begin
            pulse_memory(m, 2 + m);
        end
        for (int m = 0; m < 8; m++) begin
            expect_read(4'd12, 10'(1 + m), 32'(2 + m));
        end
        ring_write(4'd12, 10'h006, 32'h0);
        expect_read(4'd12, 10'h006, 32'h0);
        expect_read(4'd12, 10'h007, 32'd8);
        expect_read(4'd12, 10'h00A, 32'h0);
    endtask

    // Frame-level rules
    task automatic test_frames();
        logic [1:0]  status;
        logic [31:0] value;

        $display("frame rules");

        // nodes that nobody serves pass the frame unchanged
        for (int node = 13; node < 16; node++) begin
            frame(4'(node), 2'b10, 10'h001, 32'hCAFE_F00D, status, value);
            check(status == 2'b00 && value == 32'hCAFE_F00D, $sformatf("node %0d: status %b data %h", node, status, value));
        end

        // a repeated no-operation frame returns the same result, and op 11 is no operation
        ring_write(4'd9, 10'h001, 32'd77);
        access(4'd9, 2'b01, 10'h001, 32'h0, status, value);
        check(status == 2'b01 && value == 32'd77, "read of limit 1");
        frame(4'd9, 2'b11, 10'h001, 32'd5, status, value);
        check(status == 2'b01 && value == 32'd77, "result not kept for a second no-operation frame");
        expect_read(4'd9, 10'h001, 32'd77);

        // frames sent back to back, one idle bit apart, to two nodes
        begin
            logic [102:0] sent;
            logic [102:0] seen;
            sent = {1'b1, 4'd9, 2'b01, 10'h001, 32'h0, 2'b00, 1'b0, 1'b1, 4'd1, 2'b00, 10'h000, 32'h1234_5678, 2'b00};
            seen = '0;
            for (int slot = 0; slot < 103 + RING_DELAY; slot++) begin
                @(posedge ring_clk);
                #1;
                if (slot >= RING_DELAY) begin
                    seen[102 - (slot - RING_DELAY)] = ring_out;
                end
                ring_in = slot < 103 ? sent[102 - slot] : 1'b0;
            end
            check(seen[102:52] == {1'b1, 4'd9, 2'b01, 10'h001, 32'd77, 2'b01}, "first of two frames");
            check(seen[51] == 1'b0 && seen[50:0] == {1'b1, 4'd1, 2'b00, 10'h000, 32'h0, 2'b01}, "second of two frames");
            frame(4'd9, 2'b00, 10'h000, 32'h0, status, value);
            check(status == 2'b01 && value == 32'd77, "result of the first of two frames");
        end

        // busy: the lookup unit holds its grant back for a long time
        stub_delay = 3000;
        frame(4'd10, 2'b01, 10'h00A, 32'h0, status, value);
        check(status == 2'b01, "slow table read not taken");
        frame(4'd10, 2'b10, 10'h00A, 32'h3, status, value);
        check(status == 2'b10 && value == 32'h0, $sformatf("busy node: status %b data %h", status, value));
        frame(4'd10, 2'b00, 10'h000, 32'h0, status, value);
        check(status == 2'b10 && value == 32'h0, "busy node, second frame");
        wait (table_read_valid);
        stub_delay = 0;
        ring_cycles(4);
        frame(4'd10, 2'b00, 10'h000, 32'h0, status, value);
        check(status == 2'b01 && value == 32'(10 * 3), $sformatf("slow table read: status %b data %h", status, value));
        check(table_memory[10] == 26'd30, "write sent to a busy node was not dropped");
        frame(4'd10, 2'b00, 10'h000, 32'h0, status, value);
        check(status == 2'b01 && value == 32'(10 * 3), "slow table read, repeated");
    endtask

    // core_rst_n asserted at every phase of a read and of a write
    task automatic test_core_reset();
        logic [1:0]  status;
        logic [31:0] value;
        int          refused;
        int          completed;

        $display("core reset at every phase of a handshake");
        refused = 0;
        completed = 0;

        // Node 9 takes the frame on the rising edge of slot 60, counted from the start.
        for (int step = 0; step < 120; step++) begin
            real  offset;
            logic write;
            write = step % 2 == 1;
            offset = (54.0 + 0.3 * (step / 2)) * 2.0 * RING_HALF + 3.0;
            ring_write(4'd9, 10'h000, 32'd300 + 32'(step));
            fork
                begin
                    #(offset);
                    core_rst_n = 1'b0;
                    ring_cycles(RESET_CYCLES);
                    #3;
                    core_rst_n = 1'b1;
                end
            join_none
            frame(4'd9, write ? 2'b10 : 2'b01, 10'h000, 32'd5, status, value);
            check(status == 2'b01, "frame before the core reset");
            ring_cycles(RESET_CYCLES + 4);
            frame(4'd9, 2'b00, 10'h000, 32'h0, status, value);
            if (status == 2'b11) begin
                refused++;
                check(value == 32'h0, "error status with data");
            end else begin
                completed++;
                check(status == 2'b01 && value == (write ? 32'd0 : 32'd300 + 32'(step)),
                      $sformatf("core reset at %0.1f ns: status %b data %h", offset, status, value));
            end
            if (offset < 57.0 * 2.0 * RING_HALF) begin
                check(status == 2'b11, $sformatf("core reset at %0.1f ns before the access: status %b", offset, status));
            end
            if (offset > 66.0 * 2.0 * RING_HALF) begin
                check(status == 2'b01, $sformatf("core reset at %0.1f ns after the access: status %b", offset, status));
            end
            expect_read(4'd9, 10'h000, 32'd64);
        end
        $display("  %0d handshakes refused, %0d completed", refused, completed);
        check(refused > 10 && completed > 10, $sformatf("core reset sweep did not cover both outcomes (%0d, %0d)", refused, completed));

        // frames sent while the core is held in reset fail, and the first frame after it works
        core_rst_n = 1'b0;
        ring_cycles(4);
        access(4'd0, 2'b01, 10'h000, 32'h0, status, value);
        check(status == 2'b11 && value == 32'h0, $sformatf("read during core reset: status %b data %h", status, value));
        core_rst_n = 1'b1;
        ring_write(4'd9, 10'h002, 32'd123);
        expect_read(4'd9, 10'h002, 32'd123);

        // core reset while the table port waits for its grant
        stub_delay = 200;
        frame(4'd10, 2'b01, 10'h001, 32'h0, status, value);
        ring_cycles(6);
        core_rst_n = 1'b0;
        ring_cycles(RESET_CYCLES);
        core_rst_n = 1'b1;
        ring_cycles(8);
        stub_delay = 0;
        frame(4'd10, 2'b00, 10'h000, 32'h0, status, value);
        check(status == 2'b11 && value == 32'h0, $sformatf("table read cut by a core reset: status %b data %h", status, value));
        expect_read(4'd10, 10'h001, 32'd3);
    endtask

    // ring_rst_n asserted in each cycle of a write frame and of a read frame
    task automatic test_ring_reset();
        logic [1:0]  status;
        logic [31:0] value;
        int          old_seen;
        int          new_seen;

        $display("ring reset in each cycle of a frame");
        old_seen = 0;
        new_seen = 0;
        ring_write(4'd0, 10'h001, 32'h5);
        ring_write(4'd9, 10'h000, 32'd444);
        ring_write(4'd9, 10'h001, 32'd77);
        ring_write(4'd9, 10'h003, 32'd333);

        for (int slot = 0; slot < FRAME_BITS + RING_DELAY + 4; slot++) begin
            logic write;
            int   starts_before;
            for (int pass = 0; pass < 3; pass++) begin
                write = pass != 1;
                // A lone write frame leaves the held fields of a BIST start behind it,
                // so a repeated request would show as a second start.
                if (pass == 2) begin
                    frame(4'd11, 2'b10, 10'h000, 32'h1, status, value);
                    ring_cycles(8);
                end else begin
                    ring_write(4'd9, 10'h002, 32'd200);
                end
                starts_before = starts;
                fork
                    begin
                        ring_cycles(slot + 1);
                        #(5.0 + 3.0 * (slot % 7));
                        ring_rst_n = 1'b0;
                    end
                join_none
                if (pass == 2) begin
                    frame(4'd11, 2'b10, 10'h000, 32'h1, status, value);
                end else begin
                    frame(4'd9, write ? 2'b10 : 2'b01, 10'h002, 32'd201, status, value);
                end
                wait (!ring_rst_n);
                ring_cycles(RESET_CYCLES);
                #7;
                ring_rst_n = 1'b1;

                // The nodes leave reset on the second rising edge after the release, so the
                // start bit below is the first one that they can take.
                ring_cycles(1);

                // the first frame after the reset gets the reset result
                frame(pass == 2 ? 4'd11 : 4'd9, 2'b00, 10'h000, 32'h0, status, value);
                check(status == 2'b01 && value == 32'h0, $sformatf("first frame after ring reset at slot %0d: status %b data %h", slot, status, value));
                if (pass == 2) begin
                    // node 11 takes the frame on the rising edge of slot 62
                    check(starts - starts_before <= 1, $sformatf("ring reset at slot %0d repeated the BIST start", slot));
                    if (slot < 62) begin
                        check(starts == starts_before, $sformatf("ring reset at slot %0d before the frame ended started the BIST", slot));
                    end
                    if (slot > 62) begin
                        check(starts == starts_before + 1, $sformatf("ring reset at slot %0d after the frame ended lost the BIST start", slot));
                    end
                end else begin
                    ring_read(4'd9, 10'h002, value);
                    check(starts == starts_before, "ring reset started the BIST");
                end
                if (pass == 0) begin
                    if (value == 32'd200) begin
                        old_seen++;
                    end else begin
                        new_seen++;
                    end
                    check(value == 32'd200 || value == 32'd201, $sformatf("ring reset at slot %0d: limit %0d", slot, value));
                    if (slot < 60) begin
                        check(value == 32'd200, $sformatf("ring reset at slot %0d before the frame ended: limit %0d", slot, value));
                    end
                    if (slot > 60) begin
                        check(value == 32'd201, $sformatf("ring reset at slot %0d after the frame ended: limit %0d", slot, value));
                    end
                end
                if (pass == 1) begin
                    check(value == 32'd200, $sformatf("read cut by ring reset at slot %0d changed the limit", slot));
                end
            end
        end
        $display("  %0d cut writes dropped, %0d completed", old_seen, new_seen);
        check(old_seen > 0 && new_seen > 0, "ring reset sweep did not cover both outcomes");
        expect_read(4'd0, 10'h001, 32'h5);
        expect_read(4'd9, 10'h000, 32'd444);
        expect_read(4'd9, 10'h001, 32'd77);
        expect_read(4'd9, 10'h003, 32'd333);

        // a whole frame sent during the reset is not taken
        ring_rst_n = 1'b0;
        ring_cycles(2);
        begin
            logic [FRAME_BITS-1:0] sent;
            sent = {1'b1, 4'd9, 2'b10, 10'h003, 32'd1, 2'b00};
            for (int slot = 0; slot < FRAME_BITS; slot++) begin
                @(posedge ring_clk);
                #1;
                ring_in = sent[FRAME_BITS - 1 - slot];
            end
            @(posedge ring_clk);
            #1;
            ring_in = 1'b0;
        end
        ring_cycles(RESET_CYCLES);
        ring_rst_n = 1'b1;
        ring_cycles(2);
        expect_read(4'd9, 10'h003, 32'd333);

        // both resets together
        ring_rst_n = 1'b0;
        core_rst_n = 1'b0;
        ring_cycles(RESET_CYCLES);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        ring_cycles(2);
        frame(4'd9, 2'b00, 10'h000, 32'h0, status, value);
        check(status == 2'b01 && value == 32'h0, "first frame after both resets");
        expect_read(4'd9, 10'h003, 32'd64);
    endtask

    // Watchdog
    initial begin
        #(40ms);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        logic [1:0]  status;
        logic [31:0] value;

        // power-up: all three resets together
        ring_cycles(RESET_CYCLES);
        #3;
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_cycles(3);
        powered = 1'b1;

        $display("first reply of every node after reset");
        for (int node = 0; node < 13; node++) begin
            frame(4'(node), 2'b00, 10'h000, 32'hFFFF_FFFF, status, value);
            check(status == 2'b01 && value == 32'h0, $sformatf("node %0d first reply: status %b data %h", node, status, value));
        end

        test_registers();
        test_frames();
        test_core_reset();
        test_ring_reset();

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
