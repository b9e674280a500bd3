// Receiver of one uplink: nibbles are captured beside the pads, framed into cells of 16 words of 32 bits
// and pushed with their start-of-cell and abort flags into the FIFO that the cell assembler reads.
// A sof inside a cell, a nibble lost while the uplink is closed, and a word that finds the FIFO full each
// end the cell with an abort word, sent as soon as there is room. After a loss, nibbles are discarded up
// to the next sof. A cell cut by a link reset before its first word was pushed gets an abort word of its
// own after the reset, so that the assembler counts it.
module uplink_rx (
    input  logic        link_clk,
    input  logic        link_reset_n,
    input  logic        fifo_reset_link_n,
    input  logic        ready_reset_n,
    input  logic        core_in_reset_link,
    input  logic        core_reset_seen,
    input  logic        link_reset_echo,
    input  logic        uplink_accept,
    input  logic        uplink_open,
    input  logic [3:0]  ul_data,
    input  logic        ul_valid,
    input  logic        ul_sof,
    output logic        ul_ready,
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        fifo_reset_core_n,
    output logic [33:0] fifo_data,
    output logic        fifo_valid,
    input  logic        fifo_pop,
    input  logic        scan_en
);

    logic [3:0]  capture_data;
    logic        capture_valid;
    logic        capture_sof;
    logic        capture_open;
    logic        accept_seen;
    logic        open_seen;
    logic        running;
    logic        open_now;
    logic        open_shown;
    logic        in_frame;
    logic [6:0]  nibble_count;
    logic [27:0] word_shift;
    logic        abort_pending;
    logic [2:0]  abort_cause;
    logic [3:0]  write_space;
    logic        room;
    logic        nibble_taken;
    logic        nibble_lost;
    logic        starts_cell;
    logic        continues_cell;
    logic        word_done;
    logic        word_push;
    logic        word_dropped;
    logic        sof_abort;
    logic        closed_abort;
    logic        abort_push;
    logic [2:0]  cause_now;
    logic        push;
    logic [33:0] push_data;
    logic [1:0]  stop_age;
    logic        stop_hold;
    logic        stop_decide;
    logic        link_running_seen;
    logic        link_stop;
    logic        link_stop_now;
    logic        core_after_link;
    logic        cell_begun;
    logic        cell_next;
    logic [1:0]  cut_candidate;
    logic [1:0]  cut_pending;
    logic [2:0]  cut_sum;
    logic        cut_push;

    // Stop of the link side
    // The capture and framing state is not cleared by the link reset itself. On the first edge of a stop by
    // either reset it is read for cells whose first word never reached the FIFO, and the framing holds until
    // the synchronized link reset tells a link reset from a core reset on the third edge. Only a link reset
    // keeps the records. A core reset that comes before the link side runs again continues the same stop and
    // drops them too. It is seen on core_reset_seen, the copy of the core reset that a link reset does not force.
    sync_cell u_link_reset_sync (
        .clk   (link_clk),
        .rst_n (fifo_reset_link_n),
        .d     (link_reset_n),
        .q     (link_running_seen)
    );

    assign stop_hold = !running && stop_age < 2'd2;
    assign stop_decide = !running && stop_age == 2'd2;
    assign core_after_link = link_stop && core_reset_seen;
    assign link_stop_now = (link_stop && !core_after_link) || (stop_decide && !link_running_seen);

    always_ff @(posedge link_clk or negedge fifo_reset_link_n) begin
        if (!fifo_reset_link_n) begin
            stop_age <= '0;
            link_stop <= 1'b0;
        end else if (running) begin
            stop_age <= '0;
            link_stop <= 1'b0;
        end else begin
            if (stop_age != 2'd3) begin
                stop_age <= stop_age + 2'd1;
            end
            link_stop <= link_stop_now;
        end
    end

    // Capture beside the pads
    always_ff @(posedge link_clk or negedge fifo_reset_link_n) begin
        if (!fifo_reset_link_n) begin
            capture_data <= '0;
            capture_valid <= 1'b0;
            capture_sof <= 1'b0;
        end else begin
            capture_data <= ul_data;
            capture_valid <= ul_valid;
            capture_sof <= ul_sof;
        end
    end

    // Core permissions
    sync_cell u_accept_sync (
        .clk   (link_clk),
        .rst_n (link_reset_n),
        .d     (uplink_accept),
        .q     (accept_seen)
    );

    sync_cell u_open_sync (
        .clk   (link_clk),
        .rst_n (link_reset_n),
        .d     (uplink_open),
        .q     (open_seen)
    );

    assign running = !core_in_reset_link && !link_reset_echo;
    assign open_now = open_seen && running;

    // ready is cleared at once by either reset pad through ready_reset_n
    always_ff @(posedge link_clk or negedge ready_reset_n) begin
        if (!ready_reset_n) begin
            ul_ready <= 1'b0;
        end else begin
            ul_ready <= accept_seen && running;
        end
    end

    // open_shown turns with ul_ready, and capture_open is the state that the nibble in the capture
    // register was sent under, so a nibble is lost exactly when the pin showed the uplink closed.
    always_ff @(posedge link_clk or negedge fifo_reset_link_n) begin
        if (!fifo_reset_link_n) begin
            open_shown <= 1'b0;
            capture_open <= 1'b0;
        end else begin
            open_shown <= open_now;
            capture_open <= open_shown;
        end
    end

    // Framing
    assign room = write_space != '0;
    assign nibble_taken = capture_valid && capture_open && running;
    assign nibble_lost = capture_valid && !nibble_taken;
    assign starts_cell = nibble_taken && capture_sof;
    assign continues_cell = nibble_taken && !capture_sof && in_frame;
    assign sof_abort = starts_cell && in_frame && (nibble_count != '0);
    assign closed_abort = nibble_lost && in_frame && (nibble_count != '0);
    assign word_done = continues_cell && (nibble_count[2:0] == 3'd7);
    assign word_push = word_done && room && !abort_pending;
    assign word_dropped = word_done && !word_push;
    assign cause_now = abort_cause | {closed_abort, sof_abort, 1'b0};

    // An abort never shares a cycle with a data word, and it goes ahead of every word of the next cell
    assign abort_push = (abort_pending || sof_abort || closed_abort) && room && !word_done && running;
    assign cut_push = cut_pending != '0 && !abort_push && room && !word_done && running;

    always_ff @(posedge link_clk or negedge fifo_reset_link_n) begin
        if (!fifo_reset_link_n) begin
            word_shift <= '0;
        end else if (nibble_taken) begin
            word_shift <= {word_shift[23:0], capture_data};
        end
    end

    always_ff @(posedge link_clk or negedge fifo_reset_link_n) begin
        if (!fifo_reset_link_n) begin
            in_frame <= 1'b0;
            nibble_count <= '0;
        end else if (stop_hold) begin
            in_frame <= in_frame;
            nibble_count <= nibble_count;
        end else if (!running) begin
            in_frame <= 1'b0;
            nibble_count <= '0;
        end else if (starts_cell) begin
            in_frame <= 1'b1;
            nibble_count <= 7'd1;
        end else if (word_dropped || (nibble_lost && in_frame)) begin
            in_frame <= 1'b0;
            nibble_count <= '0;
        end else if (continues_cell) begin
            nibble_count <= nibble_count + 1'b1;
        end
    end

    // An abort still owed at a link reset is sent after it, and a core reset drops it.
    always_ff @(posedge link_clk or negedge fifo_reset_link_n) begin
        if (!fifo_reset_link_n) begin
            abort_pending <= 1'b0;
            abort_cause <= '0;
        end else if (stop_hold || (!running && link_stop_now)) begin
            abort_pending <= abort_pending;
            abort_cause <= abort_cause;
        end else if (!running || abort_push) begin
            abort_pending <= 1'b0;
            abort_cause <= '0;
        end else if (sof_abort || closed_abort || word_dropped) begin
            abort_pending <= 1'b1;
            abort_cause <= cause_now | {2'b00, word_dropped};
        end
    end

    // Cells cut by a link reset
    // A cell counts as begun once a nibble of it was taken, or once a nibble that starts it sits in the capture
    // register. Its first word carries the start bit, so once that word is in the FIFO the assembler counts the
    // cell. A sof in the capture register behind 1 to 7 taken nibbles is two such cells, and each gets a record.
    assign cell_begun = in_frame && nibble_count != '0 && nibble_count[6:3] == 4'd0;
    assign cell_next = capture_valid && capture_open && (capture_sof || (in_frame && nibble_count == '0));

    // Three records at most: a fourth needs another link reset within the cycles that push the first ones.
    assign cut_sum = cut_pending + cut_candidate[0] + cut_candidate[1];

    always_ff @(posedge link_clk or negedge fifo_reset_link_n) begin
        if (!fifo_reset_link_n) begin
            cut_candidate <= '0;
            cut_pending <= '0;
        end else begin
            if (!running && stop_age == 2'd0) begin
                cut_candidate <= {cell_next, cell_begun};
            end
            if (stop_decide) begin
                cut_pending <= !link_stop_now ? 2'd0 : cut_sum[2] ? 2'd3 : cut_sum[1:0];
            end else if (core_after_link) begin
                cut_pending <= '0;
            end else if (cut_push) begin
                cut_pending <= cut_pending - 2'd1;
            end
        end
    end

    // FIFO words
    // An abort word has bit 3 set when it stands for a cell cut by a link reset.
    assign push = word_push || abort_push || cut_push;

    always_comb begin
        if (abort_push) begin
            push_data = {1'b1, 1'b0, 29'd0, cause_now};
        end else if (cut_push) begin
            push_data = {1'b1, 1'b0, 28'd0, 1'b1, 3'd0};
        end else begin
            push_data = {1'b0, nibble_count[6:3] == 4'd0, word_shift, capture_data};
        end
    end

    // Clock gates would deepen the link tree past the 2.2 ns that the ready outputs allow, so the words of this FIFO
    // hold through multiplexers. The reader is not blocked by a link reset: the assembler pops the words left in the
    // FIFO, discards them and counts the cells that they begin or end.
    cdc_fifo #(
        .WIDTH      (34),
        .DEPTH      (8),
        .WORD_GATES (1'b0)
    ) u_fifo (
        .write_clk     (link_clk),
        .write_clear_n (fifo_reset_link_n),
        .write_reset_n (link_reset_n),
        .write_block   (!running),
        .write_push    (push),
        .write_data    (push_data),
        .write_space   (write_space),
        .read_clk      (core_clk),
        .read_clear_n  (fifo_reset_core_n),
        .read_reset_n  (core_reset_n),
        .read_block    (1'b0),
        .read_pop      (fifo_pop),
        .read_data     (fifo_data),
        .read_valid    (fifo_valid),
        .scan_en       (scan_en)
    );

endmodule
