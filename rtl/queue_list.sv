// Registers of one linked list in a queue memory: head, the head's next pointer and payload, tail and length.
// The tail element is always open: an add writes its word (next pointer to the added element) and the added
// element becomes the new tail. The head word is read once after the head moves, and the list is ready again
// when that read returns. A take, an add, a returning read and a release in one cycle are decided together.
module queue_list #(
    parameter int          POINTER_WIDTH = 10,
    parameter int          LENGTH_WIDTH  = 10,
    parameter int          PAYLOAD_WIDTH = 1,
    parameter bit          HOLD_ON_TAKE  = 1'b0,
    parameter logic [31:0] HEAD_RESET    = 0,
    parameter logic [31:0] NEXT_RESET    = 0,
    parameter logic [31:0] TAIL_RESET    = 0,
    parameter logic [31:0] LENGTH_RESET  = 0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     take,
    input  logic                     add,
    input  logic [POINTER_WIDTH-1:0] add_value,
    input  logic                     release_head,
    input  logic                     issue,
    input  logic                     fetch_return,
    input  logic [POINTER_WIDTH-1:0] return_next,
    input  logic [PAYLOAD_WIDTH-1:0] return_payload,
    output logic [POINTER_WIDTH-1:0] head,
    output logic [POINTER_WIDTH-1:0] head_next,
    output logic [PAYLOAD_WIDTH-1:0] head_payload,
    output logic [POINTER_WIDTH-1:0] tail,
    output logic [LENGTH_WIDTH-1:0]  length,
    output logic                     ready,
    output logic                     fetch_pending,
    output logic                     release_pending,
    output logic                     busy
);

    localparam logic [2:0] EMPTY   = 3'd0;
    localparam logic [2:0] FETCH   = 3'd1;
    localparam logic [2:0] WAIT    = 3'd2;
    localparam logic [2:0] READY   = 3'd3;
    localparam logic [2:0] RELEASE = 3'd4;

    logic [2:0]              state;
    logic [LENGTH_WIDTH-1:0] new_length;
    logic [2:0]              moved_state;

    always_comb begin
        new_length = length;
        if (take && !add) begin
            new_length = length - 1'b1;
        end
        else if (add && !take) begin
            new_length = length + 1'b1;
        end
    end

    // After the head moves, the new head word is read unless only the open tail is left.
    assign moved_state = (new_length == '0) ? EMPTY : FETCH;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head         <= HEAD_RESET[POINTER_WIDTH-1:0];
            head_next    <= NEXT_RESET[POINTER_WIDTH-1:0];
            head_payload <= '0;
            tail         <= TAIL_RESET[POINTER_WIDTH-1:0];
            length       <= LENGTH_RESET[LENGTH_WIDTH-1:0];
            state        <= (LENGTH_RESET == 0) ? EMPTY : READY;
        end
        else begin
            if (take && HOLD_ON_TAKE) begin
                state <= RELEASE;
            end
            else if (take || release_head) begin
                head  <= head_next;
                state <= moved_state;
            end
            else if (fetch_return) begin
                head_next    <= return_next;
                head_payload <= return_payload;
                state        <= READY;
            end
            else if (issue) begin
                state <= WAIT;
            end
            else if (add && state == EMPTY) begin
                state <= FETCH;
            end

            if (add) begin
                tail <= add_value;
            end
            length <= new_length;
        end
    end

    assign ready           = state == READY;
    assign fetch_pending   = state == FETCH;
    assign release_pending = state == RELEASE;
    assign busy            = state == FETCH || state == WAIT || state == RELEASE;

endmodule
