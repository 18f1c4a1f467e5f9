module cbc_resets (
    input  logic core_clock,
    input  logic dac_clock,
    input  logic adc_clock,
    input  logic rst_n,
    input  logic test_mode,
    input  logic spi_cs_n,
    input  logic core_soft_reset,
    input  logic dac_soft_reset,
    output logic core_reset_n,
    output logic datapath_reset_n,
    output logic fifo_write_reset_n,
    output logic dac_reset_n,
    output logic adc_reset_n,
    output logic spi_frame_reset_n,
    output logic spi_select_reset_n
);

    logic datapath_assert_n;
    logic fifo_assert_n;
    logic core_release;
    logic datapath_release;
    logic fifo_write_release;
    logic dac_release;
    logic adc_release;

    // assertion terms, asynchronous
    // The soft-reset bits are scan flops, so in test mode they are kept off the synchronizers,
    // which a shift would otherwise reset at random.
    // The lanes take the FIFO's entries and valid flag without a register between, so a clear of the
    // FIFO under running lanes could start a frame from a cleared entry. The dac domain therefore
    // shares the FIFO's assertion term, and every reset of the FIFO resets the lanes too.
    assign datapath_assert_n = rst_n && (test_mode || !core_soft_reset);
    assign fifo_assert_n = rst_n && (test_mode || (!core_soft_reset && !dac_soft_reset));

    // release synchronizers, one per domain
    cbc_sync u_core_sync (
        .clock    (core_clock),
        .reset_n  (rst_n),
        .data_in  (1'b1),
        .data_out (core_release)
    );

    cbc_sync u_datapath_sync (
        .clock    (core_clock),
        .reset_n  (datapath_assert_n),
        .data_in  (1'b1),
        .data_out (datapath_release)
    );

    cbc_sync u_fifo_write_sync (
        .clock    (core_clock),
        .reset_n  (fifo_assert_n),
        .data_in  (1'b1),
        .data_out (fifo_write_release)
    );

    cbc_sync u_dac_sync (
        .clock    (dac_clock),
        .reset_n  (fifo_assert_n),
        .data_in  (1'b1),
        .data_out (dac_release)
    );

    cbc_sync u_adc_sync (
        .clock    (adc_clock),
        .reset_n  (rst_n),
        .data_in  (1'b1),
        .data_out (adc_release)
    );

    // test mode: rst_n drives every reset, so no scan flop resets another
    assign core_reset_n = test_mode ? rst_n : core_release;
    assign datapath_reset_n = test_mode ? rst_n : datapath_release;
    assign fifo_write_reset_n = test_mode ? rst_n : fifo_write_release;
    assign dac_reset_n = test_mode ? rst_n : dac_release;
    assign adc_reset_n = test_mode ? rst_n : adc_release;

    // spi front end: frame logic cleared while spi_cs_n is high
    assign spi_frame_reset_n = test_mode ? rst_n : (rst_n && !spi_cs_n);
    assign spi_select_reset_n = test_mode ? rst_n : !spi_cs_n;

endmodule
