module cbc_spgd (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        soft_reset,
    input  logic        scan_en,

    input  logic        position_reset_n,
    input  logic        run,
    output logic [31:0] perturb_sign,
    output logic [15:0] perturb_amplitude,
    output logic        perturb_active,
    output logic        setpoint_update,
    output logic [15:0] setpoint_step,

    input  logic        metric_valid,
    input  logic [15:0] metric,

    input  logic        spgd_enable,
    input  logic [15:0] spgd_gain,
    input  logic [3:0]  spgd_shift,
    input  logic [15:0] spgd_amplitude,
    input  logic [7:0]  spgd_phase_sweeps,
    input  logic [7:0]  spgd_settle_sweeps,
    input  logic [1:0]  spgd_samples,
    output logic [15:0] spgd_iteration,
    output logic [2:0]  spgd_valid_count,
    output logic        spgd_shortfall,

    input  logic        host_request,
    input  logic        host_write,
    input  logic [15:0] host_address,
    input  logic [63:0] host_write_data,
    output logic        spgd_host_done,
    output logic [63:0] spgd_host_read_data,

    input  logic        bist_active,

    output logic        grad_bank0_select,
    output logic        grad_bank0_write,
    output logic        grad_bank0_read,
    output logic [7:0]  grad_bank0_address,
    output logic [31:0] grad_bank0_write_data,
    output logic [31:0] grad_bank0_bit_mask,
    input  logic [31:0] grad_bank0_read_data,
    output logic        grad_bank1_select,
    output logic        grad_bank1_write,
    output logic        grad_bank1_read,
    output logic [7:0]  grad_bank1_address,
    output logic [31:0] grad_bank1_write_data,
    output logic [31:0] grad_bank1_bit_mask,
    input  logic [31:0] grad_bank1_read_data,
    output logic        grad_bank2_select,
    output logic        grad_bank2_write,
    output logic        grad_bank2_read,
    output logic [7:0]  grad_bank2_address,
    output logic [31:0] grad_bank2_write_data,
    output logic [31:0] grad_bank2_bit_mask,
    input  logic [31:0] grad_bank2_read_data,
    output logic        grad_bank3_select,
    output logic        grad_bank3_write,
    output logic        grad_bank3_read,
    output logic [7:0]  grad_bank3_address,
    output logic [31:0] grad_bank3_write_data,
    output logic [31:0] grad_bank3_bit_mask,
    input  logic [31:0] grad_bank3_read_data
);

    localparam logic [31:0] LFSR_MASK = 32'h80200003;
    localparam logic [31:0] LFSR_SEED = 32'h6A09E667;
    localparam logic [15:0] THIRD = 16'd21846;
    localparam logic [7:0]  PHASE_FLOOR = 8'd5;
    localparam logic [7:0]  SETTLE_FLOOR = 8'd4;

    // sweep position decode
    logic [7:0] sweep_position;
    logic [2:0] slot_cycle;
    logic [4:0] slot;
    logic       at_window_edge;
    logic       at_close;
    logic       at_gain_load;
    logic       at_gain_result;
    logic       at_pass_edge;
    logic       at_sweep_end;
    logic       in_lfsr_steps;
    logic       in_last_quarter;

    // Own copy of the engine's sweep counter, on the engine's reset. Both count every core
    // cycle from the same release, so they hold the same value, and the decode below stays
    // beside the gradient banks instead of hanging on the engine's counter across the core.
    always_ff @(posedge clock or negedge position_reset_n) begin
        if (!position_reset_n) begin
            sweep_position <= '0;
        end else begin
            sweep_position <= sweep_position + 8'd1;
        end
    end

    assign slot_cycle = sweep_position[2:0];
    assign slot = sweep_position[7:3];
    assign at_window_edge = sweep_position == 8'd223;
    assign at_close = sweep_position == 8'd224;
    assign at_gain_load = sweep_position == 8'd229;
    assign at_gain_result = sweep_position == 8'd238;
    assign at_pass_edge = sweep_position == 8'd239;
    assign at_sweep_end = sweep_position == 8'd255;
    assign in_lfsr_steps = sweep_position[7:5] == 3'd0;
    assign in_last_quarter = sweep_position[7:5] == 3'd7;

    // iteration state
    logic        running;
    logic        minus_phase;
    logic [7:0]  sweep_count;
    logic [7:0]  phase_last;
    logic [7:0]  settle_last;
    logic [1:0]  samples_log2;
    logic [31:0] lfsr;
    logic        window_open;
    logic [18:0] metric_sum;
    logic [3:0]  sample_count;
    logic [15:0] metric_plus;
    logic        plus_full;
    logic        minus_full;
    logic [16:0] difference;
    logic [31:0] gradient_signs;
    logic        pass;
    logic        update_sweep;
    logic [15:0] iteration;
    logic [2:0]  valid_count;
    logic        shortfall;

    logic active;
    logic start_now;
    logic phase_end;
    logic iteration_end;
    logic first_sweep;
    logic last_minus_sweep;
    logic closing;
    logic opening;
    logic pass_start;
    logic pass_end;
    logic pass_next;
    logic sign_load;
    logic settings_load;
    logic lfsr_load;
    logic gain_load;
    logic gain_result_load;

    assign active = run & spgd_enable & ~soft_reset;
    assign start_now = active & ~running & at_sweep_end;
    assign phase_end = running & at_sweep_end & (sweep_count == phase_last);
    assign iteration_end = phase_end & minus_phase;
    assign first_sweep = ~minus_phase & (sweep_count == 8'd0);
    assign last_minus_sweep = running & minus_phase & (sweep_count == phase_last);
    assign closing = running & at_close & (sweep_count == phase_last);
    assign opening = running & at_window_edge & (sweep_count == settle_last) & (sweep_count != phase_last);
    assign pass_start = last_minus_sweep & at_pass_edge & plus_full & minus_full;
    assign pass_end = pass & at_pass_edge & ~last_minus_sweep;
    assign pass_next = active & (pass_start | (pass & ~pass_end));
    assign sign_load = start_now | (active & phase_end);
    assign settings_load = start_now | (active & iteration_end);
    assign lfsr_load = start_now | (running & first_sweep & in_lfsr_steps);
    assign gain_load = last_minus_sweep & at_gain_load;
    assign gain_result_load = last_minus_sweep & at_gain_result;

    // clock gates of rarely loaded registers
    logic sign_clock;
    logic settings_clock;
    logic lfsr_clock;
    logic result_clock;
    logic gain_clock;
    logic third_clock;
    logic datapath_clock;
    logic datapath_enable;

    assign datapath_enable = pass | update_sweep | (last_minus_sweep & in_last_quarter);

    cbc_clock_gate u_sign_gate (
        .clock       (clock),
        .enable      (sign_load | (running & ~active)),
        .test_enable (scan_en),
        .gated_clock (sign_clock)
    );

    cbc_clock_gate u_settings_gate (
        .clock       (clock),
        .enable      (settings_load),
        .test_enable (scan_en),
        .gated_clock (settings_clock)
    );

    cbc_clock_gate u_lfsr_gate (
        .clock       (clock),
        .enable      (lfsr_load),
        .test_enable (scan_en),
        .gated_clock (lfsr_clock)
    );

    cbc_clock_gate u_result_gate (
        .clock       (clock),
        .enable      (closing),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    cbc_clock_gate u_gain_gate (
        .clock       (clock),
        .enable      (gain_load),
        .test_enable (scan_en),
        .gated_clock (gain_clock)
    );

    cbc_clock_gate u_third_gate (
        .clock       (clock),
        .enable      (gain_result_load),
        .test_enable (scan_en),
        .gated_clock (third_clock)
    );

    cbc_clock_gate u_datapath_gate (
        .clock       (clock),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clock (datapath_clock)
    );

    // sequence of sweeps and phases
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            minus_phase <= 1'b0;
            sweep_count <= 8'd0;
        end else if (!active) begin
            running <= 1'b0;
            minus_phase <= 1'b0;
            sweep_count <= 8'd0;
        end else if (start_now) begin
            running <= 1'b1;
            minus_phase <= 1'b0;
            sweep_count <= 8'd0;
        end else if (phase_end) begin
            minus_phase <= ~minus_phase;
            sweep_count <= 8'd0;
        end else if (running && at_sweep_end) begin
            sweep_count <= sweep_count + 8'd1;
        end
    end

    // signs of the current phase, 1 lowers the setpoint
    always_ff @(posedge sign_clock or negedge reset_n) begin
        if (!reset_n) begin
            perturb_sign <= 32'd0;
        end else if (!active) begin
            perturb_sign <= 32'd0;
        end else if (start_now) begin
            perturb_sign <= LFSR_SEED;
        end else if (iteration_end) begin
            perturb_sign <= lfsr;
        end else begin
            perturb_sign <= ~perturb_sign;
        end
    end

    // settings sampled at each iteration start
    // Settle counts below 4 act as 4. A phase's signs and the previous update reach the actuators with
    // a DAC set that loads by position 131 of the phase's sweep 2, and the earliest sample counted from
    // position 224 of sweep 3 was converted 242 cycles before, at 238 of sweep 2. Phase counts below 5
    // act as 5, so that a phase count under the settle floor still gives a window.
    always_ff @(posedge settings_clock or negedge reset_n) begin
        if (!reset_n) begin
            perturb_amplitude <= 16'd0;
            phase_last <= 8'd0;
            settle_last <= 8'd0;
            samples_log2 <= 2'd0;
        end else begin
            perturb_amplitude <= spgd_amplitude;
            phase_last <= (spgd_phase_sweeps < PHASE_FLOOR) ? PHASE_FLOOR - 8'd1 : spgd_phase_sweeps - 8'd1;
            settle_last <= (spgd_settle_sweeps < SETTLE_FLOOR) ? SETTLE_FLOOR - 8'd1 : spgd_settle_sweeps - 8'd1;
            samples_log2 <= spgd_samples;
        end
    end

    // sign generator, 32 steps in the first 32 cycles of each iteration
    always_ff @(posedge lfsr_clock or negedge reset_n) begin
        if (!reset_n) begin
            lfsr <= LFSR_SEED;
        end else if (start_now) begin
            lfsr <= LFSR_SEED;
        end else if (lfsr[0]) begin
            lfsr <= {1'b0, lfsr[31:1]} ^ LFSR_MASK;
        end else begin
            lfsr <= {1'b0, lfsr[31:1]};
        end
    end

    assign perturb_active = running;

    // metric window
    logic       sample_wanted;
    logic [3:0] samples_wanted;

    assign samples_wanted = 4'd1 << samples_log2;
    assign sample_wanted = window_open & metric_valid & (sample_count != samples_wanted);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_open <= 1'b0;
        end else if (!active || closing || (running && at_window_edge && sweep_count == phase_last)) begin
            window_open <= 1'b0;
        end else if (opening) begin
            window_open <= 1'b1;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            metric_sum <= 19'd0;
            sample_count <= 4'd0;
        end else if (opening || closing || start_now) begin
            metric_sum <= 19'd0;
            sample_count <= 4'd0;
        end else if (sample_wanted) begin
            metric_sum <= metric_sum + {3'd0, metric};
            sample_count <= sample_count + 4'd1;
        end
    end

    // phase results at the window close
    logic [15:0] metric_mean;
    logic        window_full;

    assign metric_mean = 16'(metric_sum >> samples_log2);
    assign window_full = sample_count == samples_wanted;

    always_ff @(posedge result_clock or negedge reset_n) begin
        if (!reset_n) begin
            metric_plus <= 16'd0;
            plus_full <= 1'b0;
            minus_full <= 1'b0;
            difference <= 17'd0;
        end else if (!minus_phase) begin
            metric_plus <= metric_mean;
            plus_full <= window_full;
        end else begin
            minus_full <= window_full;
            difference <= {1'b0, metric_plus} - {1'b0, metric_mean};
        end
    end

    // gradient pass, update sweep and counts
    logic [2:0] valid_next;

    assign valid_next = (valid_count == 3'd4) ? 3'd4 : valid_count + 3'd1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pass <= 1'b0;
            update_sweep <= 1'b0;
        end else begin
            pass <= pass_next;
            if (!active) begin
                update_sweep <= 1'b0;
            end else if (at_sweep_end) begin
                update_sweep <= pass;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            iteration <= 16'd0;
            valid_count <= 3'd0;
            shortfall <= 1'b0;
        end else if (soft_reset || start_now) begin
            iteration <= 16'd0;
            valid_count <= 3'd0;
            shortfall <= 1'b0;
        end else begin
            if (active && update_sweep && at_sweep_end) begin
                iteration <= iteration + 16'd1;
                valid_count <= valid_next;
            end
            if (last_minus_sweep && at_pass_edge && !(plus_full && minus_full)) begin
                shortfall <= 1'b1;
            end
        end
    end

    assign setpoint_update = update_sweep;
    assign spgd_iteration = iteration;
    assign spgd_valid_count = valid_count;
    assign spgd_shortfall = shortfall;

    // history places of the iteration in the pass
    logic [1:0] current_bank;
    logic [2:0] current_row;
    logic [3:0] bank_valid;
    logic [2:0] bank_row [4];

    assign current_bank = iteration[1:0];
    assign current_row = iteration[4:2];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic [1:0] back;
            back = current_bank - 2'(j);
            bank_valid[j] = {1'b0, back} < valid_next;
            bank_row[j] = (2'(j) > current_bank) ? current_row - 3'd1 : current_row;
        end
    end

    // gradient word of the channel written next, its sign rotated into bit 0 slot by slot
    logic [4:0]  write_channel;
    logic [4:0]  read_channel;
    logic        write_slot;
    logic        gradient_sign_load;
    logic        gradient_sign_clock;
    logic [16:0] gradient;

    assign write_channel = slot + 5'd3;
    assign read_channel = slot + 5'd2;
    assign write_slot = pass_next & (slot_cycle == 3'd7);
    assign gradient_sign_load = (closing & minus_phase) | write_slot;
    assign gradient = gradient_signs[0] ? 17'd0 - difference : difference;

    cbc_clock_gate u_gradient_sign_gate (
        .clock       (clock),
        .enable      (gradient_sign_load),
        .test_enable (scan_en),
        .gated_clock (gradient_sign_clock)
    );

    always_ff @(posedge gradient_sign_clock or negedge reset_n) begin
        if (!reset_n) begin
            gradient_signs <= 32'd0;
        end else if (write_slot) begin
            gradient_signs <= {gradient_signs[0], gradient_signs[31:1]};
        end else begin
            gradient_signs <= ~perturb_sign;
        end
    end

    // host request
    logic       host_pending;
    logic       host_pending_write;
    logic [1:0] host_bank;
    logic [7:0] host_word;
    logic       host_serve;
    logic       host_served;
    logic [2:0] host_stage;

    assign host_serve = host_pending & (slot_cycle == 3'd3) & ~soft_reset;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_pending <= 1'b0;
            host_pending_write <= 1'b0;
            host_bank <= 2'd0;
            host_word <= 8'd0;
        end else if (soft_reset) begin
            host_pending <= 1'b0;
        end else if (host_request) begin
            host_pending <= 1'b1;
            host_pending_write <= host_write;
            host_bank <= {~host_address[9], host_address[8]};
            host_word <= host_address[7:0];
        end else if (host_serve) begin
            host_pending <= 1'b0;
        end
    end

    assign host_served = host_serve & ~bist_active;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_stage <= 3'd0;
            spgd_host_done <= 1'b0;
        end else if (soft_reset) begin
            host_stage <= 3'd0;
            spgd_host_done <= host_pending | host_request | (host_stage != 3'd0);
        end else begin
            host_stage <= {host_stage[1:0], host_serve};
            spgd_host_done <= host_stage[2];
        end
    end

    // host read data, zero when the access was not made
    // The wrapper holds the host's word from cycle 7 until the next read's data arrive at cycle 4, so
    // it is passed on without a register of its own.
    logic        host_read_made;
    logic [31:0] host_bank_data;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            host_read_made <= 1'b0;
        end else if (host_serve) begin
            host_read_made <= host_served & ~host_pending_write;
        end
    end

    always_comb begin
        case (host_bank)
            2'd0: host_bank_data = grad_bank0_read_data;
            2'd1: host_bank_data = grad_bank1_read_data;
            2'd2: host_bank_data = grad_bank2_read_data;
            default: host_bank_data = grad_bank3_read_data;
        endcase
    end

    assign spgd_host_read_data = {32'd0, (spgd_host_done && host_read_made) ? host_bank_data : 32'd0};

    // bank ports
    // These registers feed the wrappers' pin registers, so the gradient write reaches the macros at
    // cycle 1, the reads at 2 and the host at 5.
    logic [3:0]  bank_select;
    logic [3:0]  bank_write;
    logic [3:0]  bank_read;
    logic [7:0]  bank_address [4];
    logic [31:0] bank_write_data;
    logic        write_prep;
    logic        read_prep;

    assign write_prep = write_slot & ~bist_active;
    assign read_prep = pass_next & (slot_cycle == 3'd0) & ~bist_active;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_select <= 4'd0;
            bank_write <= 4'd0;
            bank_read <= 4'd0;
            bank_write_data <= 32'd0;
            for (int j = 0; j < 4; j++) begin
                bank_address[j] <= 8'd0;
            end
        end else if (write_prep) begin
            bank_select <= 4'd1 << current_bank;
            bank_write <= 4'd1 << current_bank;
            bank_read <= 4'd0;
            bank_write_data <= {{15{gradient[16]}}, gradient};
            bank_address[current_bank] <= {write_channel, current_row};
        end else if (read_prep) begin
            bank_select <= 4'hF;
            bank_write <= 4'd0;
            bank_read <= 4'hF;
            for (int j = 0; j < 4; j++) begin
                bank_address[j] <= {read_channel, bank_row[j]};
            end
        end else if (host_served) begin
            bank_select <= 4'd1 << host_bank;
            bank_write <= host_pending_write ? 4'd1 << host_bank : 4'd0;
            bank_read <= host_pending_write ? 4'd0 : 4'd1 << host_bank;
            bank_write_data <= host_write_data[31:0];
            bank_address[host_bank] <= host_word;
        end else begin
            bank_select <= 4'd0;
            bank_write <= 4'd0;
            bank_read <= 4'd0;
        end
    end

    assign grad_bank0_select = bank_select[0];
    assign grad_bank0_write = bank_write[0];
    assign grad_bank0_read = bank_read[0];
    assign grad_bank0_address = bank_address[0];
    assign grad_bank0_write_data = bank_write_data;
    assign grad_bank0_bit_mask = 32'hFFFFFFFF;
    assign grad_bank1_select = bank_select[1];
    assign grad_bank1_write = bank_write[1];
    assign grad_bank1_read = bank_read[1];
    assign grad_bank1_address = bank_address[1];
    assign grad_bank1_write_data = bank_write_data;
    assign grad_bank1_bit_mask = 32'hFFFFFFFF;
    assign grad_bank2_select = bank_select[2];
    assign grad_bank2_write = bank_write[2];
    assign grad_bank2_read = bank_read[2];
    assign grad_bank2_address = bank_address[2];
    assign grad_bank2_write_data = bank_write_data;
    assign grad_bank2_bit_mask = 32'hFFFFFFFF;
    assign grad_bank3_select = bank_select[3];
    assign grad_bank3_write = bank_write[3];
    assign grad_bank3_read = bank_read[3];
    assign grad_bank3_address = bank_address[3];
    assign grad_bank3_write_data = bank_write_data;
    assign grad_bank3_bit_mask = 32'hFFFFFFFF;

    // sampled gain and its third
    logic [15:0] gain_used;
    logic [3:0]  shift_used;
    logic [15:0] gain_third;

    always_ff @(posedge gain_clock or negedge reset_n) begin
        if (!reset_n) begin
            gain_used <= 16'd0;
            shift_used <= 4'd0;
        end else begin
            gain_used <= spgd_gain;
            shift_used <= spgd_shift;
        end
    end

    // sum of the valid history words
    // Cycle 4 compresses the four words and resolves the low 17 bits, cycle 5 the high 17 bits, so no carry
    // runs over more than 17 bits in one cycle.
    logic [33:0] word [4];
    logic [33:0] first_sum;
    logic [33:0] first_carry;
    logic [33:0] second_sum;
    logic [33:0] second_carry;
    logic [17:0] low_sum;
    logic [16:0] history_low;
    logic        history_carry;
    logic [16:0] history_high_sum;
    logic [16:0] history_high_carry;
    logic [33:0] multiplicand;

    assign word[0] = bank_valid[0] ? {{2{grad_bank0_read_data[31]}}, grad_bank0_read_data} : 34'd0;
    assign word[1] = bank_valid[1] ? {{2{grad_bank1_read_data[31]}}, grad_bank1_read_data} : 34'd0;
    assign word[2] = bank_valid[2] ? {{2{grad_bank2_read_data[31]}}, grad_bank2_read_data} : 34'd0;
    assign word[3] = bank_valid[3] ? {{2{grad_bank3_read_data[31]}}, grad_bank3_read_data} : 34'd0;
    assign first_sum = word[0] ^ word[1] ^ word[2];
    assign first_carry = {(word[0][32:0] & word[1][32:0]) | (word[0][32:0] & word[2][32:0]) | (word[1][32:0] & word[2][32:0]), 1'b0};
    assign second_sum = first_sum ^ first_carry ^ word[3];
    assign second_carry = {(first_sum[32:0] & first_carry[32:0]) | (first_sum[32:0] & word[3][32:0]) | (first_carry[32:0] & word[3][32:0]), 1'b0};
    assign low_sum = {1'b0, second_sum[16:0]} + {1'b0, second_carry[16:0]};

    always_ff @(posedge datapath_clock or negedge reset_n) begin
        if (!reset_n) begin
            history_low <= 17'd0;
            history_carry <= 1'b0;
            history_high_sum <= 17'd0;
            history_high_carry <= 17'd0;
            multiplicand <= 34'd0;
        end else begin
            if (slot_cycle == 3'd4) begin
                history_low <= low_sum[16:0];
                history_carry <= low_sum[17];
                history_high_sum <= second_sum[33:17];
                history_high_carry <= second_carry[33:17];
            end
            if (slot_cycle == 3'd5) begin
                if (last_minus_sweep && at_gain_load) begin
                    multiplicand <= {18'd0, spgd_gain};
                end else begin
                    multiplicand <= {history_high_sum + history_high_carry + {16'd0, history_carry}, history_low};
                end
            end
        end
    end

    // radix-4 multiplier, two bits of the multiplier word per cycle from cycle 6
    // The multiplicand is split into a low lane (bits 16 to 0, unsigned) and a high lane (bits 33 to 17,
    // signed), each with its own 20-bit adder, and the lanes are joined after the last step.
    logic [15:0] multiplier_word;
    logic [2:0]  digit_index;
    logic [1:0]  digit;
    logic        first_step;
    logic [17:0] lane_operand [2];
    logic [17:0] lane_high [2];
    logic [15:0] lane_low [2];
    logic [19:0] lane_partial [2];

    assign multiplier_word = (last_minus_sweep && !pass) ? THIRD : ((valid_next == 3'd3) ? gain_third : gain_used);
    assign digit_index = slot_cycle + 3'd3;

    // digit and first-step flag are registered one cycle ahead, away from the adders' paths
    always_ff @(posedge datapath_clock or negedge reset_n) begin
        if (!reset_n) begin
            digit <= 2'd0;
            first_step <= 1'b0;
        end else begin
            digit <= multiplier_word[{digit_index, 1'b0} +: 2];
            first_step <= slot_cycle == 3'd5;
        end
    end

    assign lane_operand[0] = {1'b0, multiplicand[16:0]};
    assign lane_operand[1] = {multiplicand[33], multiplicand[33:17]};

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [19:0] accumulated;
            logic [19:0] single;
            logic [19:0] double;
            accumulated = first_step ? 20'd0 : {{2{lane_high[lane][17]}}, lane_high[lane]};
            single = digit[0] ? {{2{lane_operand[lane][17]}}, lane_operand[lane]} : 20'd0;
            double = digit[1] ? {lane_operand[lane][17], lane_operand[lane], 1'b0} : 20'd0;
            lane_partial[lane] = accumulated + single + double;
        end
    end

    always_ff @(posedge datapath_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                lane_high[lane] <= 18'd0;
                lane_low[lane] <= 16'd0;
            end
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                lane_high[lane] <= lane_partial[lane][19:2];
                lane_low[lane] <= {lane_partial[lane][1:0], lane_low[lane][15:2]};
            end
        end
    end

    always_ff @(posedge third_clock or negedge reset_n) begin
        if (!reset_n) begin
            gain_third <= 16'd0;
        end else begin
            gain_third <= lane_high[0][15:0];
        end
    end

    // lanes joined over cycles 14 and 15, product = high lane x 2^17 + low lane
    logic [16:0] join_bottom;
    logic [15:0] join_middle;
    logic        join_carry;
    logic [17:0] join_top;
    logic [16:0] join_middle_sum;
    logic [17:0] product_top;
    logic [15:0] product_middle;
    logic [16:0] product_bottom;

    assign join_middle_sum = {1'b0, lane_low[1]} + {1'b0, lane_high[0][16:1]};

    always_ff @(posedge datapath_clock or negedge reset_n) begin
        if (!reset_n) begin
            join_bottom <= 17'd0;
            join_middle <= 16'd0;
            join_carry <= 1'b0;
            join_top <= 18'd0;
            product_top <= 18'd0;
            product_middle <= 16'd0;
            product_bottom <= 17'd0;
        end else begin
            if (slot_cycle == 3'd6) begin
                join_bottom <= {lane_high[0][0], lane_low[0]};
                join_middle <= join_middle_sum[15:0];
                join_carry <= join_middle_sum[16];
                join_top <= lane_high[1];
            end
            if (slot_cycle == 3'd7) begin
                product_top <= join_top + {17'd0, join_carry};
                product_middle <= join_middle;
                product_bottom <= join_bottom;
            end
        end
    end

    // scaling, overflow test and limit at cycle 16
    logic [4:0]  exponent;
    logic [50:0] product;
    logic [50:0] scaled;
    logic [15:0] scaled_low;
    logic        scaled_over;
    logic        scaled_negative;

    always_comb begin
        case (valid_next)
            3'd2: exponent = {1'b0, shift_used} + 5'd1;
            3'd4: exponent = {1'b0, shift_used} + 5'd2;
            default: exponent = {1'b0, shift_used};
        endcase
    end

    assign product = {product_top, product_middle, product_bottom};
    assign scaled = $signed(product) >>> exponent;

    always_ff @(posedge datapath_clock or negedge reset_n) begin
        if (!reset_n) begin
            scaled_low <= 16'd0;
            scaled_over <= 1'b0;
            scaled_negative <= 1'b0;
        end else if (slot_cycle == 3'd0) begin
            scaled_low <= scaled[15:0];
            scaled_over <= (scaled[50:15] != '0) && (scaled[50:15] != '1);
            scaled_negative <= product[50];
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            setpoint_step <= 16'd0;
        end else if (update_sweep && slot_cycle == 3'd4) begin
            if (scaled_over) begin
                setpoint_step <= scaled_negative ? 16'h8000 : 16'h7FFF;
            end else begin
                setpoint_step <= scaled_low;
            end
        end
    end

endmodule
