// One 512x32 macro behind its access registers.
module sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        read_valid,
    input  logic [16:0] bist_command,
    output logic        bist_fail
);

    logic        pin_men;
    logic        pin_wen;
    logic        pin_ren;
    logic [8:0]  pin_address;
    logic [31:0] pin_data;
    logic        pin_bist_enable;
    logic        pin_bist_men;
    logic        pin_bist_wen;
    logic        pin_bist_ren;
    logic [8:0]  pin_bist_address;
    logic        pin_bist_value;
    logic [31:0] macro_data;

    sram_access #(
        .WIDTH(32)
    ) u_access (
        .clk              (clk),
        .rst_n            (rst_n),
        .request          (request),
        .write            (write),
        .address          (address),
        .write_data       (write_data),
        .read_data        (read_data),
        .read_valid       (read_valid),
        .bist_command     (bist_command),
        .bist_fail        (bist_fail),
        .pin_men          (pin_men),
        .pin_wen          (pin_wen),
        .pin_ren          (pin_ren),
        .pin_address      (pin_address),
        .pin_data         (pin_data),
        .pin_bist_enable  (pin_bist_enable),
        .pin_bist_men     (pin_bist_men),
        .pin_bist_wen     (pin_bist_wen),
        .pin_bist_ren     (pin_bist_ren),
        .pin_bist_address (pin_bist_address),
        .pin_bist_value   (pin_bist_value),
        .macro_data       (macro_data)
    );

    // A_DLY high as the datasheet asks
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (pin_men),
        .A_WEN       (pin_wen),
        .A_REN       (pin_ren),
        .A_ADDR      (pin_address),
        .A_DIN       (pin_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (pin_bist_enable),
        .A_BIST_MEN  (pin_bist_men),
        .A_BIST_WEN  (pin_bist_wen),
        .A_BIST_REN  (pin_bist_ren),
        .A_BIST_ADDR (pin_bist_address),
        .A_BIST_DIN  ({32{pin_bist_value}}),
        .A_BIST_BM   ({32{1'b1}})
    );

endmodule
