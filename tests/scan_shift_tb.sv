`timescale 1ns/1ps
// Scan shift through the four chains of a stitched netlist, from ulN_data[0] to dlN_data[0]
module scan_shift_tb;

    localparam realtime PERIOD      = 40.0;
    localparam int      RANDOM_BITS = 256;
    localparam int      FLUSH_EXTRA = 16;

    // Shift mode: resets held off, test_mode and scan_en high, the other clocks still, every other input low
    logic       core_rst_n = 1'b1;
    logic       link_rst_n = 1'b1;
    logic       ring_rst_n = 1'b1;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [3:0] ul_data [4];

    `include "chip_bench.svh"

    cell_switch u_chip (`CHIP_PORTS);

    // Scan clock, rising 20 ns into each 40 ns cycle
    initial drive_clock(core_clk, PERIOD / 2, PERIOD / 2, PERIOD / 2);

    int   expected [4];
    int   measured [4];
    logic pattern [4][$];
    logic observed [4][$];

    initial begin
        int unsigned seed;
        int          longest;
        int          flush;
        int          total;
        int          failures;
        int          shortest_found;
        int          longest_found;
        logic        all_found;

        failures = 0;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        process::self().srandom(seed);
        for (int n = 0; n < 4; n++) begin
            ul_data[n] = 4'h0;
            if (!$value$plusargs($sformatf("length%0d=%%d", n), expected[n]) || expected[n] < 1) begin
                $display("scan: no expected length for chain %0d", n);
                $display("SCAN-SHIFT FAIL");
                $error("scan shift check failed");
                $finish;
            end
        end

        // Pattern: zeros to flush every chain, the walking one, random bits, then zeros to bring them out
        longest = 0;
        foreach (expected[n]) begin
            longest = expected[n] > longest ? expected[n] : longest;
        end
        flush = longest + FLUSH_EXTRA;
        total = flush + 1 + RANDOM_BITS + longest + FLUSH_EXTRA;
        for (int n = 0; n < 4; n++) begin
            for (int i = 0; i < total; i++) begin
                pattern[n].push_back(i == flush ? 1'b1 : i > flush && i <= flush + RANDOM_BITS ? 1'($urandom()) : 1'b0);
            end
        end

        // Shift: each scan output is sampled and the next scan input driven on the falling edge, in mid-cycle
        for (int i = 0; i <= total; i++) begin
            if (i > 0) begin
                for (int n = 0; n < 4; n++) begin
                    observed[n].push_back(dl_data[n][0]);
                end
            end
            if (i < total) begin
                for (int n = 0; n < 4; n++) begin
                    ul_data[n][0] = pattern[n][i];
                end
            end
            @(negedge core_clk);
        end

        // Length from the walking one, then every bit against the pattern at the expected length
        all_found = 1'b1;
        for (int n = 0; n < 4; n++) begin
            int mismatches;
            int compared;
            int first_mismatch;

            measured[n] = 0;
            for (int j = flush; j < total; j++) begin
                if (observed[n][j] === 1'b1) begin
                    measured[n] = j - flush + 1;
                    break;
                end
            end

            mismatches = 0;
            compared = 0;
            first_mismatch = -1;
            for (int j = expected[n] - 1; j < total; j++) begin
                compared++;
                if (observed[n][j] !== pattern[n][j - expected[n] + 1]) begin
                    mismatches++;
                    if (first_mismatch < 0) begin
                        first_mismatch = j;
                    end
                end
            end

            if (measured[n] == 0) begin
                all_found = 1'b0;
                $display("scan chain %0d: ul%0d_data[0] to dl%0d_data[0], the walking one never came out (expected length %0d)",
                         n, n, n, expected[n]);
                failures++;
            end else begin
                $display("scan chain %0d: ul%0d_data[0] to dl%0d_data[0], length %0d (expected %0d)", n, n, n, measured[n],
                         expected[n]);
                if (measured[n] != expected[n]) begin
                    failures++;
                end
            end
            if (mismatches != 0) begin
                $display("scan chain %0d: %0d of %0d bits differ at length %0d, the first in shift %0d (%b for %b)", n,
                         mismatches, compared, expected[n], first_mismatch, observed[n][first_mismatch],
                         pattern[n][first_mismatch - expected[n] + 1]);
                failures++;
            end else begin
                $display("scan chain %0d: %0d bits compared, all equal", n, compared);
            end
        end

        // Balance
        if (all_found) begin
            shortest_found = measured[0];
            longest_found = measured[0];
            foreach (measured[n]) begin
                shortest_found = measured[n] < shortest_found ? measured[n] : shortest_found;
                longest_found = measured[n] > longest_found ? measured[n] : longest_found;
            end
            if (longest_found - shortest_found <= 1) begin
                $display("scan chains: %0d to %0d flops, balanced within one flop", shortest_found, longest_found);
            end else begin
                $display("scan chains: %0d to %0d flops, not balanced within one flop", shortest_found, longest_found);
                failures++;
            end
        end

        if (failures == 0) begin
            $display("SCAN-SHIFT PASS");
        end else begin
            $display("SCAN-SHIFT FAIL");
            $error("scan shift check failed");
        end
        $finish;
    end

endmodule
