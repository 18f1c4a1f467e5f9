module cbc_clocks (
    input  logic       clock_root,
    input  logic       dac_clock_in,
    input  logic       spi_clock_in,
    input  logic       core_reset_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [1:0] trace_port_b_select,
    output logic [3:0] group_clock,
    output logic       adc_clock,
    output logic       adc_port_clock,
    output logic       dac_clock,
    output logic       spi_clock,
    output logic       trace_metric_b_clock,
    output logic       trace_phase_b_clock
);

    logic       shifting;
    logic [1:0] stagger;
    logic [3:0] group_enable;
    logic [2:0] divider;
    logic [1:0] trace_select;

    assign shifting = test_mode && scan_en;

    // stagger counter, the only flops on the ungated root
    // The core reset is released in step with the root clock, so its release is timed as a
    // synchronous recovery path. In test mode it follows rst_n.
    always_ff @(posedge clock_root or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stagger <= 2'd0;
        end else if (shifting) begin
            stagger <= stagger + 2'd1;
        end
    end

    // shift-group gates: one group per test-clock edge in shift, all together otherwise
    for (genvar g = 0; g < 4; g++) begin : g_group
        assign group_enable[g] = !shifting || (stagger == 2'(g));

        cbc_clock_gate u_gate (
            .clock       (clock_root),
            .enable      (group_enable[g]),
            .test_enable (1'b0),
            .gated_clock (group_clock[g])
        );
    end

    // adc clock: core clock divided by 8, half duty
    always_ff @(posedge group_clock[3] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            divider <= 3'd0;
        end else begin
            divider <= divider + 3'd1;
        end
    end

    // test clock multiplexers: every domain shifts on group 3 in test mode
    cbc_clock_mux u_adc_mux (
        .clock_0 (divider[2]),
        .clock_1 (group_clock[3]),
        .select  (test_mode),
        .clock   (adc_clock)
    );

    // forwarded adc clock, held low in test mode, where the converter needs no clock and the
    // group 3 clock would otherwise leave the chip as data
    cbc_clock_mux u_adc_port_mux (
        .clock_0 (adc_clock),
        .clock_1 (1'b0),
        .select  (test_mode),
        .clock   (adc_port_clock)
    );

    cbc_clock_mux u_dac_mux (
        .clock_0 (dac_clock_in),
        .clock_1 (group_clock[3]),
        .select  (test_mode),
        .clock   (dac_clock)
    );

    cbc_clock_mux u_spi_mux (
        .clock_0 (spi_clock_in),
        .clock_1 (group_clock[3]),
        .select  (test_mode),
        .clock   (spi_clock)
    );

    // trace port B: spi clock in function, group 2 clock under BIST and in test mode,
    // where the selects come from scan flops and would otherwise switch the clock while shifting
    assign trace_select = trace_port_b_select | {2{test_mode}};

    cbc_clock_mux u_trace_metric_mux (
        .clock_0 (spi_clock),
        .clock_1 (group_clock[2]),
        .select  (trace_select[0]),
        .clock   (trace_metric_b_clock)
    );

    cbc_clock_mux u_trace_phase_mux (
        .clock_0 (spi_clock),
        .clock_1 (group_clock[2]),
        .select  (trace_select[1]),
        .clock   (trace_phase_b_clock)
    );

endmodule
