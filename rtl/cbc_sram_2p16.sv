module cbc_sram_2p16 (
    input  logic        a_clock,
    input  logic        reset_n,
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
    input  logic [15:0] b_bist_write_data
);

    logic        a_pin_select;
    logic        a_pin_write;
    logic        a_pin_read;
    logic [7:0]  a_pin_address;
    logic [15:0] a_pin_write_data;
    logic [15:0] a_pin_bit_mask;
    logic        a_pin_bist_enable;
    logic        a_pin_bist_select;
    logic        a_pin_bist_write;
    logic        a_pin_bist_read;
    logic [7:0]  a_pin_bist_address;
    logic [15:0] a_pin_bist_write_data;
    logic        b_pin_select;
    logic        b_pin_write;
    logic        b_pin_read;
    logic [7:0]  b_pin_address;
    logic [15:0] b_pin_write_data;
    logic [15:0] b_pin_bit_mask;
    logic        b_pin_bist_enable;
    logic        b_pin_bist_select;
    logic        b_pin_bist_write;
    logic        b_pin_bist_read;
    logic [7:0]  b_pin_bist_address;
    logic [15:0] b_pin_bist_write_data;
    logic [15:0] macro_a_read_data;
    logic [15:0] macro_b_read_data;

    // port A pin registers, kept apart from the other trace macro's
    (* keep *)
    always_ff @(posedge a_clock or negedge reset_n) begin
        if (!reset_n) begin
            a_pin_select <= 1'b0;
            a_pin_write <= 1'b0;
            a_pin_read <= 1'b0;
            a_pin_bist_enable <= 1'b0;
            a_pin_bist_select <= 1'b0;
            a_pin_bist_write <= 1'b0;
            a_pin_bist_read <= 1'b0;
        end else begin
            a_pin_select <= a_select;
            a_pin_write <= a_write;
            a_pin_read <= a_read;
            a_pin_bist_enable <= a_bist_enable;
            a_pin_bist_select <= a_bist_select;
            a_pin_bist_write <= a_bist_write;
            a_pin_bist_read <= a_bist_read;
        end
    end

    (* keep *)
    always_ff @(posedge a_clock) begin
        a_pin_address <= a_address;
        a_pin_bist_address <= a_bist_address;
    end

    // One register per data pin. Registered as a bus, the bits of the BIST pattern would be merged into
    // one register.
    for (genvar k = 0; k < 16; k++) begin : g_a_data_pin
        (* keep *)
        always_ff @(posedge a_clock) begin
            a_pin_write_data[k] <= a_write_data[k];
            a_pin_bit_mask[k] <= a_bit_mask[k];
            a_pin_bist_write_data[k] <= a_bist_write_data[k];
        end
    end

    // Port B's BIST enable stays on the port A clock, so that it is steady while the port's clock
    // multiplexer switches. The other port B registers run on the port's own clock, which is the SPI
    // clock in function and runs only in frames, so they have no reset. Their inputs are low while the
    // port is idle, and the first edge of a frame loads them before any access.
    (* keep *)
    always_ff @(posedge a_clock or negedge reset_n) begin
        if (!reset_n) begin
            b_pin_bist_enable <= 1'b0;
        end else begin
            b_pin_bist_enable <= b_bist_enable;
        end
    end

    (* keep *)
    always_ff @(posedge b_clock) begin
        b_pin_select <= b_select;
        b_pin_write <= b_write;
        b_pin_read <= b_read;
        b_pin_address <= b_address;
        b_pin_bist_select <= b_bist_select;
        b_pin_bist_write <= b_bist_write;
        b_pin_bist_read <= b_bist_read;
        b_pin_bist_address <= b_bist_address;
    end

    for (genvar k = 0; k < 16; k++) begin : g_b_data_pin
        (* keep *)
        always_ff @(posedge b_clock) begin
            b_pin_write_data[k] <= b_write_data[k];
            b_pin_bit_mask[k] <= b_bit_mask[k];
            b_pin_bist_write_data[k] <= b_bist_write_data[k];
        end
    end

    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (a_clock),
        .A_MEN       (a_pin_select),
        .A_WEN       (a_pin_write),
        .A_REN       (a_pin_read),
        .A_ADDR      (a_pin_address),
        .A_DIN       (a_pin_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_read_data),
        .A_BM        (a_pin_bit_mask),
        .A_BIST_CLK  (a_clock),
        .A_BIST_EN   (a_pin_bist_enable),
        .A_BIST_MEN  (a_pin_bist_select),
        .A_BIST_WEN  (a_pin_bist_write),
        .A_BIST_REN  (a_pin_bist_read),
        .A_BIST_ADDR (a_pin_bist_address),
        .A_BIST_DIN  (a_pin_bist_write_data),
        .A_BIST_BM   ({16{1'b1}}),
        .B_CLK       (b_clock),
        .B_MEN       (b_pin_select),
        .B_WEN       (b_pin_write),
        .B_REN       (b_pin_read),
        .B_ADDR      (b_pin_address),
        .B_DIN       (b_pin_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_read_data),
        .B_BM        (b_pin_bit_mask),
        .B_BIST_CLK  (b_clock),
        .B_BIST_EN   (b_pin_bist_enable),
        .B_BIST_MEN  (b_pin_bist_select),
        .B_BIST_WEN  (b_pin_bist_write),
        .B_BIST_REN  (b_pin_bist_read),
        .B_BIST_ADDR (b_pin_bist_address),
        .B_BIST_DIN  (b_pin_bist_write_data),
        .B_BIST_BM   ({16{1'b1}})
    );

    // no reset: the macro outputs are undefined until their first read anyway
    always_ff @(posedge a_clock) begin
        a_read_data <= macro_a_read_data;
    end

    always_ff @(posedge b_clock) begin
        b_read_data <= macro_b_read_data;
    end

endmodule
