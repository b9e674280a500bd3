// Unit bench of the memory BIST controller and chip control with the twelve macro wrappers and the
// kit's SRAM models.
`timescale 1ns / 1ps

module mbist_tb;

    localparam real CORE_HALF = 4.1665;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(CORE_HALF) clk = !clk;

    // controller
    logic             bist_start = 1'b0;
    logic             datapath_idle;
    logic             datapath_stop;
    logic [11:0][16:0] bist_command;
    logic [11:0]      bist_fail;
    logic             bist_running;
    logic             bist_done;
    logic             bist_passed;
    logic [11:0]      bist_failures;
    logic             bist_restart;

    mbist_ctrl dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_start    (bist_start),
        .datapath_idle (datapath_idle),
        .datapath_stop (datapath_stop),
        .bist_command  (bist_command),
        .bist_fail     (bist_fail),
        .bist_running  (bist_running),
        .bist_done     (bist_done),
        .bist_passed   (bist_passed),
        .bist_failures (bist_failures),
        .bist_restart  (bist_restart)
    );

    // Chip control, with the walks of the datapath modelled by the bench
    localparam int NUM_BEAMS = 16;

    logic        core_rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  uplink_enable = '0;
    logic        table_init_done = 1'b0;
    logic        queue_init_done = 1'b0;
    logic        queue_memory_error = 1'b0;
    logic        link_in_reset_core = 1'b0;
    logic [9:0]  free_cells = 10'd512;
    logic [10:0] free_descriptors = 11'd1024;
    logic        units_idle = 1'b1;
    logic        read_path_idle = 1'b1;
    logic        restart_hold;
    logic        datapath_reset_n;
    logic [3:0]  uplink_accept;
    logic [3:0]  uplink_open;
    logic        init_done;
    logic        uplink_enable_clear;
    logic [3:0]  chip_status;

    chip_control #(
        .NUM_BEAMS   (NUM_BEAMS),
        .IDLE_INPUTS (8)
    ) u_control (
        .clk                 (clk),
        .core_reset_n        (rst_n),
        .core_rst_n          (core_rst_n),
        .test_mode           (test_mode),
        .uplink_enable       (uplink_enable),
        .table_init_done     (table_init_done),
        .queue_init_done     (queue_init_done),
        .bist_running        (bist_running),
        .bist_restart        (bist_restart),
        .queue_memory_error  (queue_memory_error),
        .link_in_reset_core  (link_in_reset_core),
        .read_path_idle      (read_path_idle),
        .free_cells          (free_cells),
        .free_descriptors    (free_descriptors),
        .unit_idle           ({8{units_idle}}),
        .datapath_reset_n    (datapath_reset_n),
        .restart_hold        (restart_hold),
        .uplink_accept       (uplink_accept),
        .uplink_open         (uplink_open),
        .init_done           (init_done),
        .datapath_idle       (datapath_idle),
        .uplink_enable_clear (uplink_enable_clear),
        .chip_status         (chip_status)
    );

    // walks of about 520 cycles after every datapath reset, the queue walk a little longer
    int walk_cycles = 0;

    always @(posedge clk or negedge datapath_reset_n) begin
        if (!datapath_reset_n) begin
            walk_cycles <= 0;
            table_init_done <= 1'b0;
            queue_init_done <= 1'b0;
        end else begin
            if (walk_cycles < 600) begin
                walk_cycles <= walk_cycles + 1;
            end
            table_init_done <= walk_cycles >= 516;
            queue_init_done <= walk_cycles >= 530;
        end
    end

    // the uplink enables as node 0 keeps them
    logic [3:0] host_enable = '0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            uplink_enable <= '0;
        end else if (uplink_enable_clear) begin
            uplink_enable <= '0;
        end else if (host_enable != '0) begin
            uplink_enable <= host_enable;
        end
    end

    // datapath reset pulses and their length
    int reset_pulses = 0;
    int reset_low = 0;
    bit watch_reset = 1'b0;

    always @(posedge clk) begin
        if (watch_reset && !test_mode) begin
            if (!datapath_reset_n) begin
                reset_low++;
            end else if (reset_low != 0) begin
                reset_pulses++;
                assert (reset_low == 4) else $error("datapath reset low for %0d cycles", reset_low);
                reset_low = 0;
            end
        end
    end

    // Functional side of every wrapper, driven by the bench as the datapath would be
    logic        request = 1'b0;
    logic        write = 1'b0;
    logic [8:0]  address = '0;
    logic [63:0] write_data = '0;

    logic [7:0][63:0] bank_read;
    logic [7:0]       bank_valid;
    logic [3:0][31:0] control_read;
    logic [3:0]       control_valid;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        sram_512x64 u_sram (
            .clk          (clk),
            .rst_n        (rst_n),
            .request      (request),
            .write        (write),
            .address      (address),
            .write_data   (write_data),
            .read_data    (bank_read[b]),
            .read_valid   (bank_valid[b]),
            .bist_command (bist_command[b]),
            .bist_fail    (bist_fail[b])
        );
    end

    for (genvar m = 0; m < 4; m++) begin : g_control
        sram_512x32 u_sram (
            .clk          (clk),
            .rst_n        (rst_n),
            .request      (request),
            .write        (write),
            .address      (address),
            .write_data   (write_data[31:0]),
            .read_data    (control_read[m]),
            .read_valid   (control_valid[m]),
            .bist_command (bist_command[8 + m]),
            .bist_fail    (bist_fail[8 + m])
        );
    end

    int errors = 0;
    int checks = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("ERROR %0t ns: %s", $time, what);
        end
    endtask

    // Macro pins, as each macro samples them
    logic [11:0] pin_enable;
    logic [11:0] pin_men;
    logic [11:0] pin_bist_men;

    for (genvar b = 0; b < 8; b++) begin : g_bank_pins
        assign pin_enable[b]   = g_bank[b].u_sram.u_macro.A_BIST_EN;
        assign pin_men[b]      = g_bank[b].u_sram.u_macro.A_MEN;
        assign pin_bist_men[b] = g_bank[b].u_sram.u_macro.A_BIST_MEN;
    end

    for (genvar m = 0; m < 4; m++) begin : g_control_pins
        assign pin_enable[8 + m]   = g_control[m].u_sram.u_macro.A_BIST_EN;
        assign pin_men[8 + m]      = g_control[m].u_sram.u_macro.A_MEN;
        assign pin_bist_men[8 + m] = g_control[m].u_sram.u_macro.A_BIST_MEN;
    end

    // Guard rule: no access on the edge before, the edge of, and the edge after an A_BIST_EN change
    logic [11:0] enable_before;
    logic [11:0] access_before;
    logic [11:0] enable_changed;
    int          enable_changes = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int m = 0; m < 12; m++) begin
                logic access_now;
                access_now = pin_men[m] || pin_bist_men[m];
                if (enable_changed[m]) begin
                    assert (!access_now) else $error("macro %0d: access on the edge after an A_BIST_EN change", m);
                end
                if (pin_enable[m] != enable_before[m]) begin
                    enable_changes++;
                    assert (!access_now && !access_before[m]) else $error("macro %0d: access next to an A_BIST_EN change", m);
                end
                enable_changed[m] = pin_enable[m] != enable_before[m];
                enable_before[m] = pin_enable[m];
                access_before[m] = access_now;
            end

            // the functional enable is held low for the whole test
            for (int m = 0; m < 12; m++) begin
                if (pin_enable[m]) begin
                    assert (!pin_men[m]) else $error("macro %0d: functional access during BIST", m);
                end
            end

            // every macro sees the same command in the same cycle
            for (int m = 1; m < 12; m++) begin
                assert (bist_command[m] == bist_command[0]) else $error("macro %0d: command differs from macro 0", m);
            end
        end else begin
            enable_before = '0;
            access_before = '0;
            enable_changed = '0;
        end
    end

    // Functional traffic: writes and reads until the drain stops it, then a few stray
    // requests during the test to show that the block holds them off.
    bit stray = 1'b0;

    always @(posedge clk) begin
        #0.1;
        if (rst_n && (!datapath_stop || stray)) begin
            request = $urandom_range(0, 1) == 1;
            write = $urandom_range(0, 1) == 1;
            address = 9'($urandom);
            write_data = {$urandom, $urandom};
        end else begin
            request = 1'b0;
            write = 1'b0;
        end
    end

    // Count BIST operations at the macro pins of bank 0
    int bist_reads = 0;
    int bist_writes = 0;

    always @(posedge clk) begin
        if (pin_enable[0] && pin_bist_men[0]) begin
            if (g_bank[0].u_sram.u_macro.A_BIST_WEN) begin
                bist_writes++;
            end else if (g_bank[0].u_sram.u_macro.A_BIST_REN) begin
                bist_reads++;
            end
        end
    end

    // A fault that only the last read of the test sees, so the failure flags must be
    // taken after the last compare.
    bit late_fault = 1'b0;

    always @(posedge clk) begin
        if (late_fault && bist_reads == 2 * 2560) begin
            force g_bank[5].u_sram.u_macro.A_DOUT[0] = 1'b0;
            repeat (4) @(posedge clk);
            release g_bank[5].u_sram.u_macro.A_DOUT[0];
            late_fault = 1'b0;
        end
    end

    // One BIST run from the start pulse to done, with the drain checked on the way.
    task automatic run_bist(input int busy_cycles, input int quiet_cycles, input logic [11:0] expected_failures);
        int cycles;
        int idle_at;
        int pulses;
        int enable_at;

        bist_reads = 0;
        bist_writes = 0;
        units_idle = 1'b0;
        @(posedge clk);
        #0.1;
        bist_start = 1'b1;
        @(posedge clk);
        #0.1;
        bist_start = 1'b0;
        @(posedge clk);
        #0.1;
        check(datapath_stop && bist_running && !bist_done, "drain did not start");
        @(posedge clk);
        #0.1;
        check(uplink_accept == '0 && !init_done && chip_status[1], "uplinks accepted or init done during BIST");

        // the datapath is still busy for a while
        repeat (busy_cycles) begin
            @(posedge clk);
            #0.1;
            check(pin_enable == '0 && bist_command[0][1] == 1'b0, "BIST took the macros before the datapath was idle");
        end
        units_idle = 1'b1;
        idle_at = 0;
        cycles = 0;
        enable_at = -1;

        pulses = reset_pulses;

        // a second start while running is ignored
        @(posedge clk);
        #0.1;
        bist_start = 1'b1;
        @(posedge clk);
        #0.1;
        bist_start = 1'b0;

        while (!bist_restart && cycles < 20000) begin
            @(posedge clk);
            #0.1;
            cycles++;
            if (enable_at < 0 && pin_enable[0]) begin
                enable_at = cycles;
            end
            if (cycles == 100) begin
                stray = 1'b1;
            end
            if (cycles == 200) begin
                stray = 1'b0;
            end
            if (cycles == 5000) begin
                check(table_init_done && queue_init_done, "walks not done in the middle of the test");
                check(!init_done && uplink_accept == '0, "init done or uplinks accepted in the middle of the test");
            end
        end
        check(bist_restart, "BIST did not end");
        check(enable_at > quiet_cycles, $sformatf("A_BIST_EN rose %0d cycles after the units went idle", enable_at));
        check(bist_reads == 2 * 2560 && bist_writes == 2 * 2560,
              $sformatf("March C- on bank 0: %0d reads, %0d writes", bist_reads, bist_writes));
        check(pin_enable == '0, "A_BIST_EN still high at the restart");
        @(posedge clk);
        #0.1;
        check(!bist_restart, "restart pulse longer than one cycle");
        check(datapath_stop && bist_running, "datapath released with the restart pulse");
        while (bist_running && cycles < 20100) begin
            @(posedge clk);
            #0.1;
            cycles++;
        end
        check(!datapath_stop && !bist_running && bist_done, "BIST did not finish");
        check(reset_pulses == pulses + 1, "no datapath reset pulse at the end of BIST");
        check(uplink_enable == '0, "uplink enables not cleared at the end of BIST");
        check(!init_done && !table_init_done, "walks not restarted after BIST");
        check(bist_failures == expected_failures, $sformatf("failures %h, expected %h", bist_failures, expected_failures));
        check(bist_passed == (expected_failures == '0), "passed flag");
        $display("  BIST run: %0d cycles after idle, failures %h", cycles, bist_failures);
    endtask

    initial begin
        #(5ms);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        repeat (8) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        check(!bist_running && !bist_done && !datapath_stop, "BIST state after reset");
        check(datapath_reset_n && reset_pulses == 0, "datapath reset not released after the core reset");
        watch_reset = 1'b1;

        $display("uplink acceptance");
        host_enable = 4'b0101;
        repeat (600) @(posedge clk);
        #0.1;
        check(init_done && chip_status[0], "init done after the walks");
        check(uplink_accept == 4'b0101, $sformatf("uplink accept %b with the pools full", uplink_accept));
        free_cells = 10'd11;
        repeat (3) @(posedge clk);
        #0.1;
        check(uplink_accept == '0, "uplinks accepted with 11 free cells");
        free_cells = 10'd12;
        free_descriptors = 11'(8 * NUM_BEAMS - 1);
        repeat (3) @(posedge clk);
        #0.1;
        check(uplink_accept == '0, "uplinks accepted below the descriptor reserve");
        free_descriptors = 11'(8 * NUM_BEAMS);
        repeat (3) @(posedge clk);
        #0.1;
        check(uplink_accept == 4'b0101, "uplinks not accepted at the reserve");

        $display("queue memory restart");
        @(posedge clk);
        #0.1;
        queue_memory_error = 1'b1;
        @(posedge clk);
        #0.1;
        queue_memory_error = 1'b0;
        host_enable = '0;
        check(!datapath_reset_n && uplink_accept == '0 && chip_status[2], "restart did not reset the datapath");
        @(posedge clk);
        #0.1;
        check(!chip_status[2] && uplink_enable == '0, "restart reported for more than a cycle or enables not cleared");
        repeat (8) @(posedge clk);
        #0.1;
        check(reset_pulses == 1 && datapath_reset_n, "restart pulse");
        check(!init_done && uplink_accept == '0, "uplinks accepted during the walks");
        host_enable = 4'b1111;
        repeat (600) @(posedge clk);
        #0.1;
        check(init_done && uplink_accept == 4'b1111, "uplinks not accepted after the restart");

        // a restart with a read burst in flight waits for it, with the matcher held and the uplinks closed
        $display("queue memory restart during a read burst");
        read_path_idle = 1'b0;
        queue_memory_error = 1'b1;
        @(posedge clk);
        #0.1;
        queue_memory_error = 1'b0;
        host_enable = '0;
        check(datapath_reset_n && restart_hold, "restart did not wait for the read burst");
        repeat (20) @(posedge clk);
        #0.1;
        check(datapath_reset_n && restart_hold && uplink_accept == '0 && uplink_open == '0,
              "restart not held, or uplinks open, while the burst lasts");
        read_path_idle = 1'b1;
        @(posedge clk);
        #0.1;
        check(!datapath_reset_n && !restart_hold, "restart did not follow the end of the burst");
        repeat (8) @(posedge clk);
        #0.1;
        check(reset_pulses == 2 && datapath_reset_n, "restart pulse after the burst");
        host_enable = 4'b1111;
        repeat (600) @(posedge clk);
        #0.1;
        check(init_done && uplink_accept == 4'b1111, "uplinks not accepted after the second restart");
        host_enable = '0;

        // a link reset is reported while it lasts
        link_in_reset_core = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        check(chip_status[3], "link reset not reported");
        link_in_reset_core = 1'b0;

        // in test mode the datapath reset is the pad
        test_mode = 1'b1;
        core_rst_n = 1'b0;
        #1;
        check(!datapath_reset_n, "datapath reset does not follow the pad in test mode");
        core_rst_n = 1'b1;
        #1;
        check(datapath_reset_n, "datapath reset does not follow the pad in test mode");
        test_mode = 1'b0;

        $display("good memories, started during a walk");
        host_enable = 4'b1111;
        repeat (2) @(posedge clk);
        #0.1;
        host_enable = '0;
        queue_memory_error = 1'b1;
        @(posedge clk);
        #0.1;
        queue_memory_error = 1'b0;
        run_bist(50, 450, 12'h000);
        check(uplink_enable == '0, "uplink enables not cleared");
        check(enable_changes == 2 * 12, $sformatf("%0d A_BIST_EN changes, expected 24", enable_changes));

        $display("stuck data bits in bank 3 and in the connection table");
        force g_bank[3].u_sram.u_macro.A_DOUT[5] = 1'b0;
        force g_control[0].u_sram.u_macro.A_DOUT[17] = 1'b1;
        run_bist(0, 500, 12'h108);
        release g_bank[3].u_sram.u_macro.A_DOUT[5];
        release g_control[0].u_sram.u_macro.A_DOUT[17];

        $display("stuck bit in the reference count memory");
        force g_control[3].u_sram.u_macro.A_DOUT[31] = 1'b0;
        run_bist(5, 500, 12'h800);
        release g_control[3].u_sram.u_macro.A_DOUT[31];

        $display("fault seen by the last read only");
        late_fault = 1'b1;
        run_bist(0, 500, 12'h020);

        $display("good memories again");
        run_bist(3, 500, 12'h000);

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
