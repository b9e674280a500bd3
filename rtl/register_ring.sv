// The register ring: 13 nodes in a chain from ring_in to ring_out, each with the register
// block that it serves in the core domain. Node n takes frames whose node field is n.
module register_ring #(
    parameter int NUM_BEAMS = 16
) (
    input  logic                       ring_clk,
    input  logic                       ring_reset_n,
    input  logic                       ring_in,
    output logic                       ring_out,
    input  logic                       core_clk,
    input  logic                       core_reset_n,
    input  logic                       ring_in_reset_core,
    input  logic [3:0]                 chip_status,
    input  logic                       uplink_enable_clear,
    output logic [3:0]                 uplink_enable,
    input  logic [3:0]                 count_cells,
    input  logic [3:0]                 count_partial,
    input  logic [3:0]                 count_empty,
    input  logic [3:0]                 count_uncorrectable,
    input  logic [3:0]                 count_pool,
    input  logic [3:0]                 count_limit,
    input  logic [3:0]                 channel_count_cells,
    output logic [3:0][NUM_BEAMS-1:0]  channel_beam_map,
    input  logic [NUM_BEAMS-1:0]       beam_skip,
    input  logic [NUM_BEAMS-1:0][10:0] beam_length,
    output logic [NUM_BEAMS-1:0][9:0]  beam_limit,
    input  logic                       init_done,
    output logic                       table_request,
    output logic                       table_write,
    output logic [8:0]                 table_index,
    output logic [25:0]                table_write_data,
    input  logic                       table_grant,
    input  logic                       table_error,
    input  logic                       table_read_valid,
    input  logic [25:0]                table_read_data,
    input  logic                       table_read_corrected,
    input  logic                       table_read_uncorrectable,
    output logic                       bist_start,
    input  logic                       bist_running,
    input  logic                       bist_done,
    input  logic                       bist_passed,
    input  logic [11:0]                bist_failures,
    output logic [1:0]                 inject_memory,
    output logic [31:0]                inject_flip,
    output logic                       inject_armed,
    input  logic                       inject_used,
    input  logic [3:0]                 memory_corrected,
    input  logic [3:0]                 memory_uncorrectable,
    output logic                       scrub_enable,
    output logic [11:0]                scrub_interval
);

    localparam int NODES        = 13;
    localparam int CHANNEL_READ = NUM_BEAMS > 16 ? NUM_BEAMS : 16;

    // Ring reset level
    // A synchronized copy of ring_reset_n, so that clearing the request toggles follows
    // the ring reset by two cycles and never changes asynchronously.
    logic ring_running;

    sync_cell u_ring_running (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (ring_reset_n),
        .q     (ring_running)
    );

    // serial chain
    logic [NODES:0] chain;

    assign chain[0] = ring_in;
    assign ring_out = chain[NODES];

    // access buses of the nodes
    logic [NODES-1:0]       request;
    logic [NODES-1:0]       write;
    logic [NODES-1:0][9:0]  address;
    logic [NODES-1:0]       done;
    logic [NODES-1:0]       error;

    // Node 0: chip
    logic [3:0]  chip_data;
    logic [31:0] chip_read;

    ring_node #(
        .NODE       (4'd0),
        .WRITE_BITS (4),
        .READ_BITS  (32)
    ) u_node0 (
        .ring_clk           (ring_clk),
        .ring_reset_n       (ring_reset_n),
        .ring_running       (ring_running),
        .ring_in            (chain[0]),
        .ring_out           (chain[1]),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .ring_in_reset_core (ring_in_reset_core),
        .access_request     (request[0]),
        .access_write       (write[0]),
        .access_address     (address[0]),
        .access_write_data  (chip_data),
        .access_done        (done[0]),
        .access_read_data   (chip_read),
        .access_error       (error[0])
    );

    chip_registers #(
        .NUM_BEAMS (NUM_BEAMS)
    ) u_chip (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .access_request      (request[0]),
        .access_write        (write[0]),
        .access_address      (address[0]),
        .access_write_data   (chip_data),
        .access_done         (done[0]),
        .access_read_data    (chip_read),
        .access_error        (error[0]),
        .chip_status         (chip_status),
        .uplink_enable_clear (uplink_enable_clear),
        .uplink_enable       (uplink_enable)
    );

    // Nodes 1 to 4: uplinks
    for (genvar u = 0; u < 4; u++) begin : g_uplink
        logic        unused_data;
        logic [15:0] uplink_read;

        ring_node #(
            .NODE       (4'(1 + u)),
            .WRITE_BITS (1),
            .READ_BITS  (16)
        ) u_node (
            .ring_clk           (ring_clk),
            .ring_reset_n       (ring_reset_n),
            .ring_running       (ring_running),
                .ring_in            (chain[1 + u]),
            .ring_out           (chain[2 + u]),
            .core_clk           (core_clk),
            .core_reset_n       (core_reset_n),
            .ring_in_reset_core (ring_in_reset_core),
            .access_request     (request[1 + u]),
            .access_write       (write[1 + u]),
            .access_address     (address[1 + u]),
            .access_write_data  (unused_data),
            .access_done        (done[1 + u]),
            .access_read_data   (uplink_read),
            .access_error       (error[1 + u])
        );

        uplink_registers u_registers (
            .clk                 (core_clk),
            .rst_n               (core_reset_n),
            .access_request      (request[1 + u]),
            .access_write        (write[1 + u]),
            .access_address      (address[1 + u]),
            .access_done         (done[1 + u]),
            .access_read_data    (uplink_read),
            .access_error        (error[1 + u]),
            .count_cells         (count_cells[u]),
            .count_partial       (count_partial[u]),
            .count_empty         (count_empty[u]),
            .count_uncorrectable (count_uncorrectable[u]),
            .count_pool          (count_pool[u]),
            .count_limit         (count_limit[u])
        );
    end

    // Nodes 5 to 8: channels
    for (genvar c = 0; c < 4; c++) begin : g_channel
        logic [NUM_BEAMS-1:0]    channel_data;
        logic [CHANNEL_READ-1:0] channel_read;

        ring_node #(
            .NODE       (4'(5 + c)),
            .WRITE_BITS (NUM_BEAMS),
            .READ_BITS  (CHANNEL_READ)
        ) u_node (
            .ring_clk           (ring_clk),
            .ring_reset_n       (ring_reset_n),
            .ring_running       (ring_running),
                .ring_in            (chain[5 + c]),
            .ring_out           (chain[6 + c]),
            .core_clk           (core_clk),
            .core_reset_n       (core_reset_n),
            .ring_in_reset_core (ring_in_reset_core),
            .access_request     (request[5 + c]),
            .access_write       (write[5 + c]),
            .access_address     (address[5 + c]),
            .access_write_data  (channel_data),
            .access_done        (done[5 + c]),
            .access_read_data   (channel_read),
            .access_error       (error[5 + c])
        );

        channel_registers #(
            .NUM_BEAMS (NUM_BEAMS),
            .READ_BITS (CHANNEL_READ)
        ) u_registers (
            .clk               (core_clk),
            .rst_n             (core_reset_n),
            .access_request    (request[5 + c]),
            .access_write      (write[5 + c]),
            .access_address    (address[5 + c]),
            .access_write_data (channel_data),
            .access_done       (done[5 + c]),
            .access_read_data  (channel_read),
            .access_error      (error[5 + c]),
            .count_cells       (channel_count_cells[c]),
            .beam_map          (channel_beam_map[c])
        );
    end

    // Node 9: beam queues
    logic [9:0]  beam_data;
    logic [15:0] beam_read;

    ring_node #(
        .NODE       (4'd9),
        .WRITE_BITS (10),
        .READ_BITS  (16)
    ) u_node9 (
        .ring_clk           (ring_clk),
        .ring_reset_n       (ring_reset_n),
        .ring_running       (ring_running),
        .ring_in            (chain[9]),
        .ring_out           (chain[10]),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .ring_in_reset_core (ring_in_reset_core),
        .access_request     (request[9]),
        .access_write       (write[9]),
        .access_address     (address[9]),
        .access_write_data  (beam_data),
        .access_done        (done[9]),
        .access_read_data   (beam_read),
        .access_error       (error[9])
    );

    beam_registers #(
        .NUM_BEAMS (NUM_BEAMS)
    ) u_beams (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .access_request    (request[9]),
        .access_write      (write[9]),
        .access_address    (address[9]),
        .access_write_data (beam_data),
        .access_done       (done[9]),
        .access_read_data  (beam_read),
        .access_error      (error[9]),
        .beam_skip         (beam_skip),
        .beam_length       (beam_length),
        .beam_limit        (beam_limit)
    );

    // Node 10: connection table
    logic [25:0] table_data;
    logic [31:0] table_read;

    ring_node #(
        .NODE       (4'd10),
        .WRITE_BITS (26),
        .READ_BITS  (32)
    ) u_node10 (
        .ring_clk           (ring_clk),
        .ring_reset_n       (ring_reset_n),
        .ring_running       (ring_running),
        .ring_in            (chain[10]),
        .ring_out           (chain[11]),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .ring_in_reset_core (ring_in_reset_core),
        .access_request     (request[10]),
        .access_write       (write[10]),
        .access_address     (address[10]),
        .access_write_data  (table_data),
        .access_done        (done[10]),
        .access_read_data   (table_read),
        .access_error       (error[10])
    );

    table_port u_table (
        .clk                      (core_clk),
        .rst_n                    (core_reset_n),
        .access_request           (request[10]),
        .access_write             (write[10]),
        .access_address           (address[10]),
        .access_write_data        (table_data),
        .access_done              (done[10]),
        .access_read_data         (table_read),
        .access_error             (error[10]),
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
        .table_read_uncorrectable (table_read_uncorrectable)
    );

    // Node 11: memory BIST
    logic        bist_data;
    logic [11:0] bist_read;

    ring_node #(
        .NODE       (4'd11),
        .WRITE_BITS (1),
        .READ_BITS  (12)
    ) u_node11 (
        .ring_clk           (ring_clk),
        .ring_reset_n       (ring_reset_n),
        .ring_running       (ring_running),
        .ring_in            (chain[11]),
        .ring_out           (chain[12]),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .ring_in_reset_core (ring_in_reset_core),
        .access_request     (request[11]),
        .access_write       (write[11]),
        .access_address     (address[11]),
        .access_write_data  (bist_data),
        .access_done        (done[11]),
        .access_read_data   (bist_read),
        .access_error       (error[11])
    );

    bist_registers u_bist (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .access_request    (request[11]),
        .access_write      (write[11]),
        .access_address    (address[11]),
        .access_write_data (bist_data),
        .access_done       (done[11]),
        .access_read_data  (bist_read),
        .access_error      (error[11]),
        .bist_start        (bist_start),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_passed       (bist_passed),
        .bist_failures     (bist_failures)
    );

    // Node 12: memory errors
    logic [31:0] error_data;
    logic [31:0] error_read;

    ring_node #(
        .NODE       (4'd12),
        .WRITE_BITS (32),
        .READ_BITS  (32)
    ) u_node12 (
        .ring_clk           (ring_clk),
        .ring_reset_n       (ring_reset_n),
        .ring_running       (ring_running),
        .ring_in            (chain[12]),
        .ring_out           (chain[13]),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .ring_in_reset_core (ring_in_reset_core),
        .access_request     (request[12]),
        .access_write       (write[12]),
        .access_address     (address[12]),
        .access_write_data  (error_data),
        .access_done        (done[12]),
        .access_read_data   (error_read),
        .access_error       (error[12])
    );

    error_registers u_errors (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .access_request       (request[12]),
        .access_write         (write[12]),
        .access_address       (address[12]),
        .access_write_data    (error_data),
        .access_done          (done[12]),
        .access_read_data     (error_read),
        .access_error         (error[12]),
        .inject_memory        (inject_memory),
        .inject_flip          (inject_flip),
        .inject_armed         (inject_armed),
        .inject_used          (inject_used),
        .memory_corrected     (memory_corrected),
        .memory_uncorrectable (memory_uncorrectable),
        .scrub_enable         (scrub_enable),
        .scrub_interval       (scrub_interval)
    );

endmodule
