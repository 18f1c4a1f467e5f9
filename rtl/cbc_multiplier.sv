module cbc_multiplier (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [17:0] operand_a,
    input  logic [17:0] operand_b,
    output logic [35:0] product
);

    // The second operand is registered as its decoded Booth digits, and the first operand and the
    // digits twice, each copy serving half of the rows or of the row bits. A digit select drove 20
    // row bits through three buffers and a multiplicand bit 18, which left the stage 1.25 ns short
    // at the slow corner. Synthesis merges equal registers whatever their attributes, so each second
    // copy holds the inverted value. The second digit copy resets to ones, which is zero digits.
    localparam int DIGITS = 9;

    logic [17:0] multiplicand;
    logic [17:0] multiplicand_inverted;
    logic [DIGITS-1:0] digit_one;
    logic [DIGITS-1:0] digit_two;
    logic [DIGITS-1:0] digit_negative;
    logic [DIGITS-1:0] digit_one_inverted;
    logic [DIGITS-1:0] digit_two_inverted;
    logic [DIGITS-1:0] digit_negative_inverted;
    logic [DIGITS-1:0] next_one;
    logic [DIGITS-1:0] next_two;
    logic [DIGITS-1:0] next_negative;
    logic [35:0] partial_sum;
    logic [35:0] partial_carry;
    logic [DIGITS-1:0] partial_negative;

    logic [35:0] rows [9];
    logic [35:0] level_1 [6];
    logic [35:0] level_2 [4];
    logic [35:0] level_3 [3];
    logic [35:0] level_4 [2];
    logic [35:0] final_sum;
    logic [35:0] final_carry;
    logic [35:0] partial_negate_row;
    logic [12:0] product_low;
    logic [12:0] product_middle;
    logic [13:0] product_middle_carry;
    logic [12:0] product_middle_selected;
    logic [11:0] product_high;
    logic [12:0] product_high_carry;

    function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                             input logic [35:0] c);
        logic [35:0] sum;
        logic [35:0] carry;
        sum = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        return {sum, carry[34:0], 1'b0};
    endfunction

    // radix-4 booth digits of the second operand
    always_comb begin
        logic [18:0] padded;
        logic [2:0]  digit;
        padded = {operand_b, 1'b0};
        for (int i = 0; i < DIGITS; i++) begin
            digit = padded[2*i +: 3];
            next_one[i] = digit[0] ^ digit[1];
            next_two[i] = (digit == 3'b011) || (digit == 3'b100);
            next_negative[i] = digit[2] && !(digit[1] && digit[0]);
        end
    end

    // booth rows with the sign extension folded into one constant
    function automatic logic [35:0] sign_row(input logic [DIGITS-1:0] negative);
        logic [35:0] row;
        row = 36'haaab00000;
        for (int i = 0; i < DIGITS; i++) begin
            row[2*i] = negative[i];
        end
        return row;
    endfunction

    always_comb begin
        logic [17:0] source;
        logic [19:0] extended;
        logic [19:0] selected;
        logic        one;
        logic        two;
        logic        negative;
        for (int i = 0; i < DIGITS; i++) begin
            source = (i < 5) ? multiplicand : ~multiplicand_inverted;
            extended = {{2{source[17]}}, source};
            for (int bit_index = 0; bit_index < 20; bit_index++) begin
                if (bit_index < 10) begin
                    one = digit_one[i];
                    two = digit_two[i];
                    negative = digit_negative[i];
                end else begin
                    one = !digit_one_inverted[i];
                    two = !digit_two_inverted[i];
                    negative = !digit_negative_inverted[i];
                end
                selected[bit_index] = (one && extended[bit_index])
                    || (two && (bit_index > 0) && extended[(bit_index > 0) ? bit_index - 1 : 0]);
                selected[bit_index] = selected[bit_index] ^ negative;
            end
            rows[i] = 36'({!selected[19], selected}) << (2 * i);
        end
    end

    // carry-save tree, ten rows to three
    // The row of sign constants joins only at the last 3:2 level, which sits after the second register.
    // Five levels ahead of that register left the stage 0.73 ns short at the slow corner (record 031),
    // while the product stage had 1.07 ns to spare.
    always_comb begin
        {level_1[0], level_1[1]} = compress(rows[0], rows[1], rows[2]);
        {level_1[2], level_1[3]} = compress(rows[3], rows[4], rows[5]);
        {level_1[4], level_1[5]} = compress(rows[6], rows[7], rows[8]);
        {level_2[0], level_2[1]} = compress(level_1[0], level_1[1], level_1[2]);
        {level_2[2], level_2[3]} = compress(level_1[3], level_1[4], level_1[5]);
        {level_3[0], level_3[1]} = compress(level_2[0], level_2[1], level_2[2]);
        level_3[2] = level_2[3];
        {level_4[0], level_4[1]} = compress(level_3[0], level_3[1], level_3[2]);
    end

    // last 3:2 level, three rows to two
    // The sum register resets to minus the sign constants, so that the product stays zero after reset.
    assign partial_negate_row = sign_row(partial_negative);
    assign {final_sum, final_carry} = compress(partial_sum, partial_carry, partial_negate_row);

    // product in three 12-bit sections, the upper two formed for both carries into them
    // One carry chain over all 36 bits took 7 ns at the slow corner (record 023), and two 18-bit
    // halves still left the product 0.55 ns short on record 027's placement. The carry-in of each
    // second sum sits in a bit of its own, so that synthesis does not build it as an increment
    // after the first.
    assign product_low = {1'b0, final_sum[11:0]} + {1'b0, final_carry[11:0]};
    assign product_middle = {1'b0, final_sum[23:12]} + {1'b0, final_carry[23:12]};
    assign product_middle_carry = {1'b0, final_sum[23:12], 1'b1} + {1'b0, final_carry[23:12], 1'b1};
    assign product_high = final_sum[35:24] + final_carry[35:24];
    assign product_high_carry = {final_sum[35:24], 1'b1} + {final_carry[35:24], 1'b1};
    assign product_middle_selected = product_low[12] ? product_middle_carry[13:1] : product_middle;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            multiplicand <= '0;
            multiplicand_inverted <= '0;
            digit_one <= '0;
            digit_two <= '0;
            digit_negative <= '0;
            digit_one_inverted <= '1;
            digit_two_inverted <= '1;
            digit_negative_inverted <= '1;
            partial_sum <= 36'h555500000;
            partial_carry <= '0;
            partial_negative <= '0;
            product <= '0;
        end else begin
            multiplicand <= operand_a;
            multiplicand_inverted <= ~operand_a;
            digit_one <= next_one;
            digit_two <= next_two;
            digit_negative <= next_negative;
            digit_one_inverted <= ~next_one;
            digit_two_inverted <= ~next_two;
            digit_negative_inverted <= ~next_negative;
            partial_sum <= level_4[0];
            partial_carry <= level_4[1];
            partial_negative <= digit_negative;
            product <= {product_middle_selected[12] ? product_high_carry[12:1] : product_high,
                        product_middle_selected[11:0], product_low[11:0]};
        end
    end

endmodule
