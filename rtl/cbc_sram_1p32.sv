module cbc_sram_1p32 (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        select,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    input  logic [31:0] bit_mask,
    output logic [31:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic [31:0] bist_write_data
);

    logic        pin_select;
    logic        pin_write;
    logic        pin_read;
    logic [7:0]  pin_address;
    logic [31:0] pin_write_data;
    logic [31:0] pin_bit_mask;
    logic        pin_bist_enable;
    logic        pin_bist_select;
    logic        pin_bist_write;
    logic        pin_bist_read;
    logic [7:0]  pin_bist_address;
    logic [31:0] pin_bist_write_data;
    logic [31:0] macro_read_data;

    // pin registers
    // keep: another macro may see the same words, and synthesis would otherwise share one register
    // between them and run its output across the core.
    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pin_select <= 1'b0;
            pin_write <= 1'b0;
            pin_read <= 1'b0;
            pin_bist_enable <= 1'b0;
            pin_bist_select <= 1'b0;
            pin_bist_write <= 1'b0;
            pin_bist_read <= 1'b0;
        end else begin
            pin_select <= select;
            pin_write <= write;
            pin_read <= read;
            pin_bist_enable <= bist_enable;
            pin_bist_select <= bist_select;
            pin_bist_write <= bist_write;
            pin_bist_read <= bist_read;
        end
    end

    (* keep *)
    always_ff @(posedge clock) begin
        pin_address <= address;
        pin_bist_address <= bist_address;
    end

    // One register per data pin. Registered as a bus, the bits that carry the same value (the BIST
    // pattern, the setpoint bit mask) would be merged into one register.
    for (genvar k = 0; k < 32; k++) begin : g_data_pin
        (* keep *)
        always_ff @(posedge clock) begin
            pin_write_data[k] <= write_data[k];
            pin_bit_mask[k] <= bit_mask[k];
            pin_bist_write_data[k] <= bist_write_data[k];
        end
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clock),
        .A_MEN       (pin_select),
        .A_WEN       (pin_write),
        .A_REN       (pin_read),
        .A_ADDR      (pin_address),
        .A_DIN       (pin_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (pin_bit_mask),
        .A_BIST_CLK  (clock),
        .A_BIST_EN   (pin_bist_enable),
        .A_BIST_MEN  (pin_bist_select),
        .A_BIST_WEN  (pin_bist_write),
        .A_BIST_REN  (pin_bist_read),
        .A_BIST_ADDR (pin_bist_address),
        .A_BIST_DIN  (pin_bist_write_data),
        .A_BIST_BM   ({32{1'b1}})
    );

    // no reset: the macro output is undefined until its first read anyway
    always_ff @(posedge clock) begin
        read_data <= macro_read_data;
    end

endmodule
