`timescale 1ns/1ps
// Four-state run of the chip from power-up, for the RTL and for a netlist of cell_switch
module four_state_tb;

    localparam int CORE_CYCLES = 2200;
    localparam int OPEN_EDGE   = 3;

    logic       core_rst_n = 1'b0;
    logic       link_rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] ul_data [4];

    `include "chip_bench.svh"

    initial begin
        for (int n = 0; n < 4; n++) begin
            ul_data[n] = 4'h0;
        end
    end

    cell_switch u_chip (`CHIP_PORTS);

    // Seed and clock phases
    int unsigned seed = 1;
    realtime     core_phase;
    realtime     link_phase;
    realtime     ring_phase;
    realtime     release_time;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        process::self().srandom(seed);
        core_phase = 0.001 * $urandom_range(8000, 1);
        link_phase = 0.001 * $urandom_range(9000, 1);
        ring_phase = 0.001 * $urandom_range(39000, 1);
        $display("four-state: seed %0d, first rising edges at %.3f (core), %.3f (link), %.3f (ring) ns",
                 seed, core_phase, link_phase, ring_phase);
    end

    // Clocks
    initial begin
        #0.001;
        drive_clock(core_clk, core_phase, CORE_HIGH, CORE_LOW);
    end

    initial begin
        #0.001;
        drive_clock(link_clk, link_phase, LINK_PERIOD / 2, LINK_PERIOD / 2);
    end

    initial begin
        #0.001;
        drive_clock(ring_clk, ring_phase, RING_PERIOD / 2, RING_PERIOD / 2);
    end

    // Resets, all three together from power-up
    initial begin
        release_resets();
        release_time = $realtime;
    end

    // Unknown values at the outputs
    int      unknown_count = 0;
    int      unknown_samples [string];
    realtime first_unknown [string];
    realtime last_unknown [string];
    int      link_samples = 0;
    int      ring_samples = 0;
    realtime link_open_time;
    realtime ring_open_time;
    logic    link_open = 1'b0;
    logic    ring_open = 1'b0;
    int      valid_samples [4] = '{0, 0, 0, 0};
    logic    cells_expected = 1'b1;

    initial begin
        if ($test$plusargs("no_cells")) begin
            cells_expected = 1'b0;
        end
    end

    function automatic void check_known(input string name, input logic [3:0] value, input int width);
        logic unknown;
        unknown = 1'b0;
        for (int i = 0; i < width; i++) begin
            unknown |= $isunknown(value[i]);
        end
        if (unknown) begin
            unknown_count++;
            if (!unknown_samples.exists(name)) begin
                unknown_samples[name] = 0;
                first_unknown[name] = $realtime;
                $display("four-state: %s is %s at %.3f ns", name,
                         width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $realtime);
            end
            unknown_samples[name]++;
            last_unknown[name] = $realtime;
        end
    endfunction

    task automatic check_link_outputs();
        for (int n = 0; n < 4; n++) begin
            check_known($sformatf("ul%0d_ready", n), {3'b0, ul_ready[n]}, 1);
            check_known($sformatf("dl%0d_clk", n), {3'b0, dl_clk[n]}, 1);
            check_known($sformatf("dl%0d_valid", n), {3'b0, dl_valid[n]}, 1);
            check_known($sformatf("dl%0d_sof", n), {3'b0, dl_sof[n]}, 1);
            if (dl_valid[n] === 1'b1) begin
                check_known($sformatf("dl%0d_data", n), dl_data[n], 4);
                valid_samples[n]++;
            end
        end
        link_samples++;
    endtask

    // Each domain is checked from the third rising edge of its clock after the reset pads rise. The reset
    // synchronizer takes two edges, and the domain's registers first run at the third.
    initial begin
        wait (released);
        repeat (OPEN_EDGE) @(posedge link_clk);
        link_open = 1'b1;
        link_open_time = $realtime;
        forever begin
            #(LINK_PERIOD / 4);
            check_link_outputs();
            #(LINK_PERIOD / 2);
            check_link_outputs();
            @(posedge link_clk);
        end
    end

    initial begin
        wait (released);
        repeat (OPEN_EDGE) @(posedge ring_clk);
        ring_open = 1'b1;
        ring_open_time = $realtime;
        forever begin
            #(RING_PERIOD / 4);
            check_known("ring_out", {3'b0, ring_out}, 1);
            ring_samples++;
            #(RING_PERIOD / 2);
            check_known("ring_out", {3'b0, ring_out}, 1);
            ring_samples++;
            @(posedge ring_clk);
        end
    end

    // Ring replies
    initial begin
        wait (ring_open);
        receive_replies();
    end

    // The table write lands about 6 us after the reset, well after the control memories are initialized
    // (about 520 core cycles). Every cell then goes to beams 0 to 3, and channel n serves beam n.
    logic table_written = 1'b0;

    initial begin
        wait (released);
        repeat (5) @(posedge ring_clk);
        send_frame(4'd0, 2'b01, 10'h000, 32'h0);
        send_frame(4'd0, 2'b10, 10'h001, 32'h0000_000f);
        send_frame(4'd10, 2'b10, 10'h005, {6'd0, 10'h155, 16'h000f});
        table_written = 1'b1;
        for (int n = 0; n < 4; n++) begin
            send_frame(4'(5 + n), 2'b10, 10'h000, 32'(1 << n));
        end
        send_frame(4'd10, 2'b00, 10'h000, 32'h0);
    end

    // Uplink cells to table entry 5
    logic [3:0] ready_seen = '0;

    always @(posedge link_clk) begin
        for (int n = 0; n < 4; n++) begin
            if (ul_ready[n] === 1'b1) begin
                ready_seen[n] = 1'b1;
            end
        end
    end

    initial begin
        wait (table_written);
        fork
            send_cells(0, 3, 16'h0005);
            send_cells(1, 3, 16'h0005);
            send_cells(2, 3, 16'h0005);
            send_cells(3, 3, 16'h0005);
        join_none
    end

    // Holds at random times, not aligned to any clock
    initial begin
        wait (released);
        for (int i = 0; i < 24; i++) begin
            int n;
            n = $urandom_range(3);
            #(0.001 * $urandom_range(600000, 100000));
            dl_hold[n] = 1'b1;
            #(0.001 * $urandom_range(40000, 3000));
            dl_hold[n] = 1'b0;
        end
    end

    // Forwarded clocks must run
    int dl_clk_edges [4];

    for (genvar n = 0; n < 4; n++) begin : g_clock_count
        initial begin
            dl_clk_edges[n] = 0;
            wait (link_open);
            forever begin
                @(posedge dl_clk[n]);
                dl_clk_edges[n]++;
            end
        end
    end

    // Verdict
    initial begin
        int    failures;
        wait (released);
        #(CORE_CYCLES * 8.333);

        failures = 0;
        foreach (replies[i]) begin
            $display("four-state: ring reply %0d: node %0d status %b data %h", i + 1, replies[i][49:46], replies[i][1:0],
                     replies[i][33:2]);
        end
        if (unknown_count != 0) begin
            foreach (unknown_samples[name]) begin
                $display("four-state: %s unknown in %0d samples from %.3f to %.3f ns", name, unknown_samples[name],
                         first_unknown[name], last_unknown[name]);
            end
            failures++;
        end

        // The run must have reached every step, or a quiet chip would pass.
        if (link_samples < 2 * 1500 || ring_samples < 2 * 350) begin
            $display("four-state: too few samples (%0d link, %0d ring)", link_samples, ring_samples);
            failures++;
        end
        for (int n = 0; n < 4; n++) begin
            if (dl_clk_edges[n] < 1500) begin
                $display("four-state: dl%0d_clk rose only %0d times", n, dl_clk_edges[n]);
                failures++;
            end
            if (!ready_seen[n] || nibbles_sent[n] == 0) begin
                $display("four-state: ul%0d_ready never rose after the enable (%0d nibbles sent)", n, nibbles_sent[n]);
                failures++;
            end
        end
        if (replies.size() != 8) begin
            $display("four-state: %0d ring replies, 8 expected", replies.size());
            failures++;
        end else begin
            if (replies[0][1:0] !== 2'b01 || replies[0][33:2] !== 32'h0) begin
                $display("four-state: first reply after the ring reset is status %b data %h", replies[0][1:0], replies[0][33:2]);
                failures++;
            end
            if (replies[1][1:0] !== 2'b01 || replies[1][33:18] !== 16'h4353 || replies[1][9:2] < 8'd12 || replies[1][9:2] > 8'd17) begin
                $display("four-state: identity reads %h, status %b", replies[1][33:2], replies[1][1:0]);
                failures++;
            end
            for (int i = 2; i < 8; i++) begin
                if (replies[i][1:0] !== 2'b01) begin
                    $display("four-state: ring reply %0d has status %b", i + 1, replies[i][1:0]);
                    failures++;
                end
            end
        end

        // A stand-in queue manager never holds a cell, so no cell can leave.
        for (int n = 0; n < 4; n++) begin
            if (cells_expected && valid_samples[n] == 0) begin
                $display("four-state: no cell left on dl%0d", n);
                failures++;
            end
        end

        $display("four-state: outputs checked from %.3f ns (link) and %.3f ns (ring), reset released at %.3f ns",
                 link_open_time, ring_open_time, release_time);
        $display("four-state: %0d link and %0d ring samples, nibbles sent %0d %0d %0d %0d", link_samples, ring_samples,
                 nibbles_sent[0], nibbles_sent[1], nibbles_sent[2], nibbles_sent[3]);
        $display("four-state: samples with dlN_valid high %0d %0d %0d %0d%s", valid_samples[0], valid_samples[1],
                 valid_samples[2], valid_samples[3], cells_expected ? "" : " (no cells expected)");
        if (failures == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL");
            $error("four-state check failed");
        end
        $finish;
    end

endmodule
