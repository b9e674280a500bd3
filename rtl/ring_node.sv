// One node of the register ring. Frames pass through a single register, and the node that
// matches replaces the data and status fields with the result of its previous access. A taken
// read or write is handed to the core domain by a request toggle with held operation, address
// and data, and the core answers with an acknowledge toggle and a held reply.
module ring_node #(
    parameter logic [3:0] NODE       = 4'd0,
    parameter int         WRITE_BITS = 32,
    parameter int         READ_BITS  = 32
) (
    input  logic                  ring_clk,
    input  logic                  ring_reset_n,
    input  logic                  ring_running,
    input  logic                  ring_in,
    output logic                  ring_out,
    input  logic                  core_clk,
    input  logic                  core_reset_n,
    input  logic                  ring_in_reset_core,
    output logic                  access_request,
    output logic                  access_write,
    output logic [9:0]            access_address,
    output logic [WRITE_BITS-1:0] access_write_data,
    input  logic                  access_done,
    input  logic [READ_BITS-1:0]  access_read_data,
    input  logic                  access_error
);

    localparam int RESULT_BITS = READ_BITS + 2;
    localparam int FIRST_DATA  = 17;
    localparam int FIRST_READ  = FIRST_DATA + 32 - READ_BITS;
    localparam int LAST_DATA   = 48;
    localparam int LAST_BIT    = 50;

    // frame position
    logic       active;
    logic [5:0] position;
    logic [3:0] node_field;
    logic [1:0] op_field;
    logic       selected;
    logic       busy;
    logic       taken;
    logic       matched;
    logic       frame_end;
    logic       access_op;

    assign matched   = node_field == NODE;
    assign frame_end = active && position == 6'(LAST_BIT);
    assign access_op = op_field == 2'b01 || op_field == 2'b10;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            active   <= 1'b0;
            position <= '0;
        end else if (!active) begin
            if (ring_in) begin
                active   <= 1'b1;
                position <= 6'd1;
            end
        end else begin
            if (frame_end) begin
                active <= 1'b0;
            end
            position <= position + 6'd1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            node_field <= '0;
            op_field   <= '0;
        end else if (active && position >= 6'd1 && position <= 6'd4) begin
            node_field <= {node_field[2:0], ring_in};
        end else if (active && (position == 6'd5 || position == 6'd6)) begin
            op_field <= {op_field[0], ring_in};
        end
    end

    // Request and acknowledge toggles
    // The toggles and held fields have no reset of their own, because a reset of one side
    // must not disturb a handshake that the other side is still serving. The request
    // toggle is cleared while the ring is in reset, which gives both toggles a known
    // value at power-up. Any request edge that this makes reaches the core while the
    // core still sees the ring in reset, so the core closes it without an access.
    logic request_toggle;
    logic acknowledge_ring;
    logic acknowledge_toggle;
    logic handshake_open;

    assign handshake_open = request_toggle ^ acknowledge_ring;

    sync_cell u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (acknowledge_toggle),
        .q     (acknowledge_ring)
    );

    // frame decision
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            selected <= 1'b0;
            busy     <= 1'b0;
            taken    <= 1'b0;
        end else if (active && position == 6'd5) begin
            selected <= matched;
            busy     <= matched && handshake_open;
            taken    <= matched && !handshake_open;
        end else if (frame_end) begin
            selected <= 1'b0;
            busy     <= 1'b0;
            taken    <= 1'b0;
        end
    end

    // held access fields
    logic                  held_write;
    logic [9:0]            held_address;
    logic [WRITE_BITS-1:0] held_data;
    logic                  start_access;

    assign start_access = frame_end && taken && access_op;

    always_ff @(posedge ring_clk) begin
        if (!ring_running) begin
            request_toggle <= 1'b0;
        end else if (start_access) begin
            request_toggle <= !request_toggle;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (taken && position >= 6'd7 && position <= 6'd16) begin
            held_address <= {held_address[8:0], ring_in};
        end
        if (taken && position >= 6'(FIRST_DATA) && position <= 6'(LAST_DATA)) begin
            held_data <= WRITE_BITS'({held_data, ring_in});
        end
        if (frame_end && taken) begin
            held_write <= op_field == 2'b10;
        end
    end

    // Result of the previous access
    // The result rotates once through its length as it is sent, so it is kept for a
    // repeated no-operation frame.
    logic [RESULT_BITS-1:0] result;
    logic                   waiting;
    logic                   closing;
    logic                   sending;
    logic [READ_BITS-1:0]   reply_data;
    logic                   reply_error;

    assign closing = waiting && !handshake_open;
    assign sending = active && selected && !busy && position >= 6'(FIRST_READ);

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            result  <= RESULT_BITS'(2'b01);
            waiting <= 1'b0;
        end else begin
            if (start_access) begin
                waiting <= 1'b1;
            end else if (closing) begin
                waiting <= 1'b0;
            end

            if (closing) begin
                if (reply_error) begin
                    result <= RESULT_BITS'(2'b11);
                end else begin
                    result <= {reply_data, 2'b01};
                end
            end else if (sending) begin
                result <= {result[RESULT_BITS-2:0], result[RESULT_BITS-1]};
            end
        end
    end

    // ring output
    logic replace;
    logic reply_bit;

    assign replace = active && selected && position >= 6'(FIRST_DATA);

    always_comb begin
        if (busy) begin
            reply_bit = position == 6'(LAST_DATA + 1);
        end else if (position >= 6'(FIRST_READ)) begin
            reply_bit = result[RESULT_BITS-1];
        end else begin
            reply_bit = 1'b0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_out <= 1'b0;
        end else begin
            ring_out <= replace ? reply_bit : ring_in;
        end
    end

    // Core side
    logic request_core;
    logic pending;
    logic serving;

    sync_cell u_request_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (request_toggle),
        .q     (request_core)
    );

    assign pending        = request_core ^ acknowledge_toggle;
    assign access_request = pending && !serving && !ring_in_reset_core;

    assign access_write      = held_write;
    assign access_address    = held_address;
    assign access_write_data = held_data;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            serving <= 1'b0;
        end else if (access_request) begin
            serving <= 1'b1;
        end else if (access_done) begin
            serving <= 1'b0;
        end
    end

    // A request that meets either reset is closed at once with an error and no access.
    always_ff @(posedge core_clk) begin
        if (serving) begin
            if (access_done) begin
                acknowledge_toggle <= request_core;
                reply_data         <= held_write ? '0 : access_read_data;
                reply_error        <= access_error || ring_in_reset_core;
            end
        end else if (ring_in_reset_core) begin
            acknowledge_toggle <= request_core;
            if (pending) begin
                reply_data  <= '0;
                reply_error <= 1'b1;
            end
        end
    end

endmodule
