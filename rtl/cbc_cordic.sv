module cbc_cordic (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        start,
    input  logic [13:0] x_in,
    input  logic [13:0] y_in,
    output logic [15:0] angle
);

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic        [15:0] z;
    logic        [2:0]  pair;
    logic               first_direction;
    logic               second_direction;

    logic signed [17:0] x_start;
    logic signed [17:0] y_start;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic signed [17:0] x_middle;
    logic signed [17:0] y_middle;
    logic signed [17:0] x_second;
    logic signed [17:0] y_second;
    logic signed [17:0] x_far;
    logic signed [17:0] y_far;
    logic signed [17:0] x_estimate;
    logic signed [17:0] y_estimate;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;
    logic               direction_a;
    logic               direction_b;
    logic        [3:0]  shift_a;
    logic        [3:0]  shift_b;
    logic        [4:0]  shift_far;
    logic        [15:0] z_step;

    function automatic logic [17:0] add_or_subtract(input logic [17:0] a, input logic [17:0] b,
                                                    input logic subtract);
        logic [18:0] sum;
        sum = {a, 1'b1} + {b ^ {18{subtract}}, subtract};
        return sum[18:1];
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

    // two iterations per cycle
    assign shift_a = {pair, 1'b0};
    assign shift_b = {pair, 1'b1};
    assign direction_a = !y[17];
    assign x_shifted = x >>> shift_a;
    assign y_shifted = y >>> shift_a;
    assign x_middle = add_or_subtract(x, y_shifted, !direction_a);
    assign y_middle = add_or_subtract(y, x_shifted, direction_a);
    assign direction_b = !y_middle[17];

    // second iteration shifts the first one's inputs, so no shifter follows an adder
    assign shift_far = {pair, 2'b01};
    assign x_second = x >>> shift_b;
    assign y_second = y >>> shift_b;
    assign x_far = x >>> shift_far;
    assign y_far = y >>> shift_far;
    assign x_estimate = add_or_subtract(x_second, y_far, !direction_a);
    assign y_estimate = add_or_subtract(y_second, x_far, direction_a);
    assign x_next = add_or_subtract(x_middle, y_estimate, !direction_b);
    assign y_next = add_or_subtract(y_middle, x_estimate, direction_b);

    // angle lags the vector by one cycle
    assign z_step = pair_angle(pair - 3'd1, first_direction, second_direction);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
            pair <= 3'd7;
            first_direction <= 1'b0;
            second_direction <= 1'b0;
            angle <= '0;
        end else if (start) begin
            x <= x_in[13] ? -x_start : x_start;
            y <= x_in[13] ? -y_start : y_start;
            z <= x_in[13] ? 16'h8000 : 16'h0000;
            pair <= 3'd0;
        end else begin
            x <= x_next;
            y <= y_next;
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
