// Node 10 access to the connection table through the lookup unit.
module table_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_request,
    input  logic        access_write,
    input  logic [9:0]  access_address,
    input  logic [25:0] access_write_data,
    output logic        access_done,
    output logic [31:0] access_read_data,
    output logic        access_error,
    input  logic        init_done,
    output logic        table_request,
    output logic        table_write,
    output logic [8:0]  table_index,
    output logic [25:0] table_write_data,
    input  logic        table_grant,
    input  logic        table_error,
    input  logic        table_read_valid,
    input  logic [25:0] table_read_data,
    input  logic        table_read_corrected,
    input  logic        table_read_uncorrectable
);

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_REQUEST,
        PORT_READ
    } port_state_t;

    port_state_t state;
    logic        listed;

    assign listed = access_address[9] == 1'b0;

    // The index and data are copied into the core domain, so the lookup unit sees only
    // core registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= PORT_IDLE;
            table_request    <= 1'b0;
            table_write      <= 1'b0;
            table_index      <= '0;
            table_write_data <= '0;
            access_done      <= 1'b0;
            access_read_data <= '0;
            access_error     <= 1'b0;
        end else begin
            access_done <= 1'b0;
            case (state)
                PORT_IDLE: begin
                    if (access_request) begin
                        if (!init_done || !listed) begin
                            access_done      <= 1'b1;
                            access_read_data <= '0;
                            access_error     <= !init_done;
                        end else begin
                            state            <= PORT_REQUEST;
                            table_request    <= 1'b1;
                            table_write      <= access_write;
                            table_index      <= access_address[8:0];
                            table_write_data <= access_write_data;
                        end
                    end
                end

                PORT_REQUEST: begin
                    if (table_grant) begin
                        table_request <= 1'b0;
                        if (table_error || table_write) begin
                            state            <= PORT_IDLE;
                            access_done      <= 1'b1;
                            access_read_data <= '0;
                            access_error     <= table_error;
                        end else begin
                            state <= PORT_READ;
                        end
                    end
                end

                PORT_READ: begin
                    if (table_read_valid) begin
                        state            <= PORT_IDLE;
                        access_done      <= 1'b1;
                        access_read_data <= {table_read_uncorrectable, table_read_corrected, 4'd0, table_read_data};
                        access_error     <= 1'b0;
                    end
                end

                default: begin
                    state <= PORT_IDLE;
                end
            endcase
        end
    end

endmodule
