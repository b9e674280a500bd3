// Chip-level control in the core domain. It gives the datapath its own reset, which also
// pulses low for 4 cycles at the end of memory BIST and on a queue memory restart, and
// it decides for each uplink whether cells may be accepted. A restart first stops the
// matcher and waits until no read burst is in flight, so that no channel is left inside
// a cell. It also collects the units' idle signals and the chip status bits for node 0.
module chip_control #(
    parameter int NUM_BEAMS   = 16,
    parameter int IDLE_INPUTS = 8
) (
    input  logic                   clk,
    input  logic                   core_reset_n,
    input  logic                   core_rst_n,
    input  logic                   test_mode,
    input  logic [3:0]             uplink_enable,
    input  logic                   table_init_done,
    input  logic                   queue_init_done,
    input  logic                   bist_running,
    input  logic                   bist_restart,
    input  logic                   queue_memory_error,
    input  logic                   link_in_reset_core,
    input  logic                   read_path_idle,
    input  logic [9:0]             free_cells,
    input  logic [10:0]            free_descriptors,
    input  logic [IDLE_INPUTS-1:0] unit_idle,
    output logic                   datapath_reset_n,
    output logic                   restart_hold,
    output logic [3:0]             uplink_accept,
    output logic [3:0]             uplink_open,
    output logic                   init_done,
    output logic                   datapath_idle,
    output logic                   uplink_enable_clear,
    output logic [3:0]             chip_status
);

    localparam logic [9:0]  CELL_RESERVE       = 10'd12;
    localparam logic [10:0] DESCRIPTOR_RESERVE = 11'(8 * NUM_BEAMS);

    // Datapath reset
    logic       restart;
    logic       restart_pending;
    logic       restart_now;
    logic       restarting;
    logic [1:0] restart_count;
    logic       datapath_reset_q;

    assign restart      = bist_restart || queue_memory_error;
    assign restart_now  = (restart || restart_pending) && read_path_idle;
    assign restart_hold = restart_pending;
    assign restarting   = !datapath_reset_q;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            datapath_reset_q <= 1'b0;
            restart_count    <= '0;
            restart_pending  <= 1'b0;
        end else if (restart_now) begin
            datapath_reset_q <= 1'b0;
            restart_count    <= 2'd3;
            restart_pending  <= 1'b0;
        end else if (restart) begin
            restart_pending <= 1'b1;
        end else if (restart_count != 2'd0) begin
            restart_count <= restart_count - 2'd1;
        end else begin
            datapath_reset_q <= 1'b1;
        end
    end

    // Scan needs the pad itself on every reset pin.
    reset_mux u_datapath_reset_mux (
        .functional_n (datapath_reset_q),
        .test_n       (core_rst_n),
        .test_mode    (test_mode),
        .reset_n      (datapath_reset_n)
    );

    // The link copy reads "in reset" for its two synchronizer cycles after a core reset, which
    // must not set the sticky link reset bit.
    logic [2:0] core_settled;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_settled <= '0;
        end else begin
            core_settled <= {core_settled[1:0], 1'b1};
        end
    end

    // uplink acceptance
    logic pool_ready;
    logic walks_done;

    assign walks_done = table_init_done && queue_init_done;
    assign pool_ready = free_cells >= CELL_RESERVE && free_descriptors >= DESCRIPTOR_RESERVE;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            uplink_accept       <= '0;
            uplink_open         <= '0;
            init_done           <= 1'b0;
            datapath_idle       <= 1'b0;
            uplink_enable_clear <= 1'b0;
            chip_status         <= '0;
        end else begin
            for (int u = 0; u < 4; u++) begin
                uplink_open[u]   <= uplink_enable[u] && init_done && !bist_running && !restart && !restart_pending
                                    && !restarting;
                uplink_accept[u] <= uplink_enable[u] && init_done && pool_ready && !bist_running && !restart
                                    && !restart_pending && !restarting;
            end
            init_done           <= walks_done && !bist_running;
            datapath_idle       <= walks_done && &unit_idle;
            uplink_enable_clear <= restart;
            chip_status         <= {link_in_reset_core && core_settled[2], queue_memory_error, bist_running, init_done};
        end
    end

endmodule
