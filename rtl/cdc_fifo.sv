// Clock-crossing FIFO with Gray-coded pointers over 2*DEPTH states, so a depth that is not a power of two
// still changes one pointer bit per step. The words are written in the write domain, each behind a clock
// gate of its own unless WORD_GATES is off, and read through a multiplexer in the read domain, first word
// falling through. Only the clears, which come low only while both domains are in reset, touch the
// pointers asynchronously. While either side is in reset the writer takes no pushes and the reader follows
// the synchronized write pointer, which empties the FIFO.
module cdc_fifo #(
    parameter int WIDTH = 34,
    parameter int DEPTH = 8,
    parameter bit WORD_GATES = 1'b1,
    parameter int GATE_BITS = 8,
    localparam int SPACE_BITS = $clog2(DEPTH + 1)
) (
    input  logic                  write_clk,
    input  logic                  write_clear_n,
    input  logic                  write_reset_n,
    input  logic                  write_block,
    input  logic                  write_push,
    input  logic [WIDTH-1:0]      write_data,
    output logic [SPACE_BITS-1:0] write_space,
    input  logic                  read_clk,
    input  logic                  read_clear_n,
    input  logic                  read_reset_n,
    input  logic                  read_block,
    input  logic                  read_pop,
    output logic [WIDTH-1:0]      read_data,
    output logic                  read_valid,
    input  logic                  scan_en
);

    localparam int POINTER_BITS = $clog2(2 * DEPTH);
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int OFFSET = 2 ** (POINTER_BITS - 1) - DEPTH;
    localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(OFFSET);
    localparam logic [POINTER_BITS-1:0] BASE = FIRST ^ (FIRST >> 1);
    localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(2 * DEPTH - 1);
    localparam logic [POINTER_BITS-1:0] STATES = POINTER_BITS'(2 * DEPTH);
    localparam logic [POINTER_BITS-1:0] WORDS = POINTER_BITS'(DEPTH);

    // We take the codes OFFSET to OFFSET+2*DEPTH-1 of the reflected Gray sequence, whose two ends differ
    // only in the top bit, and XOR them with the first code so that a cleared pointer reads zero.
    function automatic logic [POINTER_BITS-1:0] to_code(input logic [POINTER_BITS-1:0] index);
        logic [POINTER_BITS-1:0] shifted;
        shifted = index + FIRST;
        return shifted ^ (shifted >> 1) ^ BASE;
    endfunction

    function automatic logic [POINTER_BITS-1:0] to_index(input logic [POINTER_BITS-1:0] code);
        logic [POINTER_BITS-1:0] gray;
        logic [POINTER_BITS-1:0] binary;
        gray = code ^ BASE;
        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary - FIRST;
    endfunction

    function automatic logic [POINTER_BITS-1:0] next_index(input logic [POINTER_BITS-1:0] index);
        return (index == LAST) ? '0 : index + 1'b1;
    endfunction

    function automatic logic [ADDRESS_BITS-1:0] to_address(input logic [POINTER_BITS-1:0] index);
        return ADDRESS_BITS'((index >= WORDS) ? index - WORDS : index);
    endfunction

    // Words in equal parts, the last one padded
    localparam int PARTS = (WIDTH + GATE_BITS - 1) / GATE_BITS;
    localparam int PART_BITS = (WIDTH + PARTS - 1) / PARTS;

    logic [PART_BITS-1:0]         storage [DEPTH][PARTS];
    logic [PARTS*PART_BITS-1:0]   write_parts;
    logic [PARTS*PART_BITS-1:0]   read_parts;
    logic [POINTER_BITS-1:0] write_code;
    logic [POINTER_BITS-1:0] read_code;
    logic [POINTER_BITS-1:0] write_code_seen;
    logic [POINTER_BITS-1:0] read_code_seen;
    logic [POINTER_BITS-1:0] write_index;
    logic [POINTER_BITS-1:0] read_index;
    logic [POINTER_BITS-1:0] read_index_seen;
    logic [POINTER_BITS-1:0] used;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic                    write_run;
    logic                    write_accept;
    logic                    read_run;

    // Pointer synchronizers, cleared with the pointers
    for (genvar i = 0; i < POINTER_BITS; i++) begin : g_sync
        sync_cell u_read_code_sync (
            .clk   (write_clk),
            .rst_n (write_clear_n),
            .d     (read_code[i]),
            .q     (read_code_seen[i])
        );

        sync_cell u_write_code_sync (
            .clk   (read_clk),
            .rst_n (read_clear_n),
            .d     (write_code[i]),
            .q     (write_code_seen[i])
        );
    end

    // Write side
    assign write_index = to_index(write_code);
    assign read_index_seen = to_index(read_code_seen);
    assign used = (write_index >= read_index_seen) ? write_index - read_index_seen : write_index + STATES - read_index_seen;
    assign write_space = (used >= WORDS) ? '0 : SPACE_BITS'(WORDS - used);
    assign write_run = write_reset_n && !write_block;
    assign write_accept = write_push && write_run && (write_space != '0);

    always_ff @(posedge write_clk or negedge write_clear_n) begin
        if (!write_clear_n) begin
            write_code <= '0;
        end else if (write_accept) begin
            write_code <= to_code(next_index(write_index));
        end
    end

    assign write_address = to_address(write_index);
    assign write_parts = (PARTS * PART_BITS)'(write_data);

    // Storage
    // With WORD_GATES a word is written through clock gates of its own, one for each part of at most GATE_BITS
    // bits, so that each gate drives its flops as a leaf of the clock tree. Otherwise each word holds through a
    // multiplexer.
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic word_write;

        assign word_write = write_accept && write_address == ADDRESS_BITS'(i);

        if (WORD_GATES) begin : g_gated
            for (genvar p = 0; p < PARTS; p++) begin : g_part
                logic part_clk;

                clock_gate u_part_gate (
                    .clk         (write_clk),
                    .enable      (word_write),
                    .scan_enable (scan_en),
                    .gated_clk   (part_clk)
                );

                always_ff @(posedge part_clk or negedge write_clear_n) begin
                    if (!write_clear_n) begin
                        storage[i][p] <= '0;
                    end else begin
                        storage[i][p] <= write_parts[p * PART_BITS +: PART_BITS];
                    end
                end
            end
        end else begin : g_held
            always_ff @(posedge write_clk or negedge write_clear_n) begin
                if (!write_clear_n) begin
                    for (int p = 0; p < PARTS; p++) begin
                        storage[i][p] <= '0;
                    end
                end else if (word_write) begin
                    for (int p = 0; p < PARTS; p++) begin
                        storage[i][p] <= write_parts[p * PART_BITS +: PART_BITS];
                    end
                end
            end
        end
    end

    // Read side
    assign read_run = read_reset_n && !read_block;
    assign read_index = to_index(read_code);
    assign read_valid = read_run && (read_code != write_code_seen);
    assign read_address = to_address(read_index);

    // An AND-OR multiplexer, so an address past DEPTH reads zero rather than an undefined word
    always_comb begin
        read_parts = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (read_address == ADDRESS_BITS'(i)) begin
                for (int p = 0; p < PARTS; p++) begin
                    read_parts[p * PART_BITS +: PART_BITS] = storage[i][p];
                end
            end
        end
    end

    assign read_data = read_parts[WIDTH-1:0];

    // The flush load does not depend on the old read pointer, so a pointer disturbed by a reset
    // asserting near a clock edge is mended on the next cycle.
    always_ff @(posedge read_clk or negedge read_clear_n) begin
        if (!read_clear_n) begin
            read_code <= '0;
        end else if (!read_run) begin
            read_code <= write_code_seen;
        end else if (read_pop && read_valid) begin
            read_code <= to_code(next_index(read_index));
        end
    end

endmodule
