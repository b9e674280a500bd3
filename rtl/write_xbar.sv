// Chooses the cell writes of each bank slot and carries the words from the four
// cell assemblers to the eight banks. In phase 6 the waiting assemblers, taken round
// robin, each get a bank with a free cell that no read of the next slot uses, and
// the grants follow in phase 7. The words are then fetched one per cycle.
module write_xbar (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [2:0]       slot_phase,
    input  logic             datapath_stop,
    input  logic [7:0]       read_plan_valid,
    input  logic [7:0]       bank_has_free,
    input  logic [7:0][5:0]  bank_free_cell,
    output logic [7:0]       allocate,
    input  logic [3:0]       write_request,
    output logic [3:0]       write_grant,
    output logic [3:0][8:0]  write_cell,
    output logic [3:0][2:0]  buffer_index,
    output logic [3:0]       buffer_read,
    input  logic [3:0][63:0] buffer_word,
    output logic [3:0]       write_done,
    output logic [7:0]       bank_write_valid,
    output logic [7:0][5:0]  bank_write_cell,
    output logic [7:0][63:0] bank_write_data,
    output logic             write_idle
);

    localparam logic [2:0] DECIDE_PHASE = 3'd6;
    localparam logic [2:0] ROUTE_PHASE  = 3'd7;
    localparam logic [2:0] DONE_PHASE   = 3'd1;

    logic decide;

    assign decide = slot_phase == DECIDE_PHASE;

    // input registers
    logic [3:0]      request_seen;
    logic [7:0]      free_seen;
    logic [7:0][5:0] free_cell_seen;
    logic            stop_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen   <= '0;
            free_seen      <= '0;
            free_cell_seen <= '0;
            stop_seen      <= 1'b0;
        end else begin
            request_seen   <= write_request;
            free_seen      <= bank_has_free;
            free_cell_seen <= bank_free_cell;
            stop_seen      <= datapath_stop;
        end
    end

    // bank choice
    logic [1:0]      writer_pointer;
    logic [2:0]      bank_pointer;
    logic [7:0]      allocated_last;
    logic [3:0]      fetching;
    logic [7:0]      open_banks;
    logic [3:0]      take;
    logic [3:0][2:0] take_bank;
    logic [7:0]      take_banks;
    logic [7:0][1:0] take_source;
    logic            any_take;
    logic [1:0]      last_writer;
    logic [2:0]      last_bank;

    assign open_banks = free_seen & ~read_plan_valid & ~allocated_last & {8{~stop_seen}};

    // Assemblers are served in pointer order, each one taking the first open bank at
    // or after the bank pointer. A writer granted in the previous slot waits one slot.
    always_comb begin
        logic [7:0] rotated;
        logic       found;
        logic [2:0] offset;
        logic [1:0] writer;
        rotated     = 8'((open_banks >> bank_pointer) | (open_banks << (4'd8 - {1'b0, bank_pointer})));
        take        = '0;
        take_bank   = '0;
        take_banks  = '0;
        take_source = '0;
        any_take    = 1'b0;
        last_writer = writer_pointer;
        last_bank   = bank_pointer;
        for (int i = 0; i < 4; i++) begin
            writer = writer_pointer + 2'(i);
            found  = 1'b0;
            offset = '0;
            for (int k = 7; k >= 0; k--) begin
                if (rotated[k]) begin
                    found  = 1'b1;
                    offset = 3'(k);
                end
            end
            if (request_seen[writer] && !fetching[writer] && found) begin
                rotated[offset]   = 1'b0;
                take[writer]      = 1'b1;
                take_bank[writer] = offset + bank_pointer;
                any_take          = 1'b1;
                last_writer       = writer;
                last_bank         = offset + bank_pointer;
            end
        end
        for (int a = 0; a < 4; a++) begin
            if (take[a]) begin
                take_banks[take_bank[a]]  = 1'b1;
                take_source[take_bank[a]] = 2'(a);
            end
        end
    end

    // grants, allocations and bank commands
    logic [7:0][1:0] bank_source;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_pointer   <= '0;
            bank_pointer     <= '0;
            allocated_last   <= '0;
            write_grant      <= '0;
            write_cell       <= '0;
            allocate         <= '0;
            bank_write_valid <= '0;
            bank_write_cell  <= '0;
            bank_source      <= '0;
        end else if (decide) begin
            if (any_take) begin
                writer_pointer <= last_writer + 2'd1;
                bank_pointer   <= last_bank + 3'd1;
            end
            allocated_last <= take_banks;
            write_grant    <= take;
            allocate       <= take_banks;
            for (int a = 0; a < 4; a++) begin
                write_cell[a] <= {take_bank[a], free_cell_seen[take_bank[a]]};
            end
            for (int j = 0; j < 8; j++) begin
                bank_write_valid[j] <= take_banks[j];
                bank_write_cell[j]  <= free_cell_seen[j];
                bank_source[j]      <= take_source[j];
            end
        end else begin
            write_grant <= '0;
            allocate    <= '0;
        end
    end

    // word fetch, slot by slot
    logic [2:0] fetch_index;
    logic [3:0] writing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetching    <= '0;
            writing     <= '0;
            fetch_index <= '0;
            write_done  <= '0;
        end else begin
            if (decide) begin
                fetching <= take;
                writing  <= fetching;
            end
            fetch_index <= slot_phase + 3'd2;
            write_done  <= writing & {4{slot_phase == DONE_PHASE}};
        end
    end

    assign buffer_read = fetching;

    always_comb begin
        for (int a = 0; a < 4; a++) begin
            buffer_index[a] = fetch_index;
        end
    end

    // crossbar, one data register per bank
    logic [7:0]      route_valid;
    logic [7:0][1:0] route_source;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_valid  <= '0;
            route_source <= '0;
        end else if (slot_phase == ROUTE_PHASE) begin
            route_valid  <= bank_write_valid;
            route_source <= bank_source;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_data <= '0;
        end else begin
            for (int j = 0; j < 8; j++) begin
                if (route_valid[j]) begin
                    bank_write_data[j] <= buffer_word[route_source[j]];
                end
            end
        end
    end

    assign write_idle = ~|fetching & ~|writing & ~|write_done;

endmodule
