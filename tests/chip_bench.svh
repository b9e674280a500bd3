// Shared part of the chip-level benches, included after each bench's resets, test_mode, scan_en and ul_data

    // Clocks and reset of the chip
    localparam realtime CORE_HIGH    = 4.167;
    localparam realtime CORE_LOW     = 4.166;
    localparam realtime LINK_PERIOD  = 10.0;
    localparam realtime RING_PERIOD  = 40.0;
    localparam realtime RESET_LENGTH = 640.0;

    // Other inputs, low until a bench drives them
    logic       core_clk = 1'b0;
    logic       link_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       ring_in = 1'b0;
    logic [3:0] ul_valid = '0;
    logic [3:0] ul_sof = '0;
    logic [3:0] dl_hold = '0;

    // Outputs
    wire        ring_out;
    wire  [3:0] ul_ready;
    wire  [3:0] dl_clk;
    wire  [3:0] dl_data [4];
    wire  [3:0] dl_valid;
    wire  [3:0] dl_sof;

    // cell_switch and switch_core have the same ports
    `define CHIP_PORTS \
        .core_clk   (core_clk), \
        .core_rst_n (core_rst_n), \
        .link_clk   (link_clk), \
        .link_rst_n (link_rst_n), \
        .ring_clk   (ring_clk), \
        .ring_rst_n (ring_rst_n), \
        .ring_in    (ring_in), \
        .ring_out   (ring_out), \
        .test_mode  (test_mode), \
        .scan_en    (scan_en), \
        .ul0_data   (ul_data[0]), \
        .ul0_valid  (ul_valid[0]), \
        .ul0_sof    (ul_sof[0]), \
        .ul0_ready  (ul_ready[0]), \
        .ul1_data   (ul_data[1]), \
        .ul1_valid  (ul_valid[1]), \
        .ul1_sof    (ul_sof[1]), \
        .ul1_ready  (ul_ready[1]), \
        .ul2_data   (ul_data[2]), \
        .ul2_valid  (ul_valid[2]), \
        .ul2_sof    (ul_sof[2]), \
        .ul2_ready  (ul_ready[2]), \
        .ul3_data   (ul_data[3]), \
        .ul3_valid  (ul_valid[3]), \
        .ul3_sof    (ul_sof[3]), \
        .ul3_ready  (ul_ready[3]), \
        .dl0_clk    (dl_clk[0]), \
        .dl0_data   (dl_data[0]), \
        .dl0_valid  (dl_valid[0]), \
        .dl0_sof    (dl_sof[0]), \
        .dl0_hold   (dl_hold[0]), \
        .dl1_clk    (dl_clk[1]), \
        .dl1_data   (dl_data[1]), \
        .dl1_valid  (dl_valid[1]), \
        .dl1_sof    (dl_sof[1]), \
        .dl1_hold   (dl_hold[1]), \
        .dl2_clk    (dl_clk[2]), \
        .dl2_data   (dl_data[2]), \
        .dl2_valid  (dl_valid[2]), \
        .dl2_sof    (dl_sof[2]), \
        .dl2_hold   (dl_hold[2]), \
        .dl3_clk    (dl_clk[3]), \
        .dl3_data   (dl_data[3]), \
        .dl3_valid  (dl_valid[3]), \
        .dl3_sof    (dl_sof[3]), \
        .dl3_hold   (dl_hold[3])

    // Clocks and resets
    // Each bench calls these from initial blocks of its own. The simulator seeds every initial and always block in
    // the order of declaration, so a block added here would change the random stimulus of the benches.
    task automatic drive_clock(ref logic clock, input realtime start, input realtime high, input realtime low);
        #(start);
        forever begin
            clock = 1'b1;
            #(high);
            clock = 1'b0;
            #(low);
        end
    endtask

    logic released = 1'b0;

    task automatic release_resets();
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        released = 1'b1;
    endtask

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

    task automatic receive_replies();
        logic [50:0] frame;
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
    endtask

    // Uplink cells, each a frame of its own to one table entry, at line rate while ulN_ready is high
    int nibbles_sent [4] = '{0, 0, 0, 0};

    task automatic send_cells(input int n, input int cells, input logic [15:0] entry);
        logic [511:0] cell_bits;
        for (int c = 0; c < cells; c++) begin
            for (int w = 0; w < 16; w++) begin
                cell_bits[511 - 32 * w -: 32] = $urandom();
            end
            cell_bits[511 -: 32] = {5'd0, 11'($urandom()), entry};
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
