// Reset synchronizers of the three domains and the copies that each domain keeps of the others.
// Every copy is synchronized in assertion and release, and it reads "in reset" while its own domain is
// in reset, so a running register never sees another domain's reset change asynchronously. The echoes
// bring a domain's own reset back from the far domain, which lets a FIFO writer wait until its reader
// has stopped flushing. One more copy of the core reset in the link domain is not forced by the link
// reset, so that the uplink receivers can tell a core reset from a link reset. In test_mode every output
// follows the pads directly.
module reset_control (
    input  logic core_clk,
    input  logic link_clk,
    input  logic ring_clk,
    input  logic core_rst_n,
    input  logic link_rst_n,
    input  logic ring_rst_n,
    input  logic test_mode,
    output logic core_reset_n,
    output logic link_reset_n,
    output logic ring_reset_n,
    output logic link_in_reset_core,
    output logic ring_in_reset_core,
    output logic core_in_reset_link,
    output logic core_in_reset_ring,
    output logic core_reset_seen_link,
    output logic core_reset_echo,
    output logic link_reset_echo,
    output logic fifo_reset_core_n,
    output logic fifo_reset_link_n,
    output logic uplink_ready_reset_n
);

    logic core_synced_n;
    logic link_synced_n;
    logic ring_synced_n;
    logic link_running_core;
    logic ring_running_core;
    logic core_running_link;
    logic core_running_ring;
    logic core_running_seen;
    logic core_running_seen_selected;
    logic core_running_echo;
    logic link_running_echo;
    logic link_running_core_selected;
    logic ring_running_core_selected;
    logic core_running_link_selected;
    logic core_running_ring_selected;
    logic core_running_echo_selected;
    logic link_running_echo_selected;
    logic fifo_pads_n;
    logic fifo_core_synced_n;
    logic fifo_link_synced_n;
    logic ready_pads_n;
    logic ready_synced_n;

    // Own domains
    sync_cell u_core_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_synced_n)
    );

    sync_cell u_link_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (1'b1),
        .q     (link_synced_n)
    );

    sync_cell u_ring_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (1'b1),
        .q     (ring_synced_n)
    );

    reset_mux u_core_reset_n_mux (
        .functional_n (core_synced_n),
        .test_n       (core_rst_n),
        .test_mode    (test_mode),
        .reset_n      (core_reset_n)
    );

    reset_mux u_link_reset_n_mux (
        .functional_n (link_synced_n),
        .test_n       (link_rst_n),
        .test_mode    (test_mode),
        .reset_n      (link_reset_n)
    );

    reset_mux u_ring_reset_n_mux (
        .functional_n (ring_synced_n),
        .test_n       (ring_rst_n),
        .test_mode    (test_mode),
        .reset_n      (ring_reset_n)
    );


    // Copies of the other domains
    sync_cell u_link_copy_core (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (link_synced_n),
        .q     (link_running_core)
    );

    sync_cell u_ring_copy_core (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (ring_synced_n),
        .q     (ring_running_core)
    );

    sync_cell u_core_copy_link (
        .clk   (link_clk),
        .rst_n (link_reset_n),
        .d     (core_synced_n),
        .q     (core_running_link)
    );

    sync_cell u_core_copy_ring (
        .clk   (ring_clk),
        .rst_n (ring_reset_n),
        .d     (core_synced_n),
        .q     (core_running_ring)
    );

    // Each choice of test mode is a kept mux, so that with test_mode low no pad reaches a running register
    reset_mux u_link_in_reset_core_mux (
        .functional_n (link_running_core),
        .test_n       (link_rst_n),
        .test_mode    (test_mode),
        .reset_n      (link_running_core_selected)
    );

    reset_mux u_ring_in_reset_core_mux (
        .functional_n (ring_running_core),
        .test_n       (ring_rst_n),
        .test_mode    (test_mode),
        .reset_n      (ring_running_core_selected)
    );

    reset_mux u_core_in_reset_link_mux (
        .functional_n (core_running_link),
        .test_n       (core_rst_n),
        .test_mode    (test_mode),
        .reset_n      (core_running_link_selected)
    );

    reset_mux u_core_in_reset_ring_mux (
        .functional_n (core_running_ring),
        .test_n       (core_rst_n),
        .test_mode    (test_mode),
        .reset_n      (core_running_ring_selected)
    );

    // Core reset alone, cleared only with the FIFO pointers
    sync_cell u_core_seen_link (
        .clk   (link_clk),
        .rst_n (fifo_reset_link_n),
        .d     (core_synced_n),
        .q     (core_running_seen)
    );

    reset_mux u_core_reset_seen_link_mux (
        .functional_n (core_running_seen),
        .test_n       (core_rst_n),
        .test_mode    (test_mode),
        .reset_n      (core_running_seen_selected)
    );

    assign link_in_reset_core = !link_running_core_selected;
    assign ring_in_reset_core = !ring_running_core_selected;
    assign core_in_reset_link = !core_running_link_selected;
    assign core_in_reset_ring = !core_running_ring_selected;
    assign core_reset_seen_link = !core_running_seen_selected;

    // Echoes of the own reset from the far domain
    sync_cell u_core_echo (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (core_running_link),
        .q     (core_running_echo)
    );

    sync_cell u_link_echo (
        .clk   (link_clk),
        .rst_n (link_reset_n),
        .d     (link_running_core),
        .q     (link_running_echo)
    );

    reset_mux u_core_reset_echo_mux (
        .functional_n (core_running_echo),
        .test_n       (core_rst_n),
        .test_mode    (test_mode),
        .reset_n      (core_running_echo_selected)
    );

    reset_mux u_link_reset_echo_mux (
        .functional_n (link_running_echo),
        .test_n       (link_rst_n),
        .test_mode    (test_mode),
        .reset_n      (link_running_echo_selected)
    );

    assign core_reset_echo = !core_running_echo_selected;
    assign link_reset_echo = !link_running_echo_selected;

    // FIFO pointers, cleared only while core and link are both in reset
    assign fifo_pads_n = core_rst_n | link_rst_n;

    sync_cell u_fifo_core_sync (
        .clk   (core_clk),
        .rst_n (fifo_pads_n),
        .d     (1'b1),
        .q     (fifo_core_synced_n)
    );

    sync_cell u_fifo_link_sync (
        .clk   (link_clk),
        .rst_n (fifo_pads_n),
        .d     (1'b1),
        .q     (fifo_link_synced_n)
    );

    reset_mux u_fifo_reset_core_n_mux (
        .functional_n (fifo_core_synced_n),
        .test_n       (fifo_pads_n),
        .test_mode    (test_mode),
        .reset_n      (fifo_reset_core_n)
    );

    reset_mux u_fifo_reset_link_n_mux (
        .functional_n (fifo_link_synced_n),
        .test_n       (fifo_pads_n),
        .test_mode    (test_mode),
        .reset_n      (fifo_reset_link_n)
    );


    // Uplink ready registers, cleared at once by either pad
    assign ready_pads_n = core_rst_n & link_rst_n;

    sync_cell u_ready_sync (
        .clk   (link_clk),
        .rst_n (ready_pads_n),
        .d     (1'b1),
        .q     (ready_synced_n)
    );

    reset_mux u_uplink_ready_reset_n_mux (
        .functional_n (ready_synced_n),
        .test_n       (ready_pads_n),
        .test_mode    (test_mode),
        .reset_n      (uplink_ready_reset_n)
    );


endmodule
