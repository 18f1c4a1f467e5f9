module cbc_dac_lanes (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         entry_valid,
    input  logic [1:0]   entry_index,
    input  logic [3:0]   entry_command,
    input  logic [127:0] entry_data,
    output logic         entry_pop,
    output logic [7:0]   lane_data,
    output logic         dac_sync_n,
    output logic         dac_ldac_n
);

    logic [23:0] shift_register [8];
    logic        framing;
    logic [4:0]  bit_count;
    logic [1:0]  gap_count;
    logic        idle;
    logic        load_after;
    logic [1:0]  expected_index;
    logic        in_order;

    // a frame starts when idle and an entry is waiting, at the earliest in the load cycle
    assign idle = !framing && gap_count != 2'd2;
    assign entry_pop = idle && entry_valid;
    assign in_order = entry_index == 2'd3 && expected_index == 2'd3;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            framing <= 1'b0;
            bit_count <= 5'd0;
            gap_count <= 2'd0;
            dac_sync_n <= 1'b1;
            dac_ldac_n <= 1'b1;
            load_after <= 1'b0;
            expected_index <= 2'd0;
        end else begin
            dac_ldac_n <= 1'b1;
            if (entry_pop) begin
                framing <= 1'b1;
                bit_count <= 5'd0;
                gap_count <= 2'd0;
                dac_sync_n <= 1'b0;
                load_after <= in_order;
                if (entry_index == 2'd0 || entry_index == expected_index) begin
                    expected_index <= entry_index + 2'd1;
                end else begin
                    expected_index <= 2'd0;
                end
            end else if (framing) begin
                bit_count <= bit_count + 5'd1;
                if (bit_count == 5'd23) begin
                    framing <= 1'b0;
                    dac_sync_n <= 1'b1;
                    gap_count <= 2'd2;
                end
            end else if (gap_count != 2'd0) begin
                gap_count <= gap_count - 2'd1;
                if (gap_count == 2'd2) begin
                    dac_ldac_n <= !load_after;
                end
            end
        end
    end

    // eight serializers, MSB first, zeros shifted in behind the frame
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                shift_register[lane] <= 24'd0;
            end else if (entry_pop) begin
                shift_register[lane] <= {entry_command, 2'b00, entry_index, entry_data[16*lane+:16]};
            end else begin
                shift_register[lane] <= {shift_register[lane][22:0], 1'b0};
            end
        end

        assign lane_data[lane] = shift_register[lane][23];
    end

endmodule
