`timescale 1ns/1ps
// Four-state run of the chip from power-up, for the RTL and for a netlist of cell_switch
module four_state_tb;

    localparam realtime CORE_HIGH    = 4.167;
    localparam realtime CORE_LOW     = 4.166;
    localparam realtime LINK_PERIOD  = 10.0;
    localparam realtime RING_PERIOD  = 40.0;
    localparam realtime RESET_LENGTH = 640.0;
    localparam int      CORE_CYCLES  = 2200;
    localparam int      OPEN_EDGE    = 3;

    logic       core_clk = 1'b0;
    logic       link_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic       link_rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic       ring_in = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] ul_data [4];
    logic [3:0] ul_valid = '0;
    logic [3:0] ul_sof = '0;
    logic [3:0] dl_hold = '0;
    wire        ring_out;
    wire  [3:0] ul_ready;
    wire  [3:0] dl_clk;
    wire  [3:0] dl_data [4];
    wire  [3:0] dl_valid;
    wire  [3:0] dl_sof;

    initial begin
        for (int n = 0; n < 4; n++) begin
            ul_data[n] = 4'h0;
        end
    end

    cell_switch u_chip (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .link_clk   (link_clk),
        .link_rst_n (link_rst_n),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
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
        .dl0_hold   (dl_hold[0]),
        .dl1_clk    (dl_clk[1]),
        .dl1_data   (dl_data[1]),
        .dl1_valid  (dl_valid[1]),
        .dl1_sof    (dl_sof[1]),
        .dl1_hold   (dl_hold[1]),
        .dl2_clk    (dl_clk[2]),
        .dl2_data   (dl_data[2]),
        .dl2_valid  (dl_valid[2]),
        .dl2_sof    (dl_sof[2]),
        .dl2_hold   (dl_hold[2]),
        .dl3_clk    (dl_clk[3]),
        .dl3_data   (dl_data[3]),
        .dl3_valid  (dl_valid[3]),
        .dl3_sof    (dl_sof[3]),
        .dl3_hold   (dl_hold[3])
    );

    // Seed and clock phases
    int unsigned seed = 1;
    realtime     core_phase;
    realtime     link_phase;
    realtime     ring_phase;
    logic        released = 1'b0;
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
        #(core_phase);
        forever begin
            core_clk = 1'b1;
            #(CORE_HIGH);
            core_clk = 1'b0;
            #(CORE_LOW);
        end
    end

    initial begin
        #0.001;
        #(link_phase);
        forever begin
            link_clk = 1'b1;
            #(LINK_PERIOD / 2);
            link_clk = 1'b0;
            #(LINK_PERIOD / 2);
        end
    end

    initial begin
        #0.001;
        #(ring_phase);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2);
        end
    end

    // Resets, all three together from power-up
    initial begin
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        released = 1'b1;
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
        wait (ring_open);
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

    // Uplink cells, each a frame of its own to table entry 5
    int          nibbles_sent [4];
    logic [3:0]  ready_seen = '0;

    always @(posedge link_clk) begin
        for (int n = 0; n < 4; n++) begin
            if (ul_ready[n] === 1'b1) begin
                ready_seen[n] = 1'b1;
            end
        end
    end

    task automatic send_cells(input int n, input int cells);
        logic [511:0] cell_bits;
        for (int c = 0; c < cells; c++) begin
            for (int w = 0; w < 16; w++) begin
                cell_bits[511 - 32 * w -: 32] = $urandom();
            end
            cell_bits[511 -: 32] = {5'd0, 11'($urandom()), 16'h0005};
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
                nibbles_sent[n]++;
            end
        end
        @(negedge link_clk);
        ul_valid[n] = 1'b0;
        ul_sof[n] = 1'b0;
    endtask

    initial begin
        for (int n = 0; n < 4; n++) begin
            nibbles_sent[n] = 0;
        end
        wait (table_written);
        fork
            send_cells(0, 3);
            send_cells(1, 3);
            send_cells(2, 3);
            send_cells(3, 3);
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
