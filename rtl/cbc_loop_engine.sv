module cbc_loop_engine #(
    parameter int CHANNELS = 32
) (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         soft_reset,
    input  logic         scan_en,
    input  logic         run,
    input  logic [5:0]   window_slots,
    input  logic [23:0]  ref_freq,
    input  logic [15:0]  dpll_kp,
    input  logic [15:0]  dpll_ki,
    input  logic [2:0]   profile_select,
    input  logic [15:0]  lock_threshold,
    input  logic [4:0]   monitor_channel,

    output logic [7:0]   sweep_position,
    output logic         loop_run,
    output logic [4:0]   window_code,
    input  logic [27:0]  west_gather,
    input  logic [27:0]  south_gather,
    input  logic [27:0]  north_gather,
    output logic [29:0]  west_scatter,
    output logic [29:0]  south_scatter,
    output logic [29:0]  north_scatter,

    output logic         cordic_start,
    output logic [13:0]  cordic_x,
    output logic [13:0]  cordic_y,
    input  logic [15:0]  cordic_angle,
    output logic [17:0]  multiplier_a,
    output logic [17:0]  multiplier_b,
    input  logic [35:0]  multiplier_product,

    output logic         loop_state_select,
    output logic         loop_state_write,
    output logic         loop_state_read,
    output logic [7:0]   loop_state_address,
    output logic [63:0]  loop_state_write_data,
    output logic [63:0]  loop_state_bit_mask,
    input  logic [63:0]  loop_state_read_data,
    output logic         profile_memory_select,
    output logic         profile_write,
    output logic         profile_read,
    output logic [7:0]   profile_address,
    output logic [63:0]  profile_write_data,
    output logic [63:0]  profile_bit_mask,
    input  logic [63:0]  profile_read_data,

    input  logic [31:0]  perturb_sign,
    input  logic [15:0]  perturb_amplitude,
    input  logic         perturb_active,
    input  logic         setpoint_update,
    input  logic [15:0]  setpoint_step,

    input  logic         host_request,
    input  logic         host_write,
    input  logic [15:0]  host_address,
    input  logic [63:0]  host_write_data,
    output logic         engine_host_done,
    output logic [63:0]  engine_host_read_data,

    output logic         fifo_write,
    output logic [1:0]   fifo_index,
    output logic [127:0] fifo_data,

    output logic         trace_valid,
    output logic [15:0]  trace_phase_error,
    output logic [31:0]  locked_mask
);

    localparam logic [5:0] BUILT = 6'(CHANNELS);

    // slot sequencing
    logic [4:0]  slot;
    logic [4:0]  slot_back_1;
    logic [4:0]  slot_back_2;
    logic [4:0]  slot_back_3;
    logic [7:0]  at;
    logic        cordic_start_inverted;
    logic        dpll_ki_select_inverted;
    logic        piston_select_inverted;
    logic        piston_ki_select_inverted;
    logic        piston_operand_enable;
    logic [7:0]  stage_clock;

    // per-slot flags for the channels in flight, one stage per 8 cycles
    logic        live_a, live_b;
    logic        valid_a, valid_b, valid_c;
    logic        first_a, first_b;
    logic        fifo_b, fifo_c;
    logic        fifo_a;
    logic [31:0] started;
    logic        round_started;
    logic        round_odd;
    logic        fifo_next;

    // datapath registers
    logic [27:0] gather;
    logic [15:0] residual;
    logic        residual_unwrap_hold;
    logic [1:0]  residual_side;
    logic [15:0] piston_phase;
    logic [23:0] model_hold;
    logic [23:0] unwrapped_hold;
    logic [15:0] phase_difference;
    logic [23:0] unwrapped_next;
    logic [31:0] frequency_base;
    logic [24:0] raw_error;
    logic [15:0] piston_kp;
    logic [15:0] piston_ki;
    logic [16:0] perturbation;
    logic [31:0] dpll_integrator_next;
    logic [7:0]  lock_count_next;
    logic [23:0] previous_word;
    logic [17:0] piston_error;
    logic [23:0] word_new;
    logic [4:0]  scatter_channel;
    logic        west_valid, south_valid, north_valid;
    logic [23:0] model_difference;
    logic [23:0] model_term;
    logic [23:0] model_next;
    logic [21:0] piston_term;
    logic [31:0] piston_integrator_next;
    logic [15:0] actuator;
    logic [7:0]  lane_clock;

    // common reference
    logic [31:0] reference_phase;
    logic [23:0] common_frequency;
    logic [29:0] error_sum;
    logic [5:0]  locked_count;
    logic [24:0] error_mean;
    logic [31:0] acquired;
    logic        locked_back_2;
    logic        acquired_back_2;
    logic        piston_enable;
    logic        joining;
    logic [24:0] target_error;
    logic [26:0] error_perturbed_wide;
    logic        join_negative;
    logic [7:0]  unwrapped_turns;

    // host and gradient-search accesses
    logic        host_pending;
    logic        host_profile;
    logic        host_is_write;
    logic [7:0]  host_word;
    logic        host_issued;
    logic        host_replied;
    logic        host_read_valid;
    logic        host_from_profile;
    logic        cancel_word_0;
    logic        cancel_word_1;
    logic        setpoint_pending;
    logic [2:0]  update_profile;
    logic [15:0] setpoint_hold;
    logic [15:0] setpoint_sum;

    logic        run_state;

    // combinational terms
    logic [23:0] model_read;
    logic [23:0] unwrapped_read;
    logic [7:0]  lock_count_read;
    logic [16:0] residual_magnitude;
    logic        in_band;
    logic        locked_now;
    logic [1:0]  residual_side_read;
    logic        residual_far;
    logic        residual_unwrap;
    logic        residual_flip;
    logic [25:0] error_perturbed;
    logic [32:0] dpll_sum;
    logic [34:0] piston_sum;
    logic [16:0] output_low;
    logic [6:0]  output_high;
    logic [6:0]  output_high_carry;
    logic        output_fits;
    logic        output_negative;
    logic [15:0] actuator_value;
    logic [31:0] word_sum;
    logic [30:0] common_sum;
    logic [2:0]  mean_shift;
    logic        read_word_0, read_word_1, read_word_2;
    logic        write_word_0, write_word_1, write_word_2;
    logic        host_loop_grant, host_profile_grant;
    logic        setpoint_read, piston_read, setpoint_write;

    function automatic logic [31:0] saturate_33(input logic [32:0] value);
        if (value[32] != value[31]) begin
            return value[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
        return value[31:0];
    endfunction

    function automatic logic [31:0] saturate_35(input logic [34:0] value);
        if (value[34:31] != {4{value[31]}}) begin
            return value[34] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
        return value[31:0];
    endfunction

    function automatic logic [17:0] saturate_26(input logic [25:0] value);
        if (value[25:17] != {9{value[17]}}) begin
            return value[25] ? 18'h20000 : 18'h1FFFF;
        end
        return value[17:0];
    endfunction

    function automatic logic [15:0] saturate_18(input logic [17:0] value);
        if (value[17:15] != {3{value[15]}}) begin
            return value[17] ? 16'h8000 : 16'h7FFF;
        end
        return value[15:0];
    endfunction

    function automatic logic [23:0] saturate_31(input logic [30:0] value);
        if (value[30:23] != {8{value[23]}}) begin
            return value[30] ? 24'h80_0000 : 24'h7F_FFFF;
        end
        return value[23:0];
    endfunction

    // sweep counter and slot offsets
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sweep_position <= '0;
            run_state <= 1'b0;
            window_code <= '0;
        end else begin
            sweep_position <= sweep_position + 8'd1;
            run_state <= run;
            window_code <= window_slots[5] ? 5'd0 : window_slots[4:0];
        end
    end

    assign loop_run = run_state;
    assign slot = sweep_position[7:3];
    assign slot_back_1 = slot - 5'd1;
    assign slot_back_3 = slot - 5'd3;

    // Slot offset as a one-hot register that turns with the counter, so that the port
    // selects and stage gates start from flops rather than from a decode of the counter.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            at <= 8'd1;
        end else begin
            at <= {at[6:0], at[7]};
        end
    end

    // The cordic starts from a copy of at[1] of its own. Shared with the stage gate and the residual
    // select, at[1] reached the cordic's load selects through ten buffers and 6 ns at the slow
    // corner (record 023). Synthesis merges equal registers, so the copy holds the inverted value.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cordic_start_inverted <= 1'b1;
        end else begin
            cordic_start_inverted <= !at[0];
        end
    end

    // a register on stage_clock[o] loads at the end of the cycle with offset o
    for (genvar o = 0; o < 8; o++) begin : g_stage
        cbc_clock_gate u_stage_gate (
            .clock       (clock),
            .enable      (at[o]),
            .test_enable (scan_en),
            .gated_clock (stage_clock[o])
        );
    end

    // slot two back, loaded with the counter's own step into the next slot
    // Decoded from the counter through a subtraction, it reached the 32-way selects of the lock
    // flags and the filter enables behind them 0.31 ns late on record 029's route. The slots one
    // and three back stay decoded, since each register here adds to the largest scan group.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_back_2 <= 5'd30;
        end else if (at[7]) begin
            slot_back_2 <= slot_back_1;
        end
    end

    // slot flags: live (run at cycle 0), valid (live and built), first slot after a start
    assign fifo_next = slot == 5'd0 ? (!round_started || round_odd) : (round_started && !round_odd);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            live_a <= 1'b0;
            live_b <= 1'b0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            first_a <= 1'b0;
            first_b <= 1'b0;
            fifo_a <= 1'b0;
            fifo_b <= 1'b0;
            fifo_c <= 1'b0;
            started <= '0;
            round_started <= 1'b0;
            round_odd <= 1'b0;
        end else if (!run_state) begin
            live_a <= 1'b0;
            live_b <= 1'b0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            fifo_a <= 1'b0;
            fifo_b <= 1'b0;
            fifo_c <= 1'b0;
            started <= '0;
            round_started <= 1'b0;
            round_odd <= 1'b0;
        end else if (at[7]) begin
            live_a <= 1'b1;
            valid_a <= {1'b0, slot} < BUILT;
            first_a <= !started[slot];
            fifo_a <= fifo_next;
            live_b <= live_a;
            valid_b <= valid_a;
            first_b <= first_a;
            fifo_b <= fifo_a;
            valid_c <= valid_b;
            fifo_c <= fifo_b;
            started[slot] <= 1'b1;
            if (slot == 5'd0) begin
                round_started <= 1'b1;
                round_odd <= round_started && !round_odd;
            end
        end
    end

    // cycle 1: gather from the cluster holding the channel
    always_ff @(posedge stage_clock[0] or negedge reset_n) begin
        if (!reset_n) begin
            gather <= '0;
        end else if (slot_back_1 < 5'd12) begin
            gather <= west_gather;
        end else if (slot_back_1 < 5'd24) begin
            gather <= south_gather;
        end else begin
            gather <= north_gather;
        end
    end

    // cycles 2 to 9: residual from the cordic
    assign cordic_start = !cordic_start_inverted;
    assign cordic_x = gather[27:14];
    assign cordic_y = gather[13:0];
    assign residual = cordic_angle;

    // dpll residual unwrapped across the half turn
    // A far residual on the other side of the half turn from the previous slot's far residual is
    // taken one turn further, so that the loop cannot rest in a cycle of two sweeps across the half
    // turn. Adding a turn to the sign-extended residual only inverts its two extension bits.
    assign residual_side_read = first_b ? 2'b00 : loop_state_read_data[1:0];
    assign residual_far = residual[15] != residual[14] && residual[14] == residual[13];
    assign residual_unwrap = residual_side_read[1] && residual_far && residual[15] != residual_side_read[0];
    assign residual_flip = at[1] ? residual_unwrap : residual_unwrap_hold;

    // multiplier issue: dpll at offsets 1 and 2, piston at 6 and 7
    // A channel's filter sees zero error until the slot after its first lock of a start, so the
    // integrator holds its stored value and the actuator word is its upper half. The lock flags
    // are updated at the end of offset 6, when acquired takes the old locked_mask bit.
    assign piston_enable = acquired_back_2 || (at[6] && locked_back_2);
    assign joining = locked_back_2 && !acquired_back_2;

    // Operand selects from registers of their own, set a cycle ahead. Shared with the engine's other
    // selects, at[2] reached the multiplicand through six buffers and 3.1 ns (record 026), and the
    // piston enable's decode of the slot left the Booth digits 0.23 ns short (record 025). The enable
    // copy takes the lock flags as they will stand in the next cycle: at offset 6 they are unchanged,
    // and at offset 7 acquired has taken the old locked_mask bit if valid_b was set at offset 6.
    // The copies hold inverted values where synthesis would otherwise merge them with at[].
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            dpll_ki_select_inverted <= 1'b1;
            piston_select_inverted <= 1'b1;
            piston_ki_select_inverted <= 1'b1;
            piston_operand_enable <= 1'b0;
        end else begin
            dpll_ki_select_inverted <= !at[1];
            piston_select_inverted <= !(at[5] || at[6]);
            piston_ki_select_inverted <= !at[6];
            piston_operand_enable <= run_state && (acquired_back_2 || (locked_back_2 && (at[5] || valid_b)));
        end
    end

    always_comb begin
        multiplier_a = {2'b00, dpll_kp};
        multiplier_b = {{2{residual[15] ^ residual_flip}}, residual};
        if (!dpll_ki_select_inverted) begin
            multiplier_a = {2'b00, dpll_ki};
        end
        if (!piston_select_inverted) begin
            multiplier_a = piston_ki_select_inverted ? {2'b00, piston_kp} : {2'b00, piston_ki};
            multiplier_b = piston_operand_enable ? piston_error : 18'd0;
        end
    end

    // stage 1: piston phase (cycle 10) and new model (cycle 18)
    assign model_read = first_b ? 24'd0 : loop_state_read_data[63:40];
    // unwrap restarts from w when the filter joins, and stage 4 moves it to the target's branch
    assign unwrapped_read = first_b || joining ? 24'd0 : loop_state_read_data[39:16];

    always_ff @(posedge stage_clock[1] or negedge reset_n) begin
        if (!reset_n) begin
            piston_phase <= '0;
            model_hold <= '0;
            unwrapped_hold <= '0;
            model_next <= '0;
            piston_term <= '0;
            residual_unwrap_hold <= 1'b0;
        end else begin
            piston_phase <= model_read[23:8] + residual - reference_phase[31:16];
            model_hold <= model_read;
            unwrapped_hold <= unwrapped_read;
            model_next <= model_hold + model_term + {word_new[15:0], 8'd0};
            piston_term <= multiplier_product[33:12];
            residual_unwrap_hold <= residual_unwrap;
        end
    end

    // stage 2: unwrap difference (cycle 11), piston integrator (cycle 19)
    assign piston_sum = {{3{loop_state_read_data[63]}}, loop_state_read_data[63:32]}
                      + {multiplier_product[33], multiplier_product[33:0]};

    always_ff @(posedge stage_clock[2] or negedge reset_n) begin
        if (!reset_n) begin
            phase_difference <= '0;
            piston_integrator_next <= '0;
        end else begin
            phase_difference <= piston_phase - unwrapped_hold[15:0];
            piston_integrator_next <= saturate_35(piston_sum);
        end
    end

    // stage 3: unwrapped phase (cycle 12), actuator word (cycle 20), setpoint read
    // The 23-bit sum is split at bit 16. The range test of the upper seven bits is prepared for both
    // carries out of the low half, and that carry selects one, so the saturation does not wait for the
    // whole carry chain. The offset 0x8000 inverts bit 15.
    assign output_low = {1'b0, piston_term[15:0]} + {1'b0, piston_integrator_next[31:16]};
    assign output_high = {piston_term[21], piston_term[21:16]} + {7{piston_integrator_next[31]}};
    assign output_high_carry = output_high + 7'd1;
    assign output_fits = output_low[16]
                       ? (output_low[15] ? &output_high_carry : ~|output_high_carry)
                       : (output_low[15] ? &output_high : ~|output_high);
    assign output_negative = output_low[16] ? output_high_carry[6] : output_high[6];
    assign actuator_value = output_fits ? {!output_low[15], output_low[14:0]}
                          : (output_negative ? 16'h0000 : 16'hFFFF);

    always_ff @(posedge stage_clock[3] or negedge reset_n) begin
        if (!reset_n) begin
            unwrapped_next <= '0;
            actuator <= 16'h8000;
            setpoint_hold <= '0;
            residual_side <= '0;
        end else begin
            unwrapped_next <= unwrapped_hold + {{8{phase_difference[15]}}, phase_difference};
            actuator <= valid_c ? actuator_value : 16'h8000;
            setpoint_hold <= profile_read_data[15:0];
            residual_side <= {residual_far, residual_far && (residual[15] ^ residual_unwrap_hold)};
        end
    end

    // lanes copy the registered word a cycle later (cycle 21), together with the fifo write
    // Loaded from the adder, the 128 lane flops hung a long and heavily loaded net after the saturation.
    for (genvar l = 0; l < 8; l++) begin : g_lane
        cbc_clock_gate u_lane_gate (
            .clock       (clock),
            .enable      (at[4] && slot_back_3[2:0] == 3'(l)),
            .test_enable (scan_en),
            .gated_clock (lane_clock[l])
        );

        logic [15:0] lane;

        always_ff @(posedge lane_clock[l] or negedge reset_n) begin
            if (!reset_n) begin
                lane <= 16'h8000;
            end else begin
                lane <= actuator;
            end
        end

        assign fifo_data[16*l +: 16] = lane;
    end

    // stage 4: frequency base, raw piston error, piston gains, perturbation (cycle 13)
    // In the joining slot U is sext(w) here. The restart on the branch nearest the target keeps the
    // low half of the error and replaces its upper bits by its sign, which lies in (-0.5, +0.5] turn,
    // and the same whole turns move U.
    assign target_error = {{9{profile_read_data[15]}}, profile_read_data[15:0]}
                        + {{9{profile_read_data[31]}}, profile_read_data[31:16]}
                        - {unwrapped_next[23], unwrapped_next};
    assign join_negative = target_error[15] && |target_error[14:0];

    always_ff @(posedge stage_clock[4] or negedge reset_n) begin
        if (!reset_n) begin
            frequency_base <= '0;
            raw_error <= '0;
            unwrapped_turns <= '0;
            piston_kp <= '0;
            piston_ki <= '0;
            perturbation <= '0;
        end else begin
            frequency_base <= {ref_freq, 8'd128} + {{4{multiplier_product[35]}}, multiplier_product[35:8]};
            if (joining) begin
                raw_error <= {{9{join_negative}}, target_error[15:0]};
                unwrapped_turns <= unwrapped_next[23:16] + target_error[23:16] + {7'd0, join_negative};
            end else begin
                raw_error <= target_error;
                unwrapped_turns <= unwrapped_next[23:16];
            end
            piston_kp <= profile_read_data[47:32];
            piston_ki <= profile_read_data[63:48];
            // A negative perturbation is held as the inverted amplitude, whose top bit is then the
            // carry that the next stage's sum takes in. The negation's carry chain after the
            // amplitude's long route from the gradient search left this stage 0.67 ns short on
            // record 029's route.
            if (!perturb_active) begin
                perturbation <= '0;
            end else if (perturb_sign[slot_back_2]) begin
                perturbation <= ~{1'b0, perturb_amplitude};
            end else begin
                perturbation <= {1'b0, perturb_amplitude};
            end
        end
    end

    // stage 5: dpll integrator, lock count, perturbed error (cycle 14), setpoint sum
    assign lock_count_read = first_b ? 8'd0 : loop_state_read_data[7:0];
    assign residual_magnitude = residual[15] ? 17'd0 - {1'b1, residual} : {1'b0, residual};
    assign in_band = residual_magnitude <= {1'b0, lock_threshold};
    assign dpll_sum = {loop_state_read_data[63], loop_state_read_data[63:32]}
                    + {{5{multiplier_product[35]}}, multiplier_product[35:8]};
    // the carry of a negative perturbation enters through a bit of its own below the sum
    assign error_perturbed_wide = {raw_error[24], raw_error, 1'b1}
                                + {{9{perturbation[16]}}, perturbation, perturbation[16]};
    assign error_perturbed = error_perturbed_wide[26:1];

    always_ff @(posedge stage_clock[5] or negedge reset_n) begin
        if (!reset_n) begin
            dpll_integrator_next <= '0;
            lock_count_next <= '0;
            previous_word <= '0;
            piston_error <= '0;
            setpoint_sum <= '0;
        end else begin
            dpll_integrator_next <= saturate_33(dpll_sum);
            lock_count_next <= !in_band ? 8'd0 : (lock_count_read >= 8'd16 ? 8'd16 : lock_count_read + 8'd1);
            previous_word <= first_b ? 24'd0 : loop_state_read_data[31:8];
            piston_error <= saturate_26(error_perturbed);
            setpoint_sum <= setpoint_hold + setpoint_step;
        end
    end

    assign locked_now = lock_count_next == 8'd16;

    // stage 6: frequency word into the scatter register (cycle 15)
    assign word_sum = frequency_base + dpll_integrator_next;

    always_ff @(posedge stage_clock[6] or negedge reset_n) begin
        if (!reset_n) begin
            word_new <= '0;
            scatter_channel <= '0;
        end else begin
            word_new <= word_sum[31:8];
            scatter_channel <= slot_back_2;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            west_valid <= 1'b0;
            south_valid <= 1'b0;
            north_valid <= 1'b0;
            trace_valid <= 1'b0;
        end else begin
            west_valid <= at[6] && valid_b && slot_back_2 < 5'd12;
            south_valid <= at[6] && valid_b && slot_back_2 >= 5'd12 && slot_back_2 < 5'd24;
            north_valid <= at[6] && valid_b && slot_back_2 >= 5'd24;
            trace_valid <= at[6] && valid_b && slot_back_2 == monitor_channel;
        end
    end

    assign west_scatter = {west_valid, scatter_channel, word_new};
    assign south_scatter = {south_valid, scatter_channel, word_new};
    assign north_scatter = {north_valid, scatter_channel, word_new};
    assign trace_phase_error = saturate_18(piston_error);

    // stages 7 and 0: model advance 25 F + 231 F' as 256 F' + 25 (F - F')
    always_ff @(posedge stage_clock[7] or negedge reset_n) begin
        if (!reset_n) begin
            model_difference <= '0;
        end else begin
            model_difference <= previous_word - word_new;
        end
    end

    always_ff @(posedge stage_clock[0] or negedge reset_n) begin
        if (!reset_n) begin
            model_term <= '0;
        end else begin
            model_term <= {model_difference[19:0], 4'd0} + {model_difference[20:0], 3'd0} + model_difference;
        end
    end

    // lock status and the common reference loop
    always_comb begin
        if (locked_count <= 6'd1) begin
            mean_shift = 3'd0;
        end else if (locked_count <= 6'd2) begin
            mean_shift = 3'd1;
        end else if (locked_count <= 6'd4) begin
            mean_shift = 3'd2;
        end else if (locked_count <= 6'd8) begin
            mean_shift = 3'd3;
        end else if (locked_count <= 6'd16) begin
            mean_shift = 3'd4;
        end else begin
            mean_shift = 3'd5;
        end
    end

    // Lock flags of the slot two back, kept beside the masks. They take the next slot's bits at
    // offset 7 and follow the masks' update at offset 6, so each equals the mask bit at slot_back_2
    // in every cycle.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            locked_back_2 <= 1'b0;
            acquired_back_2 <= 1'b0;
        end else if (!run_state) begin
            locked_back_2 <= 1'b0;
            acquired_back_2 <= 1'b0;
        end else if (at[6] && valid_b) begin
            locked_back_2 <= locked_now;
            acquired_back_2 <= acquired_back_2 || locked_back_2;
        end else if (at[7]) begin
            locked_back_2 <= locked_mask[slot_back_1];
            acquired_back_2 <= acquired[slot_back_1];
        end
    end

    assign common_sum = {{7{common_frequency[23]}}, common_frequency} - {error_mean[24], error_mean, 5'd0};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            locked_mask <= '0;
            acquired <= '0;
            error_sum <= '0;
            locked_count <= '0;
            error_mean <= '0;
            reference_phase <= '0;
            common_frequency <= '0;
        end else if (!run_state) begin
            locked_mask <= '0;
            acquired <= '0;
            error_sum <= '0;
            locked_count <= '0;
            error_mean <= '0;
            reference_phase <= '0;
            common_frequency <= '0;
        end else begin
            if (at[6] && valid_b) begin
                locked_mask[slot_back_2] <= locked_now;
                acquired[slot_back_2] <= acquired_back_2 || locked_back_2;
            end
            // the common mean takes only channels whose filter runs
            if (at[6] && valid_b && locked_now && piston_enable) begin
                error_sum <= error_sum + {{5{raw_error[24]}}, raw_error};
                locked_count <= locked_count + 6'd1;
            end
            if (at[7] && slot_back_2 == 5'd31) begin
                error_mean <= locked_count == 6'd0 ? 25'd0 : 25'($signed(error_sum) >>> mean_shift);
                error_sum <= '0;
                locked_count <= '0;
            end
            if (at[0] && slot_back_3 == 5'd31) begin
                reference_phase <= reference_phase - {error_mean[17:0], 14'd0};
                common_frequency <= saturate_31(common_sum);
            end
            if (at[1] && live_b) begin
                reference_phase <= reference_phase + {ref_freq[20:0], 11'd0}
                                 + {{8{common_frequency[23]}}, common_frequency};
            end
        end
    end

    // dac fifo: one entry per eight channels, every second round
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fifo_write <= 1'b0;
            fifo_index <= '0;
        end else begin
            fifo_write <= at[4] && run_state && fifo_c && slot_back_3[2:0] == 3'd7;
            if (at[4]) begin
                fifo_index <= slot_back_3[4:3];
            end
        end
    end

    // loop state port
    // Each access is presented to the wrapper's pin registers a cycle before it reaches the macro, so
    // the offsets below are one less than those of the memory schedule.
    assign read_word_1 = at[1] && valid_b && run_state;
    assign write_word_0 = at[2] && valid_c && !cancel_word_0;
    assign write_word_1 = at[3] && valid_c && !cancel_word_1;
    assign write_word_2 = at[4] && valid_c;
    assign host_loop_grant = at[5] && host_pending && !host_profile;
    assign read_word_0 = at[6] && valid_a && run_state;
    assign read_word_2 = at[7] && valid_b && run_state;

    always_comb begin
        loop_state_address = {slot_back_3, 3'd2};
        loop_state_write_data = {piston_integrator_next, actuator, saturate_18(piston_error)};
        if (at[1]) begin
            loop_state_address = {slot_back_2, 3'd1};
        end
        if (at[2]) begin
            loop_state_address = {slot_back_3, 3'd0};
            loop_state_write_data = {model_next, unwrapped_turns, unwrapped_next[15:0], 14'd0, residual_side};
        end
        if (at[3]) begin
            loop_state_address = {slot_back_3, 3'd1};
            loop_state_write_data = {dpll_integrator_next, word_new, lock_count_next};
        end
        if (at[5]) begin
            loop_state_address = host_word;
            loop_state_write_data = host_write_data;
        end
        if (at[6]) begin
            loop_state_address = {slot_back_1, 3'd0};
        end
        if (at[7]) begin
            loop_state_address = {slot_back_2, 3'd2};
        end
    end

    // The core soft reset clears this unit asynchronously, and while the clear spreads the slot counter
    // and the strobes can address another channel's word. The soft reset's own register gates the
    // strobes from the edge that sets it, so no access is presented until the unit is clean again.
    assign loop_state_select = !soft_reset && (read_word_0 || read_word_1 || read_word_2 || write_word_0
                                               || write_word_1 || write_word_2 || host_loop_grant);
    assign loop_state_write = !soft_reset && (write_word_0 || write_word_1 || write_word_2
                                              || (host_loop_grant && host_is_write));
    assign loop_state_read = loop_state_select && !loop_state_write;
    assign loop_state_bit_mask = '1;

    // profile port, also one cycle ahead of the macro
    assign setpoint_read = at[0] && run_state && setpoint_update && {1'b0, slot} < BUILT;
    assign piston_read = at[1] && valid_b && run_state;
    assign host_profile_grant = at[4] && host_pending && host_profile;
    assign setpoint_write = at[6] && run_state && setpoint_pending;

    // The setpoint write and the host-wins compare use the profile taken with the read, so that a change
    // of profile_select in between cannot carry the sum into another profile's word.
    always_ff @(posedge stage_clock[0] or negedge reset_n) begin
        if (!reset_n) begin
            update_profile <= '0;
        end else begin
            update_profile <= profile_select;
        end
    end

    always_comb begin
        profile_address = {profile_select, slot};
        profile_write_data = {48'd0, setpoint_sum};
        profile_bit_mask = 64'h0000_0000_0000_FFFF;
        if (at[1]) begin
            profile_address = {profile_select, slot_back_2};
        end
        if (at[6]) begin
            profile_address = {update_profile, slot};
        end
        if (at[4]) begin
            profile_address = host_word;
            profile_write_data = host_write_data;
            profile_bit_mask = '1;
        end
    end

    // gated by the soft reset as above
    assign profile_memory_select = !soft_reset && (setpoint_read || piston_read || host_profile_grant || setpoint_write);
    assign profile_write = !soft_reset && (setpoint_write || (host_profile_grant && host_is_write));
    assign profile_read = profile_memory_select && !profile_write;

    // host requests and the host-wins rule
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_pending <= 1'b0;
            host_profile <= 1'b0;
            host_is_write <= 1'b0;
            host_word <= '0;
            host_issued <= 1'b0;
            host_replied <= 1'b0;
            host_from_profile <= 1'b0;
            host_read_valid <= 1'b0;
            engine_host_done <= 1'b0;
            engine_host_read_data <= '0;
            cancel_word_0 <= 1'b0;
            cancel_word_1 <= 1'b0;
            setpoint_pending <= 1'b0;
        end else begin
            if (host_request) begin
                host_pending <= 1'b1;
                host_profile <= host_address[8];
                host_is_write <= host_write;
                host_word <= host_address[7:0];
            end else if (host_loop_grant || host_profile_grant) begin
                host_pending <= 1'b0;
            end
            host_issued <= host_loop_grant || host_profile_grant;
            if (host_loop_grant || host_profile_grant) begin
                host_from_profile <= host_profile_grant;
            end
            host_replied <= host_issued;
            // The reply is registered here with its data, a cycle after the data reach the macro
            // wrapper's register. Taken straight from that register and the select, the data and
            // the done flag crossed to the register file with edges of up to 2 ns on 0.3 to 0.46 pF
            // and missed by 1.7 ns (record 027's ECO stage).
            host_read_valid <= host_replied;
            engine_host_done <= host_read_valid;
            if (host_read_valid) begin
                engine_host_read_data <= host_from_profile ? profile_read_data : loop_state_read_data;
            end

            // a host write between an engine read and its write of the same word wins
            if (host_loop_grant && host_is_write && host_word[7:3] == slot_back_2 && host_word[2:1] == 2'd0) begin
                cancel_word_0 <= !host_word[0];
                cancel_word_1 <= host_word[0];
            end else begin
                if (at[2]) begin
                    cancel_word_0 <= 1'b0;
                end
                if (at[3]) begin
                    cancel_word_1 <= 1'b0;
                end
            end

            // The setpoint write is due from the read until the host writes the same word, which wins,
            // or until setpoint_update falls. That flag rises only at a sweep's start, so a write still
            // due at offset 6 adds a step that the search loaded for this channel at offset 4.
            if (at[0]) begin
                setpoint_pending <= setpoint_read;
            end else if (!setpoint_update
                         || (host_profile_grant && host_is_write && host_word == {update_profile, slot})) begin
                setpoint_pending <= 1'b0;
            end
        end
    end

endmodule
