module cbc_trace (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        soft_reset,
    input  logic        scan_en,

    input  logic        trace_freeze,
    input  logic        bist_active,
    input  logic        metric_valid,
    input  logic [15:0] metric,
    input  logic        trace_valid,
    input  logic [15:0] trace_phase_error,

    output logic        trace_metric_select,
    output logic        trace_metric_write,
    output logic        trace_metric_read,
    output logic [7:0]  trace_metric_address,
    output logic [15:0] trace_metric_write_data,
    output logic [15:0] trace_metric_bit_mask,
    output logic        trace_phase_select,
    output logic        trace_phase_write,
    output logic        trace_phase_read,
    output logic [7:0]  trace_phase_address,
    output logic [15:0] trace_phase_write_data,
    output logic [15:0] trace_phase_bit_mask,

    output logic [7:0]  trace_metric_pointer,
    output logic [7:0]  trace_phase_pointer
);

    logic metric_take;
    logic phase_take;
    logic metric_clock;
    logic phase_clock;

    assign metric_take = metric_valid & ~trace_freeze & ~bist_active & ~soft_reset;
    assign phase_take = trace_valid & ~trace_freeze & ~bist_active & ~soft_reset;

    // sample registers load only with a sample
    cbc_clock_gate u_metric_gate (
        .clock       (clock),
        .enable      (metric_take),
        .test_enable (scan_en),
        .gated_clock (metric_clock)
    );

    cbc_clock_gate u_phase_gate (
        .clock       (clock),
        .enable      (phase_take),
        .test_enable (scan_en),
        .gated_clock (phase_clock)
    );

    always_ff @(posedge metric_clock or negedge reset_n) begin
        if (!reset_n) begin
            trace_metric_write_data <= 16'd0;
            trace_metric_address <= 8'd0;
        end else begin
            trace_metric_write_data <= metric;
            trace_metric_address <= trace_metric_pointer;
        end
    end

    always_ff @(posedge phase_clock or negedge reset_n) begin
        if (!reset_n) begin
            trace_phase_write_data <= 16'd0;
            trace_phase_address <= 8'd0;
        end else begin
            trace_phase_write_data <= trace_phase_error;
            trace_phase_address <= trace_phase_pointer;
        end
    end

    // write strobes and pointers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            trace_metric_select <= 1'b0;
            trace_phase_select <= 1'b0;
            trace_metric_pointer <= 8'd0;
            trace_phase_pointer <= 8'd0;
        end else if (soft_reset) begin
            trace_metric_select <= 1'b0;
            trace_phase_select <= 1'b0;
            trace_metric_pointer <= 8'd0;
            trace_phase_pointer <= 8'd0;
        end else begin
            trace_metric_select <= metric_take;
            trace_phase_select <= phase_take;
            if (metric_take) begin
                trace_metric_pointer <= trace_metric_pointer + 8'd1;
            end
            if (phase_take) begin
                trace_phase_pointer <= trace_phase_pointer + 8'd1;
            end
        end
    end

    assign trace_metric_write = trace_metric_select;
    assign trace_phase_write = trace_phase_select;
    assign trace_metric_read = 1'b0;
    assign trace_phase_read = 1'b0;
    assign trace_metric_bit_mask = 16'hFFFF;
    assign trace_phase_bit_mask = 16'hFFFF;

endmodule
