// Both link FIFO shapes under random clocks and random resets, with reset_control in front
`timescale 1ns / 1ps

module cdc_fifo_tb;

    localparam int PHASES = 48;

    logic core_clk = 1'b0;
    logic link_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    real  core_half = 4.1665;
    real  link_half = 5.0;

    always #(core_half) core_clk = !core_clk;
    always #(link_half) link_clk = !link_clk;
    always #20.0 ring_clk = !ring_clk;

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

    // Uplink shape: link writes, core reads
    logic        up_push;
    logic [33:0] up_write_data;
    logic [3:0]  up_space;
    logic        up_pop;
    logic [33:0] up_read_data;
    logic        up_valid;
    logic        up_write_run;
    logic        up_read_run;

    assign up_write_run = link_reset_n && !core_in_reset_link && !link_reset_echo;
    assign up_read_run = core_reset_n && !link_in_reset_core;

    cdc_fifo #(
        .WIDTH (34),
        .DEPTH (8)
    ) u_up (
        .write_clk     (link_clk),
        .write_clear_n (fifo_reset_link_n),
        .write_reset_n (link_reset_n),
        .write_block   (core_in_reset_link || link_reset_echo),
        .write_push    (up_push),
        .write_data    (up_write_data),
        .write_space   (up_space),
        .read_clk      (core_clk),
        .read_clear_n  (fifo_reset_core_n),
        .read_reset_n  (core_reset_n),
        .read_block    (link_in_reset_core),
        .read_pop      (up_pop),
        .read_data     (up_read_data),
        .read_valid    (up_valid),
        .scan_en       (1'b0)
    );

    // Channel shape: core writes, link reads
    logic        down_push;
    logic [64:0] down_write_data;
    logic [3:0]  down_space;
    logic        down_pop;
    logic [64:0] down_read_data;
    logic        down_valid;
    logic        down_write_run;
    logic        down_read_run;

    assign down_write_run = core_reset_n && !link_in_reset_core && !core_reset_echo;
    assign down_read_run = link_reset_n && !core_in_reset_link;

    cdc_fifo #(
        .WIDTH (65),
        .DEPTH (12)
    ) u_down (
        .write_clk     (core_clk),
        .write_clear_n (fifo_reset_core_n),
        .write_reset_n (core_reset_n),
        .write_block   (link_in_reset_core || core_reset_echo),
        .write_push    (down_push),
        .write_data    (down_write_data),
        .write_space   (down_space),
        .read_clk      (link_clk),
        .read_clear_n  (fifo_reset_link_n),
        .read_reset_n  (link_reset_n),
        .read_block    (core_in_reset_link),
        .read_pop      (down_pop),
        .read_data     (down_read_data),
        .read_valid    (down_valid),
        .scan_en       (1'b0)
    );

    // Scoreboards: sequence number and the reset count when it was pushed. A word pushed while a reset
    // pad is low may be lost too, because the writer learns of the far reset a synchronizer later.
    int unsigned up_sent_seq[$];
    int unsigned up_sent_epoch[$];
    realtime     up_sent_time[$];
    realtime     up_last_flush = 0;
    int unsigned down_sent_seq[$];
    int unsigned down_sent_epoch[$];
    realtime     down_sent_time[$];
    realtime     down_last_flush = 0;
    int unsigned up_next_seq = 1;
    int unsigned down_next_seq = 1;
    int unsigned up_received = 0;
    int unsigned down_received = 0;
    int unsigned up_lost = 0;
    int unsigned down_lost = 0;
    int unsigned up_full_seen = 0;
    int unsigned down_full_seen = 0;
    int unsigned poison_sent = 0;
    int unsigned epoch = 1;
    int unsigned errors = 0;
    int unsigned push_percent = 50;
    int unsigned pop_percent = 50;
    bit          traffic = 1'b0;

    always @(negedge core_rst_n or negedge link_rst_n) begin
        epoch++;
    end

    function automatic logic [15:0] hash16(input int unsigned seq);
        return 16'(seq * 32'h9e37 + 32'h5bd1);
    endfunction

    function automatic logic [31:0] hash32(input int unsigned seq);
        return seq * 32'h9e3779b1 + 32'h7f4a7c15;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors < 20) begin
            $display("%0t: %s", $time, message);
        end
    endtask

    // Pop up to the word received; anything skipped must have been pushed before a reset
    // When the reader starts again, every word pushed before its last flush load is gone
    task automatic up_flush_end();
        while (up_sent_seq.size() != 0 && up_sent_time[0] < up_last_flush) begin
            if (up_sent_epoch[0] == epoch) begin
                fail($sformatf("uplink FIFO flushed word %0d, pushed after the resets had ended", up_sent_seq[0]));
            end
            up_lost++;
            void'(up_sent_seq.pop_front());
            void'(up_sent_epoch.pop_front());
            void'(up_sent_time.pop_front());
        end
    endtask

    task automatic match_up(input int unsigned seq);
        while (up_sent_seq.size() != 0 && up_sent_seq[0] != seq) begin
            if (up_sent_epoch[0] == epoch) begin
                fail($sformatf("uplink FIFO lost word %0d without a reset (got %0d)", up_sent_seq[0], seq));
            end
            up_lost++;
            void'(up_sent_seq.pop_front());
            void'(up_sent_epoch.pop_front());
            void'(up_sent_time.pop_front());
        end
        if (up_sent_seq.size() == 0) begin
            fail($sformatf("uplink FIFO gave word %0d that was never pushed or came twice", seq));
        end else begin
            void'(up_sent_seq.pop_front());
            void'(up_sent_epoch.pop_front());
            void'(up_sent_time.pop_front());
            up_received++;
        end
    endtask

    // When the reader starts again, every word pushed before its last flush load is gone
    task automatic down_flush_end();
        while (down_sent_seq.size() != 0 && down_sent_time[0] < down_last_flush) begin
            if (down_sent_epoch[0] == epoch) begin
                fail($sformatf("channel FIFO flushed word %0d, pushed after the resets had ended", down_sent_seq[0]));
            end
            down_lost++;
            void'(down_sent_seq.pop_front());
            void'(down_sent_epoch.pop_front());
            void'(down_sent_time.pop_front());
        end
    endtask

    task automatic match_down(input int unsigned seq);
        while (down_sent_seq.size() != 0 && down_sent_seq[0] != seq) begin
            if (down_sent_epoch[0] == epoch) begin
                fail($sformatf("channel FIFO lost word %0d without a reset (got %0d)", down_sent_seq[0], seq));
            end
            down_lost++;
            void'(down_sent_seq.pop_front());
            void'(down_sent_epoch.pop_front());
            void'(down_sent_time.pop_front());
        end
        if (down_sent_seq.size() == 0) begin
            fail($sformatf("channel FIFO gave word %0d that was never pushed or came twice", seq));
        end else begin
            void'(down_sent_seq.pop_front());
            void'(down_sent_epoch.pop_front());
            void'(down_sent_time.pop_front());
            down_received++;
        end
    endtask

    // Uplink writer, link domain. Poison words go in only where the FIFO must refuse them.
    always @(posedge link_clk) begin
        if (up_push && up_write_run && up_space != 0) begin
            if (up_write_data[33]) begin
                fail("poison push was offered as a valid one");
            end
            up_sent_seq.push_back(int'(up_write_data[32:16]));
            up_sent_epoch.push_back((core_rst_n && link_rst_n) ? epoch : 0);
            up_sent_time.push_back($realtime);
        end
        if (up_space == 0 && up_write_run) begin
            up_full_seen++;
        end
        #0.1;
        up_push = 1'b0;
        up_write_data = '0;
        if (traffic && $urandom_range(99) < push_percent) begin
            if (up_write_run && up_space != 0) begin
                up_push = 1'b1;
                up_write_data = {1'b0, up_next_seq[16:0], hash16(up_next_seq)};
                up_next_seq = (up_next_seq == 32'h1ffff) ? 1 : up_next_seq + 1;
            end else begin
                up_push = 1'b1;
                up_write_data = {1'b1, 17'h1ffff, 16'hdead};
                poison_sent++;
            end
        end
    end

    // Uplink reader, core domain
    logic        up_held_valid = 1'b0;
    logic        up_was_running = 1'b0;
    logic [33:0] up_held_data;

    always @(posedge core_clk) begin
        if (!up_read_run && up_valid) begin
            fail("uplink FIFO shows a word while its reader is blocked");
        end
        if (up_held_valid && up_read_run && (!up_valid || up_read_data != up_held_data)) begin
            fail("uplink FIFO head changed without a pop");
        end
        if (!up_read_run) begin
            up_last_flush = $realtime;
        end
        if (up_read_run && !up_was_running) begin
            up_flush_end();
        end
        up_was_running = up_read_run;
        up_held_valid = up_valid && !up_pop && up_read_run;
        up_held_data = up_read_data;
        if (up_pop && up_valid) begin
            if (up_read_data[33]) begin
                fail("uplink FIFO took a poison push");
            end else if (up_read_data[15:0] != hash16(int'(up_read_data[32:16]))) begin
                fail($sformatf("uplink FIFO word %h damaged", up_read_data));
            end else begin
                match_up(int'(up_read_data[32:16]));
            end
        end
        #0.1;
        up_pop = $urandom_range(99) < pop_percent;
    end

    // Channel writer, core domain
    always @(posedge core_clk) begin
        if (down_push && down_write_run && down_space != 0) begin
            if (down_write_data[64]) begin
                fail("poison push was offered as a valid one");
            end
            down_sent_seq.push_back(down_write_data[63:32]);
            down_sent_epoch.push_back((core_rst_n && link_rst_n) ? epoch : 0);
            down_sent_time.push_back($realtime);
        end
        if (down_space == 0 && down_write_run) begin
            down_full_seen++;
        end
        #0.1;
        down_push = 1'b0;
        down_write_data = '0;
        if (traffic && $urandom_range(99) < push_percent) begin
            if (down_write_run && down_space != 0) begin
                down_push = 1'b1;
                down_write_data = {1'b0, down_next_seq, hash32(down_next_seq)};
                down_next_seq++;
            end else begin
                down_push = 1'b1;
                down_write_data = {1'b1, 32'hffffffff, 32'hdeadbeef};
                poison_sent++;
            end
        end
    end

    // Channel reader, link domain
    logic        down_held_valid = 1'b0;
    logic        down_was_running = 1'b0;
    logic [64:0] down_held_data;

    always @(posedge link_clk) begin
        if (!down_read_run && down_valid) begin
            fail("channel FIFO shows a word while its reader is blocked");
        end
        if (down_held_valid && down_read_run && (!down_valid || down_read_data != down_held_data)) begin
            fail("channel FIFO head changed without a pop");
        end
        if (!down_read_run) begin
            down_last_flush = $realtime;
        end
        if (down_read_run && !down_was_running) begin
            down_flush_end();
        end
        down_was_running = down_read_run;
        down_held_valid = down_valid && !down_pop && down_read_run;
        down_held_data = down_read_data;
        if (down_pop && down_valid) begin
            if (down_read_data[64]) begin
                fail("channel FIFO took a poison push");
            end else if (down_read_data[31:0] != hash32(down_read_data[63:32])) begin
                fail($sformatf("channel FIFO word %h damaged", down_read_data));
            end else begin
                match_down(down_read_data[63:32]);
            end
        end
        #0.1;
        down_pop = $urandom_range(99) < pop_percent;
    end

    // Pointer codes move one bit at a time, except the read code while it follows a flush
    function automatic int unsigned bits_changed(input logic [4:0] old_code, input logic [4:0] new_code);
        return $countones(old_code ^ new_code);
    endfunction

    logic [3:0] up_write_code_before = '0;
    logic [3:0] up_read_code_before = '0;
    logic [4:0] down_write_code_before = '0;
    logic [4:0] down_read_code_before = '0;

    logic link_clear_before = 1'b0;
    logic core_clear_before = 1'b0;

    // The clears may move a code by several bits, because both sides are then in reset
    always @(posedge link_clk) begin
        #0.05;
        if (link_clear_before && fifo_reset_link_n && bits_changed(5'(up_write_code_before), 5'(u_up.write_code)) > 1) begin
            fail("uplink write code changed in more than one bit");
        end
        if (link_clear_before && fifo_reset_link_n && down_read_run && bits_changed(down_read_code_before, u_down.read_code) > 1) begin
            fail("channel read code changed in more than one bit");
        end
        up_write_code_before = u_up.write_code;
        down_read_code_before = u_down.read_code;
        link_clear_before = fifo_reset_link_n;
    end

    always @(posedge core_clk) begin
        #0.05;
        if (core_clear_before && fifo_reset_core_n && bits_changed(down_write_code_before, u_down.write_code) > 1) begin
            fail("channel write code changed in more than one bit");
        end
        if (core_clear_before && fifo_reset_core_n && up_read_run && bits_changed(5'(up_read_code_before), 5'(u_up.read_code)) > 1) begin
            fail("uplink read code changed in more than one bit");
        end
        down_write_code_before = u_down.write_code;
        up_read_code_before = u_up.read_code;
        core_clear_before = fifo_reset_core_n;
    end

    // Space never shrinks except by a push, while the writer runs
    logic [3:0] up_space_before;
    logic       up_check_space = 1'b0;
    logic [3:0] down_space_before;
    logic       down_check_space = 1'b0;

    always @(posedge link_clk) begin
        if (up_check_space && up_write_run && up_space < up_space_before) begin
            fail($sformatf("uplink FIFO space fell from %0d to %0d", up_space_before, up_space));
        end
        up_space_before = up_space - 4'((up_push && up_write_run && up_space != 0) ? 1 : 0);
        up_check_space = up_write_run;
    end

    always @(posedge core_clk) begin
        if (down_check_space && down_write_run && down_space < down_space_before) begin
            fail($sformatf("channel FIFO space fell from %0d to %0d", down_space_before, down_space));
        end
        down_space_before = down_space - 4'((down_push && down_write_run && down_space != 0) ? 1 : 0);
        down_check_space = down_write_run;
    end

    // Reset scenarios
    int unsigned scenario_count[6];
    int unsigned minimum_length = 640;

    task automatic random_wait(input int unsigned low_ns, input int unsigned high_ns);
        #($urandom_range(high_ns * 1000, low_ns * 1000) * 1ps);
    endtask

    task automatic reset_length(output int unsigned length_ps);
        length_ps = ($urandom_range(3) == 0) ? minimum_length * 1000 : $urandom_range(2000000, minimum_length * 1000);
    endtask

    task automatic apply_reset(input int unsigned scenario);
        int unsigned first_ps;
        int unsigned second_ps;
        int unsigned gap_ps;
        reset_length(first_ps);
        reset_length(second_ps);
        gap_ps = $urandom_range(900000, 1000);
        scenario_count[scenario]++;
        case (scenario)
            1: begin
                core_rst_n = 1'b0;
                #(first_ps * 1ps);
                core_rst_n = 1'b1;
            end
            2: begin
                link_rst_n = 1'b0;
                #(first_ps * 1ps);
                link_rst_n = 1'b1;
            end
            3: begin
                core_rst_n = 1'b0;
                link_rst_n = 1'b0;
                #(first_ps * 1ps);
                core_rst_n = 1'b1;
                link_rst_n = 1'b1;
            end
            4: begin
                // core first, link inside or overlapping the end
                core_rst_n = 1'b0;
                #(gap_ps * 1ps);
                link_rst_n = 1'b0;
                #(first_ps * 1ps);
                core_rst_n = 1'b1;
                #(gap_ps * 1ps);
                link_rst_n = 1'b1;
            end
            5: begin
                link_rst_n = 1'b0;
                #(gap_ps * 1ps);
                core_rst_n = 1'b0;
                #(second_ps * 1ps);
                if ($urandom_range(1) == 0) begin
                    link_rst_n = 1'b1;
                    #(gap_ps * 1ps);
                    core_rst_n = 1'b1;
                end else begin
                    core_rst_n = 1'b1;
                    #(gap_ps * 1ps);
                    link_rst_n = 1'b1;
                end
            end
            default: begin
            end
        endcase
    endtask

    initial begin
        #5ms;
        $display("watchdog: bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        int unsigned up_before;
        int unsigned down_before;
        up_push = 1'b0;
        up_write_data = '0;
        up_pop = 1'b0;
        down_push = 1'b0;
        down_write_data = '0;
        down_pop = 1'b0;

        // Power-up: all resets low together for the minimum length
        #(minimum_length * 1ns);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        ring_rst_n = 1'b1;

        for (int phase = 0; phase < PHASES; phase++) begin
            core_half = $urandom_range(7500, 2500) / 1000.0;
            link_half = $urandom_range(7500, 2500) / 1000.0;
            if (phase == 0) begin
                core_half = 4.1665;
                link_half = 5.0;
            end
            push_percent = $urandom_range(100, 10);
            pop_percent = $urandom_range(100, 10);
            traffic = 1'b1;
            random_wait(200, 1500);
            apply_reset(phase < 6 ? phase : $urandom_range(5));
            random_wait(100, 1500);

            // Quiet drain: every word pushed since the last reset must come out
            up_before = up_received;
            down_before = down_received;
            traffic = 1'b0;
            pop_percent = 100;
            random_wait(400, 500);
            if (up_sent_seq.size() != 0 || down_sent_seq.size() != 0) begin
                for (int i = 0; i < up_sent_seq.size(); i++) begin
                    if (up_sent_epoch[i] == epoch) begin
                        fail($sformatf("uplink FIFO kept word %0d after the drain", up_sent_seq[i]));
                    end
                end
                for (int i = 0; i < down_sent_seq.size(); i++) begin
                    if (down_sent_epoch[i] == epoch) begin
                        fail($sformatf("channel FIFO kept word %0d after the drain", down_sent_seq[i]));
                    end
                end
                up_sent_seq.delete();
                up_sent_epoch.delete();
                up_sent_time.delete();
                down_sent_seq.delete();
                down_sent_epoch.delete();
                down_sent_time.delete();
            end
        end

        $display("words through: uplink %0d, channel %0d; lost in resets: uplink %0d, channel %0d",
                 up_received, down_received, up_lost, down_lost);
        $display("full cycles seen: uplink %0d, channel %0d; refused pushes offered %0d",
                 up_full_seen, down_full_seen, poison_sent);
        $display("reset scenarios: none %0d, core %0d, link %0d, together %0d, core first %0d, link first %0d",
                 scenario_count[0], scenario_count[1], scenario_count[2], scenario_count[3], scenario_count[4], scenario_count[5]);
        if (up_received < 2000 || down_received < 2000 || up_full_seen == 0 || down_full_seen == 0 || poison_sent == 0) begin
            fail("the run did not exercise the FIFOs enough");
        end
        for (int s = 0; s < 6; s++) begin
            if (scenario_count[s] == 0) begin
                fail($sformatf("reset scenario %0d never ran", s));
            end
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
