module cbc_pm_cluster #(
    parameter int FIRST = 0,
    parameter int SIZE = 12,
    parameter int CHANNELS = 32,
    parameter int LENGTH_GROUP = 2
) (
    input  logic            clock,
    input  logic [3:0]      group_clock,
    input  logic            datapath_reset_n,
    input  logic            test_mode,
    input  logic            scan_en,
    input  logic [SIZE-1:0] beat,
    input  logic [7:0]      sweep_position,
    input  logic            loop_run,
    input  logic [4:0]      window_code,
    input  logic [4:0]      monitor_channel,
    input  logic [29:0]     scatter,
    output logic [27:0]     gather,
    output logic            monitor_gather,
    output logic            monitor_load
);

    localparam int BUILT = (CHANNELS - FIRST) < 0 ? 0 : ((CHANNELS - FIRST) > SIZE ? SIZE : (CHANNELS - FIRST));

    logic            cluster_reset_n;
    logic [7:0]      position;
    logic            run;
    logic [4:0]      window_length;
    logic [4:0]      window_previous;
    logic            length_clock;
    logic [SIZE-1:0] window_first;
    logic [SIZE-1:0] window_last;
    logic [SIZE-1:0] load;
    logic [27:0]     snapshot [SIZE];
    logic [27:0]     selected;
    logic            gather_clock;
    logic            gather_enable;
    logic            scatter_clock;
    logic            scatter_valid;
    logic [4:0]      scatter_channel;
    logic [23:0]     scatter_word;
    logic [4:0]      first_slot;
    logic [4:0]      last_slot;
    logic [5:0]      second_reach;
    logic [4:0]      second_slot;
    logic            second_due;
    logic            in_cluster;

    function automatic logic owns(input logic [4:0] channel);
        logic result;
        result = 1'b0;
        for (int i = 0; i < BUILT; i++) begin
            if (channel == 5'(FIRST + i)) begin
                result = 1'b1;
            end
        end
        return result;
    endfunction

    // reset stage of the cluster's own registers, none where no channel is built
    if (BUILT > 0) begin : g_reset
        cbc_reset_stage u_reset (
            .clock          (clock),
            .domain_reset_n (datapath_reset_n),
            .test_mode      (test_mode),
            .reset_n        (cluster_reset_n)
        );
    end else begin : g_unbuilt_reset
        assign cluster_reset_n = datapath_reset_n;
    end

    // local copies of the engine's sequencing
    always_ff @(posedge clock or negedge cluster_reset_n) begin
        if (!cluster_reset_n) begin
            position <= '0;
            run <= 1'b0;
        end else begin
            position <= sweep_position;
            run <= loop_run;
        end
    end

    // window length of this sweep and of the last, taken before the sweep's first mark
    // These registers sit in shift group LENGTH_GROUP rather than the cluster's own, so that the
    // groups' flop counts can be balanced.
    cbc_clock_gate u_length_gate (
        .clock       (group_clock[LENGTH_GROUP]),
        .enable      (position == 8'd254),
        .test_enable (scan_en),
        .gated_clock (length_clock)
    );

    always_ff @(posedge length_clock or negedge cluster_reset_n) begin
        if (!cluster_reset_n) begin
            window_length <= '0;
            window_previous <= '0;
        end else begin
            window_length <= window_code;
            window_previous <= window_length;
        end
    end

    // window marks, one cycle after each contribution's cycle
    // After a raise, the start marks at the new length of the channels from the previous length to
    // the new length - 1 fell in the sweep before, under the previous length. Those channels take a
    // mark at the previous length instead, beside the slot's own mark, so that no window grows beyond
    // 32 slots. Code 0 stands for 32.
    assign last_slot = position[7:3] + 5'd1;
    assign first_slot = last_slot + window_length;
    assign second_reach = {1'b0, last_slot} + {window_previous == 5'd0, window_previous};
    assign second_slot = second_reach[4:0];
    assign second_due = second_reach < {window_length == 5'd0, window_length};

    always_ff @(posedge clock or negedge cluster_reset_n) begin
        if (!cluster_reset_n) begin
            window_first <= '0;
            window_last <= '0;
        end else begin
            for (int i = 0; i < SIZE; i++) begin
                window_first[i] <= position[2:0] == 3'd7
                                   && (first_slot == 5'(FIRST + i) || (second_due && second_slot == 5'(FIRST + i)));
                window_last[i] <= position[2:0] == 3'd6 && last_slot == 5'(FIRST + i);
            end
        end
    end

    // phasemeters, each with its own reset stage
    for (genvar i = 0; i < SIZE; i++) begin : g_channel
        if (i < BUILT) begin : g_built
            logic channel_reset_n;

            cbc_reset_stage u_reset (
                .clock          (group_clock[(FIRST + i) % 4]),
                .domain_reset_n (datapath_reset_n),
                .test_mode      (test_mode),
                .reset_n        (channel_reset_n)
            );

            cbc_phasemeter u_phasemeter (
                .clock        (group_clock[(FIRST + i) % 4]),
                .reset_n      (channel_reset_n),
                .scan_en      (scan_en),
                .beat         (beat[i]),
                .run          (run),
                .window_first (window_first[i]),
                .window_last  (window_last[i]),
                .load         (load[i]),
                .frequency    (scatter_word),
                .snapshot     (snapshot[i])
            );
        end else begin : g_unbuilt
            assign snapshot[i] = '0;
        end
    end

    // gather multiplexer and register
    assign in_cluster = owns(position[7:3]);
    assign gather_enable = position[2:0] == 3'd6;

    always_comb begin
        selected = '0;
        for (int i = 0; i < BUILT; i++) begin
            if (position[7:3] == 5'(FIRST + i)) begin
                selected = snapshot[i];
            end
        end
    end

    cbc_clock_gate u_gather_gate (
        .clock       (clock),
        .enable      (gather_enable),
        .test_enable (scan_en),
        .gated_clock (gather_clock)
    );

    always_ff @(posedge gather_clock or negedge cluster_reset_n) begin
        if (!cluster_reset_n) begin
            gather <= '0;
        end else begin
            gather <= selected;
        end
    end

    // scatter register and frequency loads
    cbc_clock_gate u_scatter_gate (
        .clock       (clock),
        .enable      (scatter[29]),
        .test_enable (scan_en),
        .gated_clock (scatter_clock)
    );

    always_ff @(posedge scatter_clock or negedge cluster_reset_n) begin
        if (!cluster_reset_n) begin
            scatter_channel <= '0;
            scatter_word <= '0;
        end else begin
            scatter_channel <= scatter[28:24];
            scatter_word <= scatter[23:0];
        end
    end

    always_ff @(posedge clock or negedge cluster_reset_n) begin
        if (!cluster_reset_n) begin
            scatter_valid <= 1'b0;
        end else begin
            scatter_valid <= scatter[29];
        end
    end

    always_comb begin
        for (int i = 0; i < SIZE; i++) begin
            load[i] = scatter_valid && scatter_channel == 5'(FIRST + i);
        end
    end

    // loop monitor pulses
    always_ff @(posedge clock or negedge cluster_reset_n) begin
        if (!cluster_reset_n) begin
            monitor_gather <= 1'b0;
            monitor_load <= 1'b0;
        end else begin
            monitor_gather <= gather_enable && in_cluster && position[7:3] == monitor_channel;
            monitor_load <= scatter_valid && scatter_channel == monitor_channel && owns(scatter_channel);
        end
    end

endmodule
