module cbc_cordic (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        start,
    input  logic [13:0] x_in,
    input  logic [13:0] y_in,
    output logic [15:0] angle
);

    logic [17:0] x;
    logic [17:0] y;
    logic [15:0] z;
    logic [2:0]  pair;
    logic [5:0]  step;
    logic        first_direction;
    logic        second_direction;

    logic [17:0] x_start;
    logic [17:0] y_start;
    logic [17:0] x_near;
    logic [17:0] y_near;
    logic [17:0] x_second;
    logic [17:0] y_second;
    logic [17:0] x_far;
    logic [17:0] y_far;
    logic [17:0] y_middle;
    logic [17:0] x_up;
    logic [17:0] x_down;
    logic [17:0] y_up;
    logic [17:0] y_down;
    logic [17:0] x_next;
    logic [17:0] y_next;
    logic        direction_a;
    logic        direction_b;
    logic [15:0] z_step;

    // value >>> (base + stride s) for the one-hot step s, an and-or select in place of a shifter
    function automatic logic [17:0] shift_by_step(input logic [17:0] value, input logic [5:0] select,
                                                  input int base, input int stride);
        logic [17:0] result;
        result = '0;
        for (int s = 0; s < 6; s++) begin
            result = result | ({18{select[s]}} & 18'($signed(value) >>> (base + stride * s)));
        end
        return result;
    endfunction

    function automatic logic [17:0] add_or_subtract(input logic [17:0] a, input logic [17:0] b,
                                                    input logic subtract);
        logic [18:0] sum;
        sum = {a, 1'b1} + {b ^ {18{subtract}}, subtract};
        return sum[18:1];
    endfunction

    function automatic logic [17:0] add_with_carry(input logic [17:0] a, input logic [17:0] b,
                                                   input logic carry);
        logic [18:0] sum;
        sum = {a, 1'b1} + {b, carry};
        return sum[18:1];
    endfunction

    // a + b + c + d modulo 2^18 in two carry-save rows and one carry-propagate adder
    // Negated operands arrive inverted, and their +1 goes into the free carry positions.
    function automatic logic [17:0] add_four(input logic [17:0] a, input logic [17:0] b,
                                             input logic [17:0] c, input logic [17:0] d,
                                             input logic one_b, input logic one_c,
                                             input logic one_d);
        logic [17:0] sum_1;
        logic [17:0] carry_1;
        logic [17:0] sum_2;
        logic [17:0] carry_2;
        sum_1 = a ^ b ^ c;
        carry_1 = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), one_b};
        sum_2 = sum_1 ^ carry_1 ^ d;
        carry_2 = {(sum_1[16:0] & carry_1[16:0]) | (sum_1[16:0] & d[16:0]) | (carry_1[16:0] & d[16:0]), one_c};
        return add_with_carry(sum_2, carry_2, one_d);
    endfunction

    // atan(2^-i) in 2^-16 turn, summed over a pair with both signs
    function automatic logic [15:0] pair_angle(input logic [2:0] index, input logic up_a,
                                               input logic up_b);
        logic [15:0] angle_a;
        logic [15:0] angle_b;
        case (index)
            3'd0: begin angle_a = 16'd8192; angle_b = 16'd4836; end
            3'd1: begin angle_a = 16'd2555; angle_b = 16'd1297; end
            3'd2: begin angle_a = 16'd651;  angle_b = 16'd326;  end
            3'd3: begin angle_a = 16'd163;  angle_b = 16'd81;   end
            3'd4: begin angle_a = 16'd41;   angle_b = 16'd20;   end
            default: begin angle_a = 16'd10; angle_b = 16'd5; end
        endcase
        return (up_a ? angle_a : -angle_a) + (up_b ? angle_b : -angle_b);
    endfunction

    // quadrant pre-rotation into the right half plane
    assign x_start = {{2{x_in[13]}}, x_in, 2'b00};
    assign y_start = {{2{y_in[13]}}, y_in, 2'b00};

    // shifts i = 2 s, j = 2 s + 1 and i + j = 4 s + 1 of the step's inputs
    assign x_near = shift_by_step(x, step, 0, 2);
    assign y_near = shift_by_step(y, step, 0, 2);
    assign x_second = shift_by_step(x, step, 1, 2);
    assign y_second = shift_by_step(y, step, 1, 2);
    assign x_far = shift_by_step(x, step, 1, 4);
    assign y_far = shift_by_step(y, step, 1, 4);

    // first iteration's sign, in parallel with both outcomes of the second
    // The second iteration's result is formed for both directions from the four terms of the pair and
    // selected by the sign of the first iteration's y, so that no adder waits for another.
    assign direction_a = !y[17];
    assign y_middle = add_or_subtract(y, x_near, direction_a);
    assign direction_b = !y_middle[17];

    assign x_up = add_four(x, y_near ^ {18{!direction_a}}, y_second, x_far ^ {18{direction_a}},
                           !direction_a, 1'b0, direction_a);
    assign x_down = add_four(x, y_near ^ {18{!direction_a}}, ~y_second, x_far ^ {18{!direction_a}},
                             !direction_a, 1'b1, !direction_a);
    assign y_up = add_four(y, x_near ^ {18{direction_a}}, ~x_second, y_far ^ {18{direction_a}},
                           direction_a, 1'b1, direction_a);
    assign y_down = add_four(y, x_near ^ {18{direction_a}}, x_second, y_far ^ {18{!direction_a}},
                             direction_a, 1'b0, !direction_a);
    assign x_next = direction_b ? x_up : x_down;
    assign y_next = direction_b ? y_up : y_down;

    // angle lags the vector by one cycle
    assign z_step = pair_angle(pair - 3'd1, first_direction, second_direction);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
            pair <= 3'd7;
            step <= '0;
            first_direction <= 1'b0;
            second_direction <= 1'b0;
            angle <= '0;
        end else if (start) begin
            x <= x_in[13] ? -x_start : x_start;
            y <= x_in[13] ? -y_start : y_start;
            z <= x_in[13] ? 16'h8000 : 16'h0000;
            pair <= 3'd0;
            step <= 6'b000001;
        end else begin
            x <= x_next;
            y <= y_next;
            step <= {step[4:0], 1'b0};
            first_direction <= direction_a;
            second_direction <= direction_b;
            if (pair != 3'd0 && pair < 3'd6) begin
                z <= z + z_step;
            end
            if (pair == 3'd6) begin
                angle <= z + z_step;
            end
            if (pair != 3'd7) begin
                pair <= pair + 3'd1;
            end
        end
    end

endmodule
