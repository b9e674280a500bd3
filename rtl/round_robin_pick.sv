// Round-robin choice of one request, starting at the pointer mask.
module round_robin_pick #(
    parameter int WIDTH = 4
) (
    input  logic [WIDTH-1:0] request,
    input  logic [WIDTH-1:0] priority_mask,
    output logic [WIDTH-1:0] grant,
    output logic [WIDTH-1:0] next_mask
);

    // first request at or above the pointer, else the first overall
    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] first_masked;
    logic [WIDTH-1:0] first_any;
    logic             any_masked;

    assign masked = request & priority_mask;

    always_comb begin
        logic seen_masked;
        logic seen_any;
        seen_masked = 1'b0;
        seen_any    = 1'b0;
        for (int i = 0; i < WIDTH; i++) begin
            first_masked[i] = masked[i] & ~seen_masked;
            first_any[i]    = request[i] & ~seen_any;
            seen_masked     = seen_masked | masked[i];
            seen_any        = seen_any | request[i];
        end
    end

    assign any_masked = |masked;
    assign grant      = any_masked ? first_masked : first_any;

    // pointer moves to the position after the grant
    always_comb begin
        logic below;
        below = 1'b0;
        for (int i = 0; i < WIDTH; i++) begin
            next_mask[i] = below;
            below        = below | grant[i];
        end
    end

endmodule
