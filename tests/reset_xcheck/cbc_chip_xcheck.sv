`timescale 1ns / 1ps

module cbc_chip_xcheck;

    // clocks and reset from the Interface document (sections Clocks and domains, Resets)
    localparam real CORE_HALF_PERIOD = 3.571;
    localparam real DAC_HALF_PERIOD = 10.0;
    localparam real DAC_FIRST_EDGE = 5.0;
    localparam real RESET_LENGTH = 100.0;
    localparam int  CORE_RELEASE_EDGES = 3;
    localparam int  DAC_RELEASE_EDGES = 2;
    localparam int  ADC_RELEASE_EDGES = 2;
    localparam int  ADC_DIVIDE = 8;
    localparam int  PORT_COUNT = 15;
    localparam int  REPORT_LIMIT = 10;

    logic        clk_core;
    logic        clk_dac;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [31:0] beat;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        adc_sdo;
    wire         spi_miso;
    wire         irq;
    wire  [7:0]  dac_data;
    wire         dac_sync_n;
    wire         dac_ldac_n;
    wire         adc_sck;
    wire         adc_cnv;
    wire         adc_cs_n;

    wire  [PORT_COUNT-1:0] observed;
    string       port_name [PORT_COUNT];
    int          unknown_count [PORT_COUNT];
    int          check_cycles;
    int          sample_count;
    int          failure_count;
    int          reported;
    bit          checking;
    realtime     release_time;
    realtime     window_start;

    cbc_chip dut (
        .beat       (beat),
        .clk_core   (clk_core),
        .clk_dac    (clk_dac),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .irq        (irq),
        .dac_data   (dac_data),
        .dac_sync_n (dac_sync_n),
        .dac_ldac_n (dac_ldac_n),
        .adc_sck    (adc_sck),
        .adc_cnv    (adc_cnv),
        .adc_cs_n   (adc_cs_n),
        .adc_sdo    (adc_sdo)
    );

    // watched output ports, named for the report
    assign observed = {adc_cs_n, adc_cnv, adc_sck, dac_ldac_n, dac_sync_n, dac_data, spi_miso, irq};

    initial begin
        port_name[0] = "irq";
        port_name[1] = "spi_miso";
        for (int lane = 0; lane < 8; lane++) begin
            port_name[2 + lane] = $sformatf("dac_data[%0d]", lane);
        end
        port_name[10] = "dac_sync_n";
        port_name[11] = "dac_ldac_n";
        port_name[12] = "adc_sck";
        port_name[13] = "adc_cnv";
        port_name[14] = "adc_cs_n";
    end

    // free-running clocks, clk_dac offset so that no edge meets the reset release
    initial begin
        clk_core = 1'b0;
        forever #(CORE_HALF_PERIOD) clk_core = !clk_core;
    end

    initial begin
        clk_dac = 1'b0;
        #(DAC_FIRST_EDGE);
        forever begin
            clk_dac = !clk_dac;
            #(DAC_HALF_PERIOD);
        end
    end

    // one sample per edge, in the middle of each clock's cycle
    task automatic sample(input string clock_name);
        sample_count++;
        for (int port = 0; port < PORT_COUNT; port++) begin
            if (observed[port] !== 1'b0 && observed[port] !== 1'b1) begin
                failure_count++;
                unknown_count[port]++;
                if (reported < REPORT_LIMIT) begin
                    reported++;
                    $display("xcheck: %s is %b at %0.3f ns (falling %s, %0.3f ns after rst_n rise)",
                             port_name[port], observed[port], $realtime, clock_name,
                             $realtime - release_time);
                end
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            sample("clk_core");
        end
    end

    always @(negedge clk_dac) begin
        if (checking) begin
            sample("clk_dac");
        end
    end

    // func mode, inputs known, registers start unknown
    initial begin
        if (!$value$plusargs("cycles=%d", check_cycles)) begin
            check_cycles = 1000;
        end
        checking = 1'b0;
        sample_count = 0;
        failure_count = 0;
        reported = 0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        beat = '0;
        spi_sck = 1'b0;
        spi_mosi = 1'b0;
        adc_sdo = 1'b0;
        spi_cs_n = 1'b0;
        rst_n = 1'b1;

        // the frame-in-progress flag has no reset, only a rise of spi_cs_n clears it
        #5.0;
        spi_cs_n = 1'b1;

        // shortest reset the specification allows
        #5.0;
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        release_time = $realtime;

        // release allowance: core and dac synchronizers, then the adc one behind the divider
        fork
            repeat (CORE_RELEASE_EDGES + ADC_RELEASE_EDGES * ADC_DIVIDE) @(posedge clk_core);
            repeat (DAC_RELEASE_EDGES) @(posedge clk_dac);
        join
        window_start = $realtime;
        checking = 1'b1;
        $display("xcheck: rst_n low %0.1f ns, released at %0.3f ns, checking from %0.3f ns for %0d clk_core cycles",
                 RESET_LENGTH, release_time, window_start, check_cycles);

        repeat (check_cycles) @(posedge clk_core);
        checking = 1'b0;

        for (int port = 0; port < PORT_COUNT; port++) begin
            if (unknown_count[port] != 0) begin
                $display("xcheck: %s unknown in %0d samples", port_name[port], unknown_count[port]);
            end
        end
        if (sample_count == 0) begin
            $display("XCHECK FAIL: no samples taken");
            $fatal(1);
        end else if (failure_count != 0) begin
            $display("XCHECK FAIL: %0d unknown port values in %0d samples of %0d ports from %0.3f ns to %0.3f ns",
                     failure_count, sample_count, PORT_COUNT, window_start, $realtime);
            $fatal(1);
        end else begin
            $display("XCHECK PASS: %0d samples of %0d ports from %0.3f ns to %0.3f ns, none unknown",
                     sample_count, PORT_COUNT, window_start, $realtime);
        end
        $finish;
    end

endmodule
