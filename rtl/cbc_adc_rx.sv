module cbc_adc_rx (
    input  logic        adc_clock,
    input  logic        adc_reset_n,
    input  logic        test_mode,
    input  logic        adc_sdo,
    output logic        adc_cnv,
    output logic        adc_cs_n,
    input  logic        clock,
    input  logic        reset_n,
    output logic        metric_valid,
    output logic [15:0] metric
);

    logic [4:0]  cycle;
    logic        convert;
    logic        read_select_n;
    logic [4:0]  next_cycle;
    logic [14:0] shift_register;
    logic [15:0] sample;
    logic        sample_toggle;
    logic        toggle_seen;
    logic        toggle_previous;

    // sample frame of 32 adc clock cycles: convert, then read 16 bits
    assign next_cycle = cycle + 5'd1;

    always_ff @(posedge adc_clock or negedge adc_reset_n) begin
        if (!adc_reset_n) begin
            cycle <= 5'd31;
            convert <= 1'b0;
            read_select_n <= 1'b1;
            shift_register <= 15'd0;
            sample <= 16'd0;
            sample_toggle <= 1'b0;
        end else begin
            cycle <= next_cycle;
            convert <= next_cycle == 5'd0;
            if (next_cycle == 5'd14) begin
                read_select_n <= 1'b0;
            end else if (next_cycle == 5'd30) begin
                read_select_n <= 1'b1;
            end
            if (next_cycle >= 5'd15 && next_cycle <= 5'd30) begin
                shift_register <= {shift_register[13:0], adc_sdo};
            end
            if (next_cycle == 5'd30) begin
                sample <= {shift_register[14:0], adc_sdo};
                sample_toggle <= !sample_toggle;
            end
        end
    end

    // The adc clock stops while the core domain is in reset, so its flops may see no edge
    // until the release. The reset itself holds the port values instead. In test mode the
    // override is off, because rst_n bypasses the synchronizer there and would reach the pads
    // combinationally; the flops' own reset still clears them.
    assign adc_cnv = convert && (adc_reset_n || test_mode);
    assign adc_cs_n = read_select_n || !(adc_reset_n || test_mode);

    // core side: adc_clock is derived from the core clock, so no synchronizer is needed
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            toggle_seen <= 1'b0;
            toggle_previous <= 1'b0;
            metric_valid <= 1'b0;
            metric <= 16'd0;
        end else begin
            toggle_seen <= sample_toggle;
            toggle_previous <= toggle_seen;
            metric_valid <= toggle_seen != toggle_previous;
            if (toggle_seen != toggle_previous) begin
                metric <= sample;
            end
        end
    end

endmodule
