module cbc_regs #(
    parameter int CHANNELS = 32
) (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        request,
    input  logic        request_write,
    input  logic [15:0] request_address,
    input  logic [63:0] request_write_data,
    output logic [63:0] read_data,

    output logic        engine_host_request,
    input  logic        engine_host_done,
    input  logic [63:0] engine_host_read_data,
    output logic        spgd_host_request,
    input  logic        spgd_host_done,
    input  logic [63:0] spgd_host_read_data,

    output logic        test_write,
    input  logic [63:0] test_read_data,
    input  logic        bist_busy,
    input  logic        bist_refused,
    input  logic        bist_finished,
    input  logic        bist_failed,

    output logic        run,
    output logic [2:0]  profile_select,
    output logic        spgd_enable,
    output logic [5:0]  window_slots,
    output logic [23:0] ref_freq,
    output logic [15:0] dpll_kp,
    output logic [15:0] dpll_ki,
    output logic [15:0] lock_threshold,
    output logic [15:0] spgd_gain,
    output logic [15:0] spgd_amplitude,
    output logic [3:0]  spgd_shift,
    output logic [7:0]  spgd_phase_sweeps,
    output logic [7:0]  spgd_settle_sweeps,
    output logic [1:0]  spgd_samples,
    output logic [3:0]  dac_command,
    output logic [4:0]  monitor_channel,
    output logic        trace_freeze,
    output logic        core_soft_reset,
    output logic        dac_soft_reset,
    output logic        irq,

    input  logic [31:0] locked_mask,
    input  logic [15:0] spgd_iteration,
    input  logic [2:0]  spgd_valid_count,
    input  logic        spgd_shortfall,
    input  logic        metric_valid,
    input  logic [15:0] metric,
    input  logic        monitor_gather,
    input  logic        monitor_load,
    input  logic [7:0]  trace_metric_pointer,
    input  logic [7:0]  trace_phase_pointer,
    input  logic        fifo_overflow,
    input  logic        dac_ready
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_IRQ_MASK = 8'h03;
    localparam logic [7:0] ADDRESS_SOFT_RESET = 8'h04;
    localparam logic [7:0] ADDRESS_WINDOW_SLOTS = 8'h08;
    localparam logic [7:0] ADDRESS_REF_FREQ = 8'h09;
    localparam logic [7:0] ADDRESS_DPLL_KP = 8'h0A;
    localparam logic [7:0] ADDRESS_DPLL_KI = 8'h0B;
    localparam logic [7:0] ADDRESS_LOCK_THRESHOLD = 8'h0C;
    localparam logic [7:0] ADDRESS_LOCKED = 8'h0D;
    localparam logic [7:0] ADDRESS_SPGD_GAIN = 8'h10;
    localparam logic [7:0] ADDRESS_SPGD_AMPLITUDE = 8'h11;
    localparam logic [7:0] ADDRESS_SPGD_SHIFT = 8'h12;
    localparam logic [7:0] ADDRESS_SPGD_PHASE_SWEEPS = 8'h13;
    localparam logic [7:0] ADDRESS_SPGD_SETTLE_SWEEPS = 8'h14;
    localparam logic [7:0] ADDRESS_SPGD_SAMPLES = 8'h15;
    localparam logic [7:0] ADDRESS_SPGD_STATUS = 8'h16;
    localparam logic [7:0] ADDRESS_DAC_COMMAND = 8'h18;
    localparam logic [7:0] ADDRESS_ADC_SAMPLE = 8'h19;
    localparam logic [7:0] ADDRESS_MONITOR_CHANNEL = 8'h20;
    localparam logic [7:0] ADDRESS_CYCLE_COUNT = 8'h21;
    localparam logic [7:0] ADDRESS_MONITOR_GATHER = 8'h22;
    localparam logic [7:0] ADDRESS_MONITOR_LOAD = 8'h23;
    localparam logic [7:0] ADDRESS_TRACE_CONTROL = 8'h28;
    localparam logic [7:0] ADDRESS_TRACE_POINTER = 8'h29;
    localparam logic [7:0] ADDRESS_TEST_INSTRUCTION = 8'h30;

    localparam logic [31:0] IDENTIFICATION = {16'hCBC1, 8'(CHANNELS), 8'h01};
    localparam logic [4:0] TIMEOUT_CYCLES = 5'd31;

    logic        is_register;
    logic        is_engine;
    logic        is_spgd;
    logic [7:0]  register_address;
    logic        register_write;
    logic        waiting;
    logic [4:0]  wait_count;
    logic        memory_blocked;
    logic        owner_done;
    logic [63:0] owner_read_data;
    logic [63:0] register_read_data;

    logic        run_request;
    logic        soft_reset_active;
    logic        run_refused_now;
    logic        core_soft_request;
    logic        dac_soft_request;
    logic [3:0]  core_soft_count;
    logic [3:0]  dac_soft_count;
    logic [2:0]  holdoff_count;
    logic        core_reset_active;

    logic [6:0]  status;
    logic [6:0]  status_set;
    logic [6:0]  status_clear;
    logic [6:0]  irq_mask;
    logic        host_refused_now;
    logic        host_timeout_now;

    logic [7:0]  cycle_low;
    logic [7:0]  cycle_high;
    logic        cycle_carry;
    logic        gather_seen;
    logic        load_seen;
    logic [15:0] gather_last;
    logic [15:0] gather_previous;
    logic [15:0] load_time;
    logic [15:0] load_gather;
    logic [15:0] adc_sample;
    logic [15:0] adc_count;

    // address decode
    assign is_register = request_address[15:8] == 8'h00;
    assign is_engine = request_address[15:9] == 7'b0001000;
    assign is_spgd = request_address[15:9] == 7'b0001001 || request_address[15:9] == 7'b0001010;
    assign register_address = request_address[7:0];
    assign register_write = request && request_write && is_register;
    assign test_write = register_write && register_address == ADDRESS_TEST_INSTRUCTION;

    // memory requests: refused while the datapath is in reset or BIST holds the macros
    assign memory_blocked = core_reset_active || bist_busy;
    assign host_refused_now = request && (is_engine || is_spgd) && memory_blocked;
    assign owner_done = engine_host_done || spgd_host_done;
    assign owner_read_data = engine_host_done ? engine_host_read_data : spgd_host_read_data;
    assign host_timeout_now = waiting && !owner_done && wait_count == TIMEOUT_CYCLES;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            engine_host_request <= 1'b0;
            spgd_host_request <= 1'b0;
            waiting <= 1'b0;
            wait_count <= 5'd0;
        end else begin
            engine_host_request <= request && is_engine && !memory_blocked;
            spgd_host_request <= request && is_spgd && !memory_blocked;
            if (request && (is_engine || is_spgd) && !memory_blocked) begin
                waiting <= 1'b1;
                wait_count <= 5'd0;
            end else if (waiting) begin
                wait_count <= wait_count + 5'd1;
                if (owner_done || host_timeout_now) begin
                    waiting <= 1'b0;
                end
            end
        end
    end

    // read data, held for the spi front end until the next read
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= 64'd0;
        end else if (request && !request_write) begin
            if (is_register) begin
                read_data <= register_read_data;
            end else begin
                read_data <= 64'd0;
            end
        end else if (waiting && !request_write && owner_done) begin
            read_data <= owner_read_data;
        end
    end

    // soft resets, stretched to 16 cycles
    assign core_soft_request = register_write && register_address == ADDRESS_SOFT_RESET && request_write_data[0];
    assign dac_soft_request = register_write && register_address == ADDRESS_SOFT_RESET && request_write_data[1];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            core_soft_reset <= 1'b0;
            core_soft_count <= 4'd0;
        end else if (core_soft_request) begin
            core_soft_reset <= 1'b1;
            core_soft_count <= 4'd15;
        end else if (core_soft_reset) begin
            core_soft_count <= core_soft_count - 4'd1;
            if (core_soft_count == 4'd0) begin
                core_soft_reset <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            dac_soft_reset <= 1'b0;
            dac_soft_count <= 4'd0;
        end else if (dac_soft_request) begin
            dac_soft_reset <= 1'b1;
            dac_soft_count <= 4'd15;
        end else if (dac_soft_reset) begin
            dac_soft_count <= dac_soft_count - 4'd1;
            if (dac_soft_count == 4'd0) begin
                dac_soft_reset <= 1'b0;
            end
        end
    end

    // memory accesses wait 7 cycles more, past the datapath's release synchronizer
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            holdoff_count <= 3'd0;
        end else if (core_soft_reset) begin
            holdoff_count <= 3'd0;
        end else if (holdoff_count != 3'd7) begin
            holdoff_count <= holdoff_count + 3'd1;
        end
    end

    assign core_reset_active = core_soft_request || core_soft_reset || holdoff_count != 3'd7;

    // run bit: every reset clears it, BIST and soft resets refuse a set
    assign run_request = register_write && register_address == ADDRESS_CONTROL && request_write_data[0];
    assign soft_reset_active = core_soft_reset || dac_soft_reset || core_soft_request || dac_soft_request;
    assign run_refused_now = run_request && (bist_busy || soft_reset_active);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            run <= 1'b0;
        end else if (soft_reset_active) begin
            run <= 1'b0;
        end else if (register_write && register_address == ADDRESS_CONTROL) begin
            run <= request_write_data[0] && !bist_busy;
        end
    end

    // configuration registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            profile_select <= 3'd0;
            spgd_enable <= 1'b0;
            irq_mask <= 7'd0;
            window_slots <= 6'd32;
            ref_freq <= 24'd0;
            dpll_kp <= 16'd0;
            dpll_ki <= 16'd0;
            lock_threshold <= 16'd0;
            spgd_gain <= 16'd0;
            spgd_amplitude <= 16'd0;
            spgd_shift <= 4'd0;
            spgd_phase_sweeps <= 8'd8;
            spgd_settle_sweeps <= 8'd4;
            spgd_samples <= 2'd0;
            dac_command <= 4'h3;
            monitor_channel <= 5'd0;
            trace_freeze <= 1'b0;
        end else if (register_write) begin
            case (register_address)
                ADDRESS_CONTROL: begin
                    profile_select <= request_write_data[6:4];
                    spgd_enable <= request_write_data[8];
                end
                ADDRESS_IRQ_MASK: irq_mask <= request_write_data[6:0];
                ADDRESS_WINDOW_SLOTS: window_slots <= request_write_data[5:0];
                ADDRESS_REF_FREQ: ref_freq <= request_write_data[23:0];
                ADDRESS_DPLL_KP: dpll_kp <= request_write_data[15:0];
                ADDRESS_DPLL_KI: dpll_ki <= request_write_data[15:0];
                ADDRESS_LOCK_THRESHOLD: lock_threshold <= request_write_data[15:0];
                ADDRESS_SPGD_GAIN: spgd_gain <= request_write_data[15:0];
                ADDRESS_SPGD_AMPLITUDE: spgd_amplitude <= request_write_data[15:0];
                ADDRESS_SPGD_SHIFT: spgd_shift <= request_write_data[3:0];
                ADDRESS_SPGD_PHASE_SWEEPS: spgd_phase_sweeps <= request_write_data[7:0];
                ADDRESS_SPGD_SETTLE_SWEEPS: spgd_settle_sweeps <= request_write_data[7:0];
                ADDRESS_SPGD_SAMPLES: spgd_samples <= request_write_data[1:0];
                ADDRESS_DAC_COMMAND: dac_command <= request_write_data[3:0];
                ADDRESS_MONITOR_CHANNEL: monitor_channel <= request_write_data[4:0];
                ADDRESS_TRACE_CONTROL: trace_freeze <= request_write_data[0];
                default: ;
            endcase
        end
    end

    // sticky status, a set beats a clear in the same cycle
    assign status_set = {bist_failed, bist_finished, host_timeout_now, host_refused_now,
                         bist_refused, run_refused_now, fifo_overflow};
    assign status_clear = (register_write && register_address == ADDRESS_STATUS) ? request_write_data[6:0] : 7'd0;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            status <= 7'd0;
            irq <= 1'b0;
        end else begin
            status <= (status & ~status_clear) | status_set;
            irq <= (status & irq_mask) != 7'd0;
        end
    end

    // cycle counter, split so that no carry runs over 16 bits
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle_low <= 8'd0;
            cycle_high <= 8'd0;
            cycle_carry <= 1'b0;
        end else begin
            cycle_low <= cycle_low + 8'd1;
            cycle_carry <= cycle_low == 8'hFE;
            if (cycle_carry) begin
                cycle_high <= cycle_high + 8'd1;
            end
        end
    end

    // loop monitor timestamps, both events one register stage late, each load paired with its gather
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            gather_seen <= 1'b0;
            load_seen <= 1'b0;
            gather_last <= 16'd0;
            gather_previous <= 16'd0;
            load_time <= 16'd0;
            load_gather <= 16'd0;
        end else begin
            gather_seen <= monitor_gather;
            load_seen <= monitor_load;
            if (gather_seen) begin
                gather_last <= {cycle_high, cycle_low};
                gather_previous <= gather_last;
            end
            if (load_seen) begin
                load_time <= {cycle_high, cycle_low};
                load_gather <= gather_last;
            end
        end
    end

    // last adc sample
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            adc_sample <= 16'd0;
            adc_count <= 16'd0;
        end else if (metric_valid) begin
            adc_sample <= metric;
            adc_count <= adc_count + 16'd1;
        end
    end

    // register read multiplexer
    always_comb begin
        register_read_data = 64'd0;
        case (register_address)
            ADDRESS_ID: register_read_data[31:0] = IDENTIFICATION;
            ADDRESS_CONTROL: register_read_data[8:0] = {spgd_enable, 1'b0, profile_select, 3'd0, run};
            ADDRESS_STATUS: register_read_data[19:0] = {dac_ready, core_reset_active, bist_busy, run, 9'd0, status};
            ADDRESS_IRQ_MASK: register_read_data[6:0] = irq_mask;
            ADDRESS_SOFT_RESET: register_read_data[1:0] = {dac_soft_reset, core_reset_active};
            ADDRESS_WINDOW_SLOTS: register_read_data[5:0] = window_slots;
            ADDRESS_REF_FREQ: register_read_data[23:0] = ref_freq;
            ADDRESS_DPLL_KP: register_read_data[15:0] = dpll_kp;
            ADDRESS_DPLL_KI: register_read_data[15:0] = dpll_ki;
            ADDRESS_LOCK_THRESHOLD: register_read_data[15:0] = lock_threshold;
            ADDRESS_LOCKED: register_read_data[31:0] = locked_mask;
            ADDRESS_SPGD_GAIN: register_read_data[15:0] = spgd_gain;
            ADDRESS_SPGD_AMPLITUDE: register_read_data[15:0] = spgd_amplitude;
            ADDRESS_SPGD_SHIFT: register_read_data[3:0] = spgd_shift;
            ADDRESS_SPGD_PHASE_SWEEPS: register_read_data[7:0] = spgd_phase_sweeps;
            ADDRESS_SPGD_SETTLE_SWEEPS: register_read_data[7:0] = spgd_settle_sweeps;
            ADDRESS_SPGD_SAMPLES: register_read_data[1:0] = spgd_samples;
            ADDRESS_SPGD_STATUS: register_read_data[24:0] = {spgd_shortfall, 5'd0, spgd_valid_count, spgd_iteration};
            ADDRESS_DAC_COMMAND: register_read_data[3:0] = dac_command;
            ADDRESS_ADC_SAMPLE: register_read_data[31:0] = {adc_count, adc_sample};
            ADDRESS_MONITOR_CHANNEL: register_read_data[4:0] = monitor_channel;
            ADDRESS_CYCLE_COUNT: register_read_data[15:0] = {cycle_high, cycle_low};
            ADDRESS_MONITOR_GATHER: register_read_data[31:0] = {gather_previous, gather_last};
            ADDRESS_MONITOR_LOAD: register_read_data[31:0] = {load_gather, load_time};
            ADDRESS_TRACE_CONTROL: register_read_data[0] = trace_freeze;
            ADDRESS_TRACE_POINTER: register_read_data[15:0] = {trace_phase_pointer, trace_metric_pointer};
            ADDRESS_TEST_INSTRUCTION: register_read_data = test_read_data;
            default: ;
        endcase
    end

endmodule
