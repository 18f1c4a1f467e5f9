module cbc_sram_1p64 (
    input  logic        clock,
    input  logic        select,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] bit_mask,
    output logic [63:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic [63:0] bist_write_data,
    input  logic [63:0] bist_bit_mask
);

    logic [63:0] macro_read_data;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clock),
        .A_MEN       (select),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (clock),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_select),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   (bist_bit_mask)
    );

    // no reset: the macro output is undefined until its first read anyway
    always_ff @(posedge clock) begin
        read_data <= macro_read_data;
    end

endmodule
