module cbc_spi_slave (
    input  logic        spi_clock,
    input  logic        spi_reset_n,
    input  logic        frame_reset_n,
    input  logic        select_reset_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        trace_metric_read,
    output logic        trace_phase_read,
    output logic [7:0]  trace_read_address,
    input  logic [15:0] trace_metric_read_data,
    input  logic [15:0] trace_phase_read_data,
    input  logic        clock,
    input  logic        reset_n,
    output logic        host_request,
    output logic        host_write,
    output logic [15:0] host_address,
    output logic [63:0] host_write_data,
    input  logic [63:0] host_read_data
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ = 8'h03;

    logic        in_progress;
    logic        accepted;
    logic        active;
    logic [6:0]  bit_count;
    logic [63:0] shift_register;
    logic        is_read;
    logic        is_write;
    logic        is_trace;
    logic        data_phase;
    logic        trace_pending;
    logic [15:0] frame_address;
    logic [7:0]  command;
    logic [15:0] address;
    logic        address_is_trace;
    logic [15:0] trace_data;

    logic        request_toggle;
    logic        request_write;
    logic [15:0] request_address;
    logic [63:0] request_data;

    logic        toggle_sync;
    logic        toggle_seen;

    assign command = {shift_register[6:0], spi_mosi};
    assign address = {shift_register[14:0], spi_mosi};
    assign address_is_trace = address[15:9] == 7'b0001011;

    // frame in progress: set by the first edge, cleared only while spi_cs_n is high
    always_ff @(posedge spi_clock or negedge select_reset_n) begin
        if (!select_reset_n) begin
            in_progress <= 1'b0;
        end else begin
            in_progress <= 1'b1;
        end
    end

    // frame accepted only if its first edge followed a high spi_cs_n
    always_ff @(posedge spi_clock or negedge frame_reset_n) begin
        if (!frame_reset_n) begin
            accepted <= 1'b0;
        end else if (!in_progress) begin
            accepted <= 1'b1;
        end
    end

    assign active = accepted || !in_progress;

    // frame logic
    always_ff @(posedge spi_clock or negedge frame_reset_n) begin
        if (!frame_reset_n) begin
            bit_count <= 7'd0;
            shift_register <= 64'd0;
            is_read <= 1'b0;
            is_write <= 1'b0;
            is_trace <= 1'b0;
            data_phase <= 1'b0;
            trace_pending <= 1'b0;
            frame_address <= 16'd0;
        end else if (active) begin
            if (bit_count < 7'd96) begin
                bit_count <= bit_count + 7'd1;
            end

            if (bit_count == 7'd31 && is_read) begin
                shift_register <= is_trace ? {48'd0, trace_data} : host_read_data;
            end else begin
                shift_register <= {shift_register[62:0], spi_mosi};
            end

            if (bit_count == 7'd7) begin
                is_read <= command == COMMAND_READ;
                is_write <= command == COMMAND_WRITE;
            end

            if (bit_count == 7'd23) begin
                frame_address <= address;
                is_trace <= is_read && address_is_trace;
            end

            trace_pending <= bit_count == 7'd23 && is_read && address_is_trace;

            if (bit_count == 7'd31 && is_read) begin
                data_phase <= 1'b1;
            end else if (bit_count == 7'd95) begin
                data_phase <= 1'b0;
            end
        end
    end

    assign spi_miso = data_phase && shift_register[63];

    // trace port B read, address presented after bit 24
    assign trace_metric_read = trace_pending && !frame_address[8];
    assign trace_phase_read = trace_pending && frame_address[8];
    assign trace_read_address = frame_address[7:0];
    assign trace_data = frame_address[8] ? trace_phase_read_data : trace_metric_read_data;

    // completed word and its request: only rst_n clears them
    always_ff @(posedge spi_clock or negedge spi_reset_n) begin
        if (!spi_reset_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 16'd0;
            request_data <= 64'd0;
        end else if (active) begin
            if (bit_count == 7'd23 && is_read && !address_is_trace) begin
                request_toggle <= !request_toggle;
                request_write <= 1'b0;
                request_address <= address;
            end else if (bit_count == 7'd87 && is_write) begin
                request_toggle <= !request_toggle;
                request_write <= 1'b1;
                request_address <= frame_address;
                request_data <= {shift_register[62:0], spi_mosi};
            end
        end
    end

    // core side: the held word is stable for over a microsecond after its toggle
    cbc_sync u_request_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (request_toggle),
        .data_out (toggle_sync)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            toggle_seen <= 1'b0;
            host_request <= 1'b0;
            host_write <= 1'b0;
            host_address <= 16'd0;
            host_write_data <= 64'd0;
        end else begin
            toggle_seen <= toggle_sync;
            host_request <= toggle_sync != toggle_seen;
            if (toggle_sync != toggle_seen) begin
                host_write <= request_write;
                host_address <= request_address;
                host_write_data <= request_data;
            end
        end
    end

endmodule
