// Memory BIST controller. A start from the ring first drains the datapath, then runs
// March C- on all twelve macros at once, once with an all-zero and once with an all-one
// background, through the command bus of every macro's collar. The macro rule of no access
// one cycle either side of an A_BIST_EN change is kept with two quiet cycles on each side.
// The test ends with a datapath restart, so the control memories are initialized again.
module mbist_ctrl (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bist_start,
    input  logic             datapath_idle,
    output logic             datapath_stop,
    output logic [11:0][16:0] bist_command,
    input  logic [11:0]      bist_fail,
    output logic             bist_running,
    output logic             bist_done,
    output logic             bist_passed,
    output logic [11:0]      bist_failures,
    output logic             bist_restart
);

    localparam int SETTLE_CYCLES  = 32;
    localparam int GUARD_CYCLES   = 2;
    localparam int FLUSH_CYCLES   = 12;
    localparam int RESTART_CYCLES = 8;

    // command register, copy per macro, collar pin register
    localparam int PIPELINE_CYCLES = 3;

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_DRAIN,
        BIST_BLOCK,
        BIST_ENABLE,
        BIST_MARCH,
        BIST_FLUSH,
        BIST_DISABLE,
        BIST_RESTART
    } bist_state_t;

    bist_state_t state;
    logic [11:0] fail_seen;
    logic [5:0]  wait_count;
    logic        wait_over;

    // March position
    logic [2:0] element;
    logic       second_op;
    logic       background;
    logic [8:0] address;

    // element table: two operations, first read, value of the first operation, downward
    logic element_pair;
    logic element_read;
    logic element_value;
    logic element_down;

    always_comb begin
        case (element)
            3'd0:    {element_pair, element_read, element_value, element_down} = 4'b0000;
            3'd1:    {element_pair, element_read, element_value, element_down} = 4'b1100;
            3'd2:    {element_pair, element_read, element_value, element_down} = 4'b1110;
            3'd3:    {element_pair, element_read, element_value, element_down} = 4'b1101;
            3'd4:    {element_pair, element_read, element_value, element_down} = 4'b1111;
            default: {element_pair, element_read, element_value, element_down} = 4'b0100;
        endcase
    end

    logic op_read;
    logic op_value;
    logic last_address;
    logic last_element;
    logic next_down;

    // The second operation of a pair is always the write of the inverted value.
    assign op_read      = element_read && !second_op;
    assign op_value     = (second_op ? !element_value : element_value) ^ background;
    assign last_address = element_down ? address == 9'd0 : address == 9'd511;
    assign last_element = element == 3'd5;
    assign next_down    = element == 3'd2 || element == 3'd3;

    assign wait_over = wait_count == 6'd0;

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= BIST_IDLE;
            wait_count    <= '0;
            element       <= '0;
            second_op     <= 1'b0;
            background    <= 1'b0;
            address       <= '0;
            datapath_stop <= 1'b0;
            bist_running  <= 1'b0;
            bist_done     <= 1'b0;
            bist_passed   <= 1'b0;
            bist_failures <= '0;
            bist_restart  <= 1'b0;
        end else begin
            bist_restart <= 1'b0;
            if (!wait_over) begin
                wait_count <= wait_count - 6'd1;
            end

            case (state)
                BIST_IDLE: begin
                    if (bist_start) begin
                        state         <= BIST_DRAIN;
                        wait_count    <= 6'(SETTLE_CYCLES - 1);
                        datapath_stop <= 1'b1;
                        bist_running  <= 1'b1;
                        bist_done     <= 1'b0;
                        bist_passed   <= 1'b0;
                        bist_failures <= '0;
                    end
                end

                // 32 idle cycles in a row let the last burst and memory write end
                BIST_DRAIN: begin
                    if (!datapath_idle) begin
                        wait_count <= 6'(SETTLE_CYCLES - 1);
                    end else if (wait_over) begin
                        state      <= BIST_BLOCK;
                        wait_count <= 6'(GUARD_CYCLES - 1);
                    end
                end

                BIST_BLOCK: begin
                    if (wait_over) begin
                        state      <= BIST_ENABLE;
                        wait_count <= 6'(GUARD_CYCLES - 1);
                    end
                end

                BIST_ENABLE: begin
                    if (wait_over) begin
                        state      <= BIST_MARCH;
                        element    <= 3'd0;
                        second_op  <= 1'b0;
                        background <= 1'b0;
                        address    <= 9'd0;
                    end
                end

                BIST_MARCH: begin
                    if (element_pair && !second_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            address <= element_down ? address - 9'd1 : address + 9'd1;
                        end else if (!last_element) begin
                            element <= element + 3'd1;
                            address <= next_down ? 9'd511 : 9'd0;
                        end else if (!background) begin
                            element    <= 3'd0;
                            background <= 1'b1;
                            address    <= 9'd0;
                        end else begin
                            state      <= BIST_FLUSH;
                            wait_count <= 6'(FLUSH_CYCLES - 1);
                        end
                    end
                end

                // The restart waits until A_BIST_EN has been low at the pins for the guard.
                BIST_FLUSH: begin
                    if (wait_over) begin
                        state         <= BIST_DISABLE;
                        wait_count    <= 6'(GUARD_CYCLES + PIPELINE_CYCLES - 1);
                        bist_failures <= fail_seen;
                    end
                end

                BIST_DISABLE: begin
                    if (wait_over) begin
                        state        <= BIST_RESTART;
                        wait_count   <= 6'(RESTART_CYCLES - 1);
                        bist_restart <= 1'b1;
                        bist_passed  <= bist_failures == '0;
                    end
                end

                // the datapath stays stopped until its reset pulse is over
                BIST_RESTART: begin
                    if (wait_over) begin
                        state         <= BIST_IDLE;
                        datapath_stop <= 1'b0;
                        bist_running  <= 1'b0;
                        bist_done     <= 1'b1;
                    end
                end

                default: begin
                    state <= BIST_IDLE;
                end
            endcase
        end
    end

    // Command
    logic [16:0] command;
    logic [16:0] command_next;
    logic        march;

    assign march = state == BIST_MARCH;

    always_comb begin
        command_next       = '0;
        command_next[0]    = state == BIST_ENABLE || state == BIST_MARCH || state == BIST_FLUSH;
        command_next[1]    = state != BIST_IDLE && state != BIST_DRAIN && state != BIST_RESTART;
        command_next[2]    = march;
        command_next[3]    = march && !op_read;
        command_next[4]    = march && op_read;
        command_next[13:5] = march ? address : 9'd0;
        command_next[14]   = march && op_value;
        command_next[15]   = march && op_read;
        command_next[16]   = state == BIST_BLOCK;
    end

    // The central command register feeds one copy per macro, so each copy can sit
    // beside its macro. Every macro sees the command two cycles after the sequencer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command      <= '0;
            bist_command <= '0;
        end else begin
            command <= command_next;
            for (int m = 0; m < 12; m++) begin
                bist_command[m] <= command;
            end
        end
    end

    // failure flags, registered once after their long wires
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen <= '0;
        end else begin
            fail_seen <= bist_fail;
        end
    end

endmodule
