module cbc_phasemeter (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        beat,
    input  logic        run,
    input  logic        window_first,
    input  logic        window_last,
    input  logic        load,
    input  logic [23:0] frequency,
    output logic [27:0] snapshot
);

    logic        beat_sample;
    logic [23:0] phase;
    logic [23:0] word;
    logic [12:0] phase_low;
    logic [11:0] phase_high;
    logic [12:0] phase_high_carry;
    logic        word_clock;
    logic        snapshot_clock;
    logic [4:0]  cosine_magnitude;
    logic        cosine_negative;
    logic [4:0]  sine_magnitude;
    logic        sine_negative;
    logic [13:0] in_phase;
    logic [13:0] quadrature;
    logic [13:0] in_phase_next;
    logic [13:0] quadrature_next;

    logic [1:0]  quadrant;
    logic [2:0]  index;
    logic [4:0]  straight;
    logic [4:0]  mirrored;

    // round(31 cos(pi (i + 0.5) / 16)) for one quadrant
    function automatic logic [4:0] half_table(input logic [2:0] i);
        case (i)
            3'd0: return 5'd31;
            3'd1: return 5'd30;
            3'd2: return 5'd27;
            3'd3: return 5'd24;
            3'd4: return 5'd20;
            3'd5: return 5'd15;
            3'd6: return 5'd9;
            default: return 5'd3;
        endcase
    endfunction

    function automatic logic [13:0] accumulate(input logic [13:0] sum, input logic clear,
                                               input logic [4:0] magnitude, input logic negative);
        logic [14:0] total;
        total = {sum & {14{!clear}}, 1'b1} + {{9'd0, magnitude} ^ {14{negative}}, negative};
        return total[14:1];
    endfunction

    cbc_sync u_beat_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (beat),
        .data_out (beat_sample)
    );

    // nco
    // The sum is formed in two 12-bit halves, the upper one for both carries out of the lower. As one
    // 24-bit adder it took 6.1 ns at the slow corner (record 025), too long for the clock skew between
    // a channel's word and phase registers. The carry-in of the second upper sum sits in a bit of
    // its own, so that synthesis does not build it as an increment after the first.
    assign phase_low = {1'b0, phase[11:0]} + {1'b0, word[11:0]};
    assign phase_high = phase[23:12] + word[23:12];
    assign phase_high_carry = {phase[23:12], 1'b1} + {word[23:12], 1'b1};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            phase <= '0;
        end else if (run) begin
            phase <= {phase_low[12] ? phase_high_carry[12:1] : phase_high, phase_low[11:0]};
        end else begin
            phase <= '0;
        end
    end

    cbc_clock_gate u_word_gate (
        .clock       (clock),
        .enable      (load || !run),
        .test_enable (scan_en),
        .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
        if (!reset_n) begin
            word <= '0;
        end else begin
            word <= run ? frequency : 24'd0;
        end
    end

    // reference table and beat sign
    assign quadrant = phase[23:22];
    assign index = phase[21:19];
    assign straight = half_table(index);
    assign mirrored = half_table(~index);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cosine_magnitude <= '0;
            cosine_negative <= 1'b0;
            sine_magnitude <= '0;
            sine_negative <= 1'b0;
        end else begin
            cosine_magnitude <= quadrant[0] ? mirrored : straight;
            sine_magnitude <= quadrant[0] ? straight : mirrored;
            cosine_negative <= (quadrant[1] ^ quadrant[0]) ^ !beat_sample;
            sine_negative <= quadrant[1] ^ beat_sample;
        end
    end

    // correlation over the window
    assign in_phase_next = accumulate(in_phase, window_first, cosine_magnitude, cosine_negative);
    assign quadrature_next = accumulate(quadrature, window_first, sine_magnitude, sine_negative);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_phase <= '0;
            quadrature <= '0;
        end else begin
            in_phase <= in_phase_next;
            quadrature <= quadrature_next;
        end
    end

    cbc_clock_gate u_snapshot_gate (
        .clock       (clock),
        .enable      (window_last),
        .test_enable (scan_en),
        .gated_clock (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock or negedge reset_n) begin
        if (!reset_n) begin
            snapshot <= '0;
        end else begin
            snapshot <= {in_phase_next, quadrature_next};
        end
    end

endmodule
