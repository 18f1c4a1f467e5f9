module cbc_sram_2p16 (
    input  logic        a_clock,
    input  logic        a_select,
    input  logic        a_write,
    input  logic        a_read,
    input  logic [7:0]  a_address,
    input  logic [15:0] a_write_data,
    input  logic [15:0] a_bit_mask,
    output logic [15:0] a_read_data,
    input  logic        a_bist_enable,
    input  logic        a_bist_select,
    input  logic        a_bist_write,
    input  logic        a_bist_read,
    input  logic [7:0]  a_bist_address,
    input  logic [15:0] a_bist_write_data,
    input  logic [15:0] a_bist_bit_mask,
    input  logic        b_clock,
    input  logic        b_select,
    input  logic        b_write,
    input  logic        b_read,
    input  logic [7:0]  b_address,
    input  logic [15:0] b_write_data,
    input  logic [15:0] b_bit_mask,
    output logic [15:0] b_read_data,
    input  logic        b_bist_enable,
    input  logic        b_bist_select,
    input  logic        b_bist_write,
    input  logic        b_bist_read,
    input  logic [7:0]  b_bist_address,
    input  logic [15:0] b_bist_write_data,
    input  logic [15:0] b_bist_bit_mask
);

    logic [15:0] macro_a_read_data;
    logic [15:0] macro_b_read_data;

    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (a_clock),
        .A_MEN       (a_select),
        .A_WEN       (a_write),
        .A_REN       (a_read),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_read_data),
        .A_BM        (a_bit_mask),
        .A_BIST_CLK  (a_clock),
        .A_BIST_EN   (a_bist_enable),
        .A_BIST_MEN  (a_bist_select),
        .A_BIST_WEN  (a_bist_write),
        .A_BIST_REN  (a_bist_read),
        .A_BIST_ADDR (a_bist_address),
        .A_BIST_DIN  (a_bist_write_data),
        .A_BIST_BM   (a_bist_bit_mask),
        .B_CLK       (b_clock),
        .B_MEN       (b_select),
        .B_WEN       (b_write),
        .B_REN       (b_read),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_read_data),
        .B_BM        (b_bit_mask),
        .B_BIST_CLK  (b_clock),
        .B_BIST_EN   (b_bist_enable),
        .B_BIST_MEN  (b_bist_select),
        .B_BIST_WEN  (b_bist_write),
        .B_BIST_REN  (b_bist_read),
        .B_BIST_ADDR (b_bist_address),
        .B_BIST_DIN  (b_bist_write_data),
        .B_BIST_BM   (b_bist_bit_mask)
    );

    // no reset: the macro outputs are undefined until their first read anyway
    always_ff @(posedge a_clock) begin
        a_read_data <= macro_a_read_data;
    end

    always_ff @(posedge b_clock) begin
        b_read_data <= macro_b_read_data;
    end

endmodule
