// Transmitter of one downlink channel. The core side writes the beam number into each cell's header
// and pushes the read bursts into the channel FIFO, and it keeps channel_ready from the FIFO's free space
// less the words of cells that the matcher has reserved but not yet sent. The link side shifts the words
// out as nibbles, most significant first, back to back while dl_hold is low, from registers beside the
// pads with the inverted link clock forwarded beside them.
module channel_tx (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        fifo_reset_core_n,
    input  logic        link_in_reset_core,
    input  logic        core_reset_echo,
    input  logic        channel_reserve,
    input  logic        burst_valid,
    input  logic        burst_first,
    input  logic [63:0] burst_data,
    input  logic [4:0]  burst_beam,
    output logic        channel_ready,
    output logic        count_cells,
    input  logic        link_clk,
    input  logic        link_reset_n,
    input  logic        fifo_reset_link_n,
    input  logic        core_in_reset_link,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        dl_hold,
    output logic        dl_clk,
    output logic [3:0]  dl_data,
    output logic        dl_valid,
    output logic        dl_sof
);

    localparam int CELL_WORDS = 8;

    logic        write_block;
    logic        burst_taken;
    logic [2:0]  burst_word;
    logic        word_push;
    logic        last_word;
    logic [64:0] push_data;
    logic [3:0]  write_space;
    logic [5:0]  reserved_words;
    logic [5:0]  reserved_next;
    logic [6:0]  margin;
    logic [64:0] fifo_data;
    logic        fifo_valid;
    logic        fifo_pop;
    logic        hold_seen;
    logic [63:0] shift_word;
    logic [3:0]  nibble_index;
    logic        word_loaded;
    logic        word_first;
    logic        emit;
    logic        load;
    logic [3:0]  data_out;

    // Burst into the FIFO
    assign write_block = link_in_reset_core || core_reset_echo;

    // A burst that started while the link side was blocked is dropped whole, so the FIFO
    // never holds the tail of a cell without its first word.
    assign word_push = burst_valid && !write_block && (burst_first || burst_taken);
    assign last_word = !burst_first && (burst_word == 3'(CELL_WORDS - 1));
    assign push_data = burst_first ? {1'b1, burst_beam, burst_data[58:0]} : {1'b0, burst_data};

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            burst_taken <= 1'b0;
            burst_word <= '0;
        end else if (burst_valid) begin
            burst_taken <= word_push;
            burst_word <= burst_first ? 3'd1 : burst_word + 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            count_cells <= 1'b0;
        end else begin
            count_cells <= word_push && last_word;
        end
    end

    // Reservations, counted in words until their burst arrives
    always_comb begin
        reserved_next = reserved_words;
        if (channel_reserve) begin
            reserved_next = reserved_next + 6'(CELL_WORDS);
        end
        if (burst_valid && reserved_next != '0) begin
            reserved_next = reserved_next - 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            reserved_words <= '0;
        end else begin
            reserved_words <= reserved_next;
        end
    end

    // The space seen here lags the reader by the pointer synchronizer, which only makes it smaller
    assign margin = 7'(write_space) - 7'(word_push) - 7'(reserved_next);

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            channel_ready <= 1'b0;
        end else begin
            channel_ready <= !write_block && !margin[6] && (margin >= 7'(CELL_WORDS));
        end
    end

    cdc_fifo #(
        .WIDTH (65),
        .DEPTH (12)
    ) u_fifo (
        .write_clk     (core_clk),
        .write_clear_n (fifo_reset_core_n),
        .write_reset_n (core_reset_n),
        .write_block   (write_block),
        .write_push    (word_push),
        .write_data    (push_data),
        .write_space   (write_space),
        .read_clk      (link_clk),
        .read_clear_n  (fifo_reset_link_n),
        .read_reset_n  (link_reset_n),
        .read_block    (core_in_reset_link),
        .read_pop      (fifo_pop),
        .read_data     (fifo_data),
        .read_valid    (fifo_valid),
        .scan_en       (scan_en)
    );

    // Hold from the receiver
    sync_cell u_hold_sync (
        .clk   (link_clk),
        .rst_n (link_reset_n),
        .d     (dl_hold),
        .q     (hold_seen)
    );

    // Serializer
    assign emit = word_loaded && !hold_seen;
    assign load = fifo_valid && !hold_seen && (!word_loaded || nibble_index == 4'd15);
    assign fifo_pop = load;

    always_ff @(posedge link_clk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            shift_word <= '0;
            nibble_index <= '0;
            word_loaded <= 1'b0;
            word_first <= 1'b0;
        end else if (core_in_reset_link) begin
            nibble_index <= '0;
            word_loaded <= 1'b0;
        end else if (load) begin
            shift_word <= fifo_data[63:0];
            nibble_index <= '0;
            word_loaded <= 1'b1;
            word_first <= fifo_data[64];
        end else if (emit) begin
            shift_word <= {shift_word[59:0], 4'd0};
            nibble_index <= nibble_index + 1'b1;
            word_loaded <= nibble_index != 4'd15;
        end
    end

    // Output registers beside the pads
    always_ff @(posedge link_clk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            data_out <= '0;
            dl_valid <= 1'b0;
            dl_sof <= 1'b0;
        end else begin
            data_out <= emit ? shift_word[63:60] : data_out;
            dl_valid <= emit && !core_in_reset_link;
            dl_sof <= emit && !core_in_reset_link && word_first && (nibble_index == 4'd0);
        end
    end

    assign dl_data[3:1] = data_out[3:1];

    // Chain output on dl_data[0], where scan insertion connects scan_out to the last flop of this chain
    scan_out_mux u_scan_out_mux (
        .functional (data_out[0]),
        .scan_out   (1'b0),
        .test_mode  (test_mode),
        .pad_data   (dl_data[0])
    );

    clock_inverter u_clock_inverter (
        .clk_in  (link_clk),
        .clk_out (dl_clk)
    );

endmodule
