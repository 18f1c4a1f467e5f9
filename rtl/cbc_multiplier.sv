module cbc_multiplier (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [17:0] operand_a,
    input  logic [17:0] operand_b,
    output logic [35:0] product
);

    logic [17:0] multiplicand;
    logic [17:0] multiplier;
    logic [35:0] partial_sum;
    logic [35:0] partial_carry;

    logic [35:0] rows [10];
    logic [35:0] level_1 [7];
    logic [35:0] level_2 [5];
    logic [35:0] level_3 [4];
    logic [35:0] level_4 [3];
    logic [35:0] level_5 [2];
    logic [35:0] negate_row;

    function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                             input logic [35:0] c);
        logic [35:0] sum;
        logic [35:0] carry;
        sum = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        return {sum, carry[34:0], 1'b0};
    endfunction

    // radix-4 booth rows with the sign extension folded into one constant
    always_comb begin
        logic [18:0] padded;
        logic [19:0] extended;
        logic [19:0] selected;
        logic [2:0]  digit;
        logic        negative;
        padded = {multiplier, 1'b0};
        extended = {{2{multiplicand[17]}}, multiplicand};
        negate_row = 36'haaab00000;
        for (int i = 0; i < 9; i++) begin
            digit = padded[2*i +: 3];
            negative = digit[2];
            case (digit)
                3'b001, 3'b010, 3'b101, 3'b110: selected = extended;
                3'b011, 3'b100: selected = {extended[18:0], 1'b0};
                default: selected = '0;
            endcase
            if (digit == 3'b111 || digit == 3'b000) begin
                negative = 1'b0;
            end
            selected = selected ^ {20{negative}};
            rows[i] = 36'({!selected[19], selected}) << (2 * i);
            negate_row[2*i] = negative;
        end
        rows[9] = negate_row;
    end

    // carry-save tree, ten rows to two
    always_comb begin
        {level_1[0], level_1[1]} = compress(rows[0], rows[1], rows[2]);
        {level_1[2], level_1[3]} = compress(rows[3], rows[4], rows[5]);
        {level_1[4], level_1[5]} = compress(rows[6], rows[7], rows[8]);
        level_1[6] = rows[9];
        {level_2[0], level_2[1]} = compress(level_1[0], level_1[1], level_1[2]);
        {level_2[2], level_2[3]} = compress(level_1[3], level_1[4], level_1[5]);
        level_2[4] = level_1[6];
        {level_3[0], level_3[1]} = compress(level_2[0], level_2[1], level_2[2]);
        level_3[2] = level_2[3];
        level_3[3] = level_2[4];
        {level_4[0], level_4[1]} = compress(level_3[0], level_3[1], level_3[2]);
        level_4[2] = level_3[3];
        {level_5[0], level_5[1]} = compress(level_4[0], level_4[1], level_4[2]);
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            multiplicand <= '0;
            multiplier <= '0;
            partial_sum <= '0;
            partial_carry <= '0;
            product <= '0;
        end else begin
            multiplicand <= operand_a;
            multiplier <= operand_b;
            partial_sum <= level_5[0];
            partial_carry <= level_5[1];
            product <= partial_sum + partial_carry;
        end
    end

endmodule
