// Core of the cell switch: every unit between the pads, wired as the unit contract gives it.
module switch_core #(
    parameter int NUM_BEAMS = 12
) (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       link_clk,
    input  logic       link_rst_n,
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       ring_in,
    output logic       ring_out,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] ul0_data,
    input  logic       ul0_valid,
    input  logic       ul0_sof,
    output logic       ul0_ready,
    input  logic [3:0] ul1_data,
    input  logic       ul1_valid,
    input  logic       ul1_sof,
    output logic       ul1_ready,
    input  logic [3:0] ul2_data,
    input  logic       ul2_valid,
    input  logic       ul2_sof,
    output logic       ul2_ready,
    input  logic [3:0] ul3_data,
    input  logic       ul3_valid,
    input  logic       ul3_sof,
    output logic       ul3_ready,
    output logic       dl0_clk,
    output logic [3:0] dl0_data,
    output logic       dl0_valid,
    output logic       dl0_sof,
    input  logic       dl0_hold,
    output logic       dl1_clk,
    output logic [3:0] dl1_data,
    output logic       dl1_valid,
    output logic       dl1_sof,
    input  logic       dl1_hold,
    output logic       dl2_clk,
    output logic [3:0] dl2_data,
    output logic       dl2_valid,
    output logic       dl2_sof,
    input  logic       dl2_hold,
    output logic       dl3_clk,
    output logic [3:0] dl3_data,
    output logic       dl3_valid,
    output logic       dl3_sof,
    input  logic       dl3_hold
);

    localparam int LABEL_BITS = 26 - NUM_BEAMS;

    // Test clock selection
    logic link_clock;
    logic ring_clock;

    clock_mux u_link_clock_mux (
        .clk0    (link_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (link_clock)
    );

    clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    // Resets
    logic core_reset_n;
    logic link_reset_n;
    logic ring_reset_n;
    logic link_in_reset_core;
    logic ring_in_reset_core;
    logic core_in_reset_link;
    logic core_reset_seen_link;
    logic core_in_reset_ring;
    logic core_reset_echo;
    logic link_reset_echo;
    logic fifo_reset_core_n;
    logic fifo_reset_link_n;
    logic uplink_ready_reset_n;

    reset_control u_reset (
        .core_clk             (core_clk),
        .link_clk             (link_clock),
        .ring_clk             (ring_clock),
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

    // Pins by port
    logic [3:0][3:0] ul_data;
    logic [3:0]      ul_valid;
    logic [3:0]      ul_sof;
    logic [3:0]      ul_ready;
    logic [3:0]      dl_clk;
    logic [3:0][3:0] dl_data;
    logic [3:0]      dl_valid;
    logic [3:0]      dl_sof;
    logic [3:0]      dl_hold;

    assign ul_data  = {ul3_data, ul2_data, ul1_data, ul0_data};
    assign ul_valid = {ul3_valid, ul2_valid, ul1_valid, ul0_valid};
    assign ul_sof   = {ul3_sof, ul2_sof, ul1_sof, ul0_sof};
    assign dl_hold  = {dl3_hold, dl2_hold, dl1_hold, dl0_hold};

    assign ul0_ready = ul_ready[0];
    assign ul1_ready = ul_ready[1];
    assign ul2_ready = ul_ready[2];
    assign ul3_ready = ul_ready[3];
    assign dl0_clk   = dl_clk[0];
    assign dl1_clk   = dl_clk[1];
    assign dl2_clk   = dl_clk[2];
    assign dl3_clk   = dl_clk[3];
    assign dl0_data  = dl_data[0];
    assign dl1_data  = dl_data[1];
    assign dl2_data  = dl_data[2];
    assign dl3_data  = dl_data[3];
    assign dl0_valid = dl_valid[0];
    assign dl1_valid = dl_valid[1];
    assign dl2_valid = dl_valid[2];
    assign dl3_valid = dl_valid[3];
    assign dl0_sof   = dl_sof[0];
    assign dl1_sof   = dl_sof[1];
    assign dl2_sof   = dl_sof[2];
    assign dl3_sof   = dl_sof[3];

    // Control and configuration
    logic                             datapath_reset_n;
    logic                             datapath_stop;
    logic                             restart_hold;
    logic                             datapath_idle;
    logic                             init_done;
    logic [3:0]                       uplink_accept;
    logic [3:0]                       uplink_open;
    logic [3:0]                       uplink_enable;
    logic                             uplink_enable_clear;
    logic [3:0]                       chip_status;
    logic [3:0][NUM_BEAMS-1:0]        channel_beam_map;
    logic [NUM_BEAMS-1:0][9:0]        beam_limit;
    logic [NUM_BEAMS-1:0][10:0]       beam_length;
    logic                             scrub_enable;
    logic [11:0]                      scrub_interval;

    // Uplinks and cell assemblers
    logic [3:0][33:0]                 fifo_data;
    logic [3:0]                       fifo_valid;
    logic [3:0]                       fifo_pop;
    logic [3:0]                       lookup_request;
    logic [3:0][8:0]                  lookup_index;
    logic [3:0]                       lookup_grant;
    logic [3:0]                       lookup_valid;
    logic [NUM_BEAMS-1:0]             lookup_mask;
    logic [LABEL_BITS-1:0]            lookup_label;
    logic                             lookup_error;
    logic [3:0]                       write_request;
    logic [3:0]                       write_grant;
    logic [3:0][8:0]                  write_cell;
    logic [3:0][2:0]                  buffer_index;
    logic [3:0]                       buffer_read;
    logic [3:0][63:0]                 buffer_word;
    logic [3:0]                       write_done;
    logic [3:0]                       enqueue_request;
    logic [3:0][8:0]                  enqueue_cell;
    logic [3:0][NUM_BEAMS-1:0]        enqueue_mask;
    logic [3:0]                       enqueue_accept;
    logic [3:0]                       assembler_idle;
    logic [3:0]                       count_cells;
    logic [3:0]                       count_partial;
    logic [3:0]                       count_empty;
    logic [3:0]                       count_uncorrectable;
    logic [3:0]                       count_pool;
    logic [3:0]                       count_pool_assembler;
    logic [3:0]                       count_pool_queue;
    logic [3:0]                       count_limit;
    logic [9:0]                       free_cells;
    logic [10:0]                      free_descriptors;

    for (genvar u = 0; u < 4; u++) begin : gen_uplink
        uplink_rx u_uplink (
            .link_clk           (link_clock),
            .link_reset_n       (link_reset_n),
            .fifo_reset_link_n  (fifo_reset_link_n),
            .ready_reset_n      (uplink_ready_reset_n),
            .core_in_reset_link (core_in_reset_link),
            .core_reset_seen    (core_reset_seen_link),
            .link_reset_echo    (link_reset_echo),
            .uplink_accept      (uplink_accept[u]),
            .uplink_open        (uplink_open[u]),
            .ul_data            (ul_data[u]),
            .ul_valid           (ul_valid[u]),
            .ul_sof             (ul_sof[u]),
            .ul_ready           (ul_ready[u]),
            .core_clk           (core_clk),
            .core_reset_n       (datapath_reset_n),
            .fifo_reset_core_n  (fifo_reset_core_n),
            .fifo_data          (fifo_data[u]),
            .fifo_valid         (fifo_valid[u]),
            .fifo_pop           (fifo_pop[u]),
            .scan_en            (scan_en)
        );

        cell_assembler #(
            .NUM_BEAMS(NUM_BEAMS)
        ) u_assembler (
            .clk                 (core_clk),
            .rst_n               (datapath_reset_n),
            .fifo_data           (fifo_data[u]),
            .fifo_valid          (fifo_valid[u]),
            .fifo_pop            (fifo_pop[u]),
            .lookup_request      (lookup_request[u]),
            .lookup_index        (lookup_index[u]),
            .lookup_grant        (lookup_grant[u]),
            .lookup_valid        (lookup_valid[u]),
            .lookup_mask         (lookup_mask),
            .lookup_label        (lookup_label),
            .lookup_error        (lookup_error),
            .free_cells          (free_cells),
            .free_descriptors    (free_descriptors),
            .write_request       (write_request[u]),
            .write_grant         (write_grant[u]),
            .write_cell          (write_cell[u]),
            .buffer_index        (buffer_index[u]),
            .buffer_read         (buffer_read[u]),
            .buffer_word         (buffer_word[u]),
            .write_done          (write_done[u]),
            .enqueue_request     (enqueue_request[u]),
            .enqueue_cell        (enqueue_cell[u]),
            .enqueue_mask        (enqueue_mask[u]),
            .enqueue_accept      (enqueue_accept[u]),
            .link_in_reset_core  (link_in_reset_core),
            .datapath_stop       (datapath_stop),
            .idle                (assembler_idle[u]),
            .count_partial       (count_partial[u]),
            .count_empty         (count_empty[u]),
            .count_uncorrectable (count_uncorrectable[u]),
            .count_pool          (count_pool_assembler[u]),
            .scan_en             (scan_en)
        );
    end

    assign count_pool = count_pool_assembler | count_pool_queue;

    // Memory BIST
    logic                   bist_start;
    logic                   bist_running;
    logic                   bist_done;
    logic                   bist_passed;
    logic [11:0]            bist_failures;
    logic                   bist_restart;
    logic [11:0][16:0]      bist_command;
    logic [11:0]            bist_fail;

    mbist_ctrl u_bist (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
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

    // Connection table
    logic        table_request;
    logic        table_write;
    logic [8:0]  table_index;
    logic [25:0] table_write_data;
    logic        table_grant;
    logic        table_error;
    logic        table_read_valid;
    logic [25:0] table_read_data;
    logic        table_read_corrected;
    logic        table_read_uncorrectable;
    logic        table_init_done;
    logic        lookup_idle;
    logic [3:0]  scrub_request;
    logic [8:0]  scrub_address;
    logic [3:0]  scrub_done;
    logic [1:0]  inject_memory;
    logic [31:0] inject_flip;
    logic        inject_armed;
    logic        inject_used_table;
    logic        inject_used_queue;
    logic [3:0]  memory_corrected;
    logic [3:0]  memory_uncorrectable;

    conn_lookup #(
        .NUM_BEAMS(NUM_BEAMS)
    ) u_lookup (
        .clk                      (core_clk),
        .rst_n                    (datapath_reset_n),
        .lookup_request           (lookup_request),
        .lookup_index             (lookup_index),
        .lookup_grant             (lookup_grant),
        .lookup_valid             (lookup_valid),
        .lookup_mask              (lookup_mask),
        .lookup_label             (lookup_label),
        .lookup_error             (lookup_error),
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
        .scrub_request            (scrub_request[0]),
        .scrub_address            (scrub_address),
        .scrub_done               (scrub_done[0]),
        .inject_armed             (inject_armed && inject_memory == 2'd0),
        .inject_flip              (inject_flip),
        .inject_used              (inject_used_table),
        .count_corrected          (memory_corrected[0]),
        .count_uncorrectable      (memory_uncorrectable[0]),
        .datapath_stop            (datapath_stop),
        .table_init_done          (table_init_done),
        .idle                     (lookup_idle),
        .bist_command             (bist_command[8]),
        .bist_fail                (bist_fail[8])
    );

    mem_scrubber u_scrubber (
        .clk            (core_clk),
        .rst_n          (datapath_reset_n),
        .scrub_enable   (scrub_enable),
        .scrub_interval (scrub_interval),
        .init_done      (init_done),
        .datapath_stop  (datapath_stop),
        .scrub_request  (scrub_request),
        .scrub_address  (scrub_address),
        .scrub_done     (scrub_done)
    );

    // Matcher and slot schedule
    logic [NUM_BEAMS-1:0]       head_valid;
    logic [NUM_BEAMS-1:0][8:0]  head_cell;
    logic [NUM_BEAMS-1:0]       dequeue;
    logic [3:0]                 channel_ready;
    logic [3:0]                 channel_reserve;
    logic [2:0]                 slot_phase;
    logic [7:0]                 read_plan_valid;
    logic [7:0][5:0]            read_plan_cell;
    logic [7:0][1:0]            read_plan_channel;
    logic [7:0][4:0]            read_plan_beam;
    logic                       matcher_idle;

    matcher #(
        .NUM_BEAMS(NUM_BEAMS)
    ) u_matcher (
        .clk               (core_clk),
        .rst_n             (datapath_reset_n),
        .head_valid        (head_valid),
        .head_cell         (head_cell),
        .channel_beam_map  (channel_beam_map),
        .channel_ready     (channel_ready),
        .datapath_stop     (datapath_stop || restart_hold),
        .dequeue           (dequeue),
        .channel_reserve   (channel_reserve),
        .slot_phase        (slot_phase),
        .read_plan_valid   (read_plan_valid),
        .read_plan_cell    (read_plan_cell),
        .read_plan_channel (read_plan_channel),
        .read_plan_beam    (read_plan_beam),
        .matcher_idle      (matcher_idle)
    );

    // Write crossbar
    logic [7:0]       bank_has_free;
    logic [7:0][5:0]  bank_free_cell;
    logic [7:0]       allocate;
    logic [7:0]       bank_write_valid;
    logic [7:0][5:0]  bank_write_cell;
    logic [7:0][63:0] bank_write_data;
    logic             write_idle;

    write_xbar u_write_xbar (
        .clk              (core_clk),
        .rst_n            (datapath_reset_n),
        .slot_phase       (slot_phase),
        .datapath_stop    (datapath_stop),
        .read_plan_valid  (read_plan_valid),
        .bank_has_free    (bank_has_free),
        .bank_free_cell   (bank_free_cell),
        .allocate         (allocate),
        .write_request    (write_request),
        .write_grant      (write_grant),
        .write_cell       (write_cell),
        .buffer_index     (buffer_index),
        .buffer_read      (buffer_read),
        .buffer_word      (buffer_word),
        .write_done       (write_done),
        .bank_write_valid (bank_write_valid),
        .bank_write_cell  (bank_write_cell),
        .bank_write_data  (bank_write_data),
        .write_idle       (write_idle)
    );

    // Buffer banks
    logic [7:0][63:0] bank_read_data;
    logic [7:0]       bank_read_valid;

    buffer_bank u_bank0 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[0]),
        .read_cell    (read_plan_cell[0]),
        .write_start  (bank_write_valid[0]),
        .write_cell   (bank_write_cell[0]),
        .write_data   (bank_write_data[0]),
        .read_data    (bank_read_data[0]),
        .read_valid   (bank_read_valid[0]),
        .bist_command (bist_command[0]),
        .bist_fail    (bist_fail[0])
    );

    buffer_bank u_bank1 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[1]),
        .read_cell    (read_plan_cell[1]),
        .write_start  (bank_write_valid[1]),
        .write_cell   (bank_write_cell[1]),
        .write_data   (bank_write_data[1]),
        .read_data    (bank_read_data[1]),
        .read_valid   (bank_read_valid[1]),
        .bist_command (bist_command[1]),
        .bist_fail    (bist_fail[1])
    );

    buffer_bank u_bank2 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[2]),
        .read_cell    (read_plan_cell[2]),
        .write_start  (bank_write_valid[2]),
        .write_cell   (bank_write_cell[2]),
        .write_data   (bank_write_data[2]),
        .read_data    (bank_read_data[2]),
        .read_valid   (bank_read_valid[2]),
        .bist_command (bist_command[2]),
        .bist_fail    (bist_fail[2])
    );

    buffer_bank u_bank3 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[3]),
        .read_cell    (read_plan_cell[3]),
        .write_start  (bank_write_valid[3]),
        .write_cell   (bank_write_cell[3]),
        .write_data   (bank_write_data[3]),
        .read_data    (bank_read_data[3]),
        .read_valid   (bank_read_valid[3]),
        .bist_command (bist_command[3]),
        .bist_fail    (bist_fail[3])
    );

    buffer_bank u_bank4 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[4]),
        .read_cell    (read_plan_cell[4]),
        .write_start  (bank_write_valid[4]),
        .write_cell   (bank_write_cell[4]),
        .write_data   (bank_write_data[4]),
        .read_data    (bank_read_data[4]),
        .read_valid   (bank_read_valid[4]),
        .bist_command (bist_command[4]),
        .bist_fail    (bist_fail[4])
    );

    buffer_bank u_bank5 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[5]),
        .read_cell    (read_plan_cell[5]),
        .write_start  (bank_write_valid[5]),
        .write_cell   (bank_write_cell[5]),
        .write_data   (bank_write_data[5]),
        .read_data    (bank_read_data[5]),
        .read_valid   (bank_read_valid[5]),
        .bist_command (bist_command[5]),
        .bist_fail    (bist_fail[5])
    );

    buffer_bank u_bank6 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[6]),
        .read_cell    (read_plan_cell[6]),
        .write_start  (bank_write_valid[6]),
        .write_cell   (bank_write_cell[6]),
        .write_data   (bank_write_data[6]),
        .read_data    (bank_read_data[6]),
        .read_valid   (bank_read_valid[6]),
        .bist_command (bist_command[6]),
        .bist_fail    (bist_fail[6])
    );

    buffer_bank u_bank7 (
        .clk          (core_clk),
        .rst_n        (datapath_reset_n),
        .slot_phase   (slot_phase),
        .read_start   (read_plan_valid[7]),
        .read_cell    (read_plan_cell[7]),
        .write_start  (bank_write_valid[7]),
        .write_cell   (bank_write_cell[7]),
        .write_data   (bank_write_data[7]),
        .read_data    (bank_read_data[7]),
        .read_valid   (bank_read_valid[7]),
        .bist_command (bist_command[7]),
        .bist_fail    (bist_fail[7])
    );

    // Read crossbar
    logic [3:0]       burst_valid;
    logic [3:0]       burst_first;
    logic [3:0][63:0] burst_data;
    logic [3:0][4:0]  burst_beam;
    logic             read_done;
    logic [8:0]       read_done_cell;
    logic             read_idle;

    read_xbar u_read_xbar (
        .clk               (core_clk),
        .rst_n             (datapath_reset_n),
        .slot_phase        (slot_phase),
        .read_plan_valid   (read_plan_valid),
        .read_plan_cell    (read_plan_cell),
        .read_plan_channel (read_plan_channel),
        .read_plan_beam    (read_plan_beam),
        .bank_read_data    (bank_read_data),
        .bank_read_valid   (bank_read_valid),
        .burst_valid       (burst_valid),
        .burst_first       (burst_first),
        .burst_data        (burst_data),
        .burst_beam        (burst_beam),
        .read_done         (read_done),
        .read_done_cell    (read_done_cell),
        .read_idle         (read_idle)
    );

    // Queue manager
    logic [NUM_BEAMS-1:0] beam_skip;
    logic                 queue_init_done;
    logic                 queue_idle;
    logic                 queue_memory_error;

    queue_manager #(
        .NUM_BEAMS(NUM_BEAMS)
    ) u_queue (
        .clk                  (core_clk),
        .rst_n                (datapath_reset_n),
        .enqueue_request      (enqueue_request),
        .enqueue_cell         (enqueue_cell),
        .enqueue_mask         (enqueue_mask),
        .enqueue_accept       (enqueue_accept),
        .bank_has_free        (bank_has_free),
        .bank_free_cell       (bank_free_cell),
        .allocate             (allocate),
        .free_cells           (free_cells),
        .free_descriptors     (free_descriptors),
        .head_valid           (head_valid),
        .head_cell            (head_cell),
        .dequeue              (dequeue),
        .read_done            (read_done),
        .read_done_cell       (read_done_cell),
        .scrub_request        (scrub_request[3:1]),
        .scrub_address        (scrub_address),
        .scrub_done           (scrub_done[3:1]),
        .count_corrected      (memory_corrected[3:1]),
        .count_uncorrectable  (memory_uncorrectable[3:1]),
        .inject_memory        (inject_memory),
        .inject_flip          (inject_flip),
        .inject_armed         (inject_armed && inject_memory != 2'd0),
        .inject_used          (inject_used_queue),
        .beam_limit           (beam_limit),
        .beam_length          (beam_length),
        .beam_skip            (beam_skip),
        .drop_limit           (count_limit),
        .drop_pool            (count_pool_queue),
        .cell_accepted        (count_cells),
        .datapath_stop        (datapath_stop),
        .queue_init_done      (queue_init_done),
        .queue_idle           (queue_idle),
        .queue_memory_error   (queue_memory_error),
        .bist_command         (bist_command[11:9]),
        .bist_fail            (bist_fail[11:9])
    );

    // Downlink channels
    logic [3:0] channel_count_cells;

    for (genvar c = 0; c < 4; c++) begin : gen_channel
        channel_tx u_channel (
            .core_clk           (core_clk),
            .core_reset_n       (datapath_reset_n),
            .fifo_reset_core_n  (fifo_reset_core_n),
            .link_in_reset_core (link_in_reset_core),
            .core_reset_echo    (core_reset_echo),
            .channel_reserve    (channel_reserve[c]),
            .burst_valid        (burst_valid[c]),
            .burst_first        (burst_first[c]),
            .burst_data         (burst_data[c]),
            .burst_beam         (burst_beam[c]),
            .channel_ready      (channel_ready[c]),
            .count_cells        (channel_count_cells[c]),
            .link_clk           (link_clock),
            .link_reset_n       (link_reset_n),
            .fifo_reset_link_n  (fifo_reset_link_n),
            .core_in_reset_link (core_in_reset_link),
            .test_mode          (test_mode),
            .scan_en            (scan_en),
            .dl_hold            (dl_hold[c]),
            .dl_clk             (dl_clk[c]),
            .dl_data            (dl_data[c]),
            .dl_valid           (dl_valid[c]),
            .dl_sof             (dl_sof[c])
        );
    end

    // Chip control
    logic [8:0] unit_idle;

    assign unit_idle = {queue_idle, read_idle, write_idle, matcher_idle, lookup_idle, assembler_idle};

    chip_control #(
        .NUM_BEAMS   (NUM_BEAMS),
        .IDLE_INPUTS (9)
    ) u_control (
        .clk                 (core_clk),
        .core_reset_n        (core_reset_n),
        .core_rst_n          (core_rst_n),
        .test_mode           (test_mode),
        .uplink_enable       (uplink_enable),
        .table_init_done     (table_init_done),
        .queue_init_done     (queue_init_done),
        .bist_running        (bist_running),
        .bist_restart        (bist_restart),
        .queue_memory_error  (queue_memory_error),
        .link_in_reset_core  (link_in_reset_core),
        .read_path_idle      (read_idle && matcher_idle),
        .free_cells          (free_cells),
        .free_descriptors    (free_descriptors),
        .unit_idle           (unit_idle),
        .datapath_reset_n    (datapath_reset_n),
        .restart_hold        (restart_hold),
        .uplink_accept       (uplink_accept),
        .uplink_open         (uplink_open),
        .init_done           (init_done),
        .datapath_idle       (datapath_idle),
        .uplink_enable_clear (uplink_enable_clear),
        .chip_status         (chip_status)
    );

    // Register ring
    register_ring #(
        .NUM_BEAMS(NUM_BEAMS)
    ) u_ring (
        .ring_clk                 (ring_clock),
        .ring_reset_n             (ring_reset_n),
        .ring_in                  (ring_in),
        .ring_out                 (ring_out),
        .core_clk                 (core_clk),
        .core_reset_n             (core_reset_n),
        .ring_in_reset_core       (ring_in_reset_core),
        .chip_status              (chip_status),
        .uplink_enable_clear      (uplink_enable_clear),
        .uplink_enable            (uplink_enable),
        .count_cells              (count_cells),
        .count_partial            (count_partial),
        .count_empty              (count_empty),
        .count_uncorrectable      (count_uncorrectable),
        .count_pool               (count_pool),
        .count_limit              (count_limit),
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
        .inject_used              (inject_used_table || inject_used_queue),
        .memory_corrected         (memory_corrected),
        .memory_uncorrectable     (memory_uncorrectable),
        .scrub_enable             (scrub_enable),
        .scrub_interval           (scrub_interval)
    );

endmodule
