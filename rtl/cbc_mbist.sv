module cbc_mbist (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        bist_start,
    input  logic        bist_abort,
    input  logic        run,
    output logic        bist_active,
    output logic [7:0]  bist_done,
    output logic [7:0]  bist_fail,
    output logic [1:0]  port_b_select,

    output logic        bist_clear,
    output logic [7:0]  bist_enable,
    output logic [7:0]  bist_select,
    output logic [1:0]  bist_enable_b,
    output logic [1:0]  bist_select_b,
    output logic        bist_write,
    output logic        bist_read,
    output logic [7:0]  bist_address,
    output logic        bist_data,
    output logic        bist_compare,
    output logic        bist_expected,
    input  logic [7:0]  collar_fail
);

    typedef enum logic [3:0] {
        IDLE,
        OWNERS,
        ENABLE,
        SETTLE,
        MARCH,
        DRAIN,
        SWITCH,
        EXIT_SWITCH,
        EXIT_ENABLE,
        EXIT_HOLD,
        EXIT_LEAVE
    } state_t;

    localparam logic [1:0] SEGMENT_BANKS = 2'd0;
    localparam logic [1:0] SEGMENT_PORT_A = 2'd1;
    localparam logic [1:0] SEGMENT_PORT_B = 2'd2;
    localparam logic [7:0] BANKS_MASK = 8'b0011_1100;
    localparam logic [7:0] PORT_A_MASK = 8'b1100_0011;

    state_t     state;
    logic [1:0] segment;
    logic [2:0] drain_count;
    logic       completed;
    logic [2:0] element;
    logic [7:0] step_address;
    logic       second_operation;

    // whole unit idles on a gated clock outside a run
    logic unit_clock;

    cbc_clock_gate u_unit_gate (
        .clock       (clock),
        .enable      ((state != IDLE) | bist_start),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // current March operation
    logic       paired;
    logic       operation_read;
    logic       operation_value;
    logic       last_operation;
    logic [7:0] operation_address;

    assign paired = (element != 3'd0) & (element != 3'd5);
    assign operation_read = (element != 3'd0) & ~second_operation;
    assign operation_value = operation_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign last_operation = (element == 3'd5) & (step_address == 8'hFF);
    assign operation_address = (element == 3'd3 || element == 3'd4) ? ~step_address : step_address;

    logic issue;
    logic drain_done;

    // The last read reaches a collar's compare five cycles after its issue, and its fail flag is back
    // a cycle later.
    assign drain_done = (state == DRAIN) & (drain_count == 3'd5);
    assign issue = ~bist_abort & ((state == SETTLE) | (state == MARCH) | (drain_done & (segment == SEGMENT_PORT_A)));

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            element <= 3'd0;
            step_address <= 8'd0;
            second_operation <= 1'b0;
        end else if (state == IDLE) begin
            element <= 3'd0;
            step_address <= 8'd0;
            second_operation <= 1'b0;
        end else if (issue) begin
            if (paired && !second_operation) begin
                second_operation <= 1'b1;
            end else begin
                second_operation <= 1'b0;
                step_address <= step_address + 8'd1;
                if (step_address == 8'hFF) begin
                    element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
                end
            end
        end
    end

    // sequence of passes
    logic [1:0] issue_segment;

    assign issue_segment = drain_done ? SEGMENT_PORT_B : segment;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            segment <= SEGMENT_BANKS;
            drain_count <= 3'd0;
            completed <= 1'b0;
            bist_active <= 1'b0;
            bist_enable <= 8'd0;
            bist_enable_b <= 2'd0;
            port_b_select <= 2'd0;
            bist_done <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (bist_start && !run) begin
                        state <= OWNERS;
                        segment <= SEGMENT_BANKS;
                        completed <= 1'b0;
                        bist_active <= 1'b1;
                        bist_done <= 8'd0;
                    end
                end
                OWNERS: begin
                    state <= ENABLE;
                end
                ENABLE: begin
                    state <= SETTLE;
                    bist_enable <= BANKS_MASK;
                end
                SETTLE: begin
                    state <= MARCH;
                end
                MARCH: begin
                    if (last_operation) begin
                        state <= DRAIN;
                        drain_count <= 3'd0;
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_done) begin
                        case (segment)
                            SEGMENT_BANKS: begin
                                state <= SWITCH;
                                segment <= SEGMENT_PORT_A;
                                bist_done <= bist_done | BANKS_MASK;
                                bist_enable <= PORT_A_MASK;
                                bist_enable_b <= 2'b11;
                            end
                            SEGMENT_PORT_A: begin
                                state <= MARCH;
                                segment <= SEGMENT_PORT_B;
                                bist_done <= bist_done | 8'b0000_0011;
                            end
                            default: begin
                                state <= EXIT_SWITCH;
                                completed <= 1'b1;
                            end
                        endcase
                    end
                end
                SWITCH: begin
                    state <= SETTLE;
                    port_b_select <= 2'b11;
                end
                EXIT_SWITCH: begin
                    state <= EXIT_ENABLE;
                    port_b_select <= 2'b00;
                end
                EXIT_ENABLE: begin
                    state <= EXIT_HOLD;
                    bist_enable <= 8'd0;
                    bist_enable_b <= 2'd0;
                end
                EXIT_HOLD: begin
                    state <= EXIT_LEAVE;
                end
                default: begin
                    state <= IDLE;
                    bist_active <= 1'b0;
                    if (completed) begin
                        bist_done <= bist_done | 8'b1100_0000;
                    end
                end
            endcase
            if (bist_abort && state != IDLE && state != EXIT_SWITCH && state != EXIT_ENABLE && state != EXIT_HOLD
                && state != EXIT_LEAVE) begin
                state <= EXIT_SWITCH;
                completed <= 1'b0;
            end
        end
    end

    // clear of the collars' fail flags at a start
    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_clear <= 1'b0;
        end else begin
            bist_clear <= (state == IDLE) && bist_start && !run;
        end
    end

    // operations for the collars, one per cycle
    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_select <= 8'd0;
            bist_select_b <= 2'd0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= 8'd0;
            bist_data <= 1'b0;
            bist_compare <= 1'b0;
            bist_expected <= 1'b0;
        end else if (issue) begin
            bist_select <= (issue_segment == SEGMENT_BANKS) ? BANKS_MASK : ((issue_segment == SEGMENT_PORT_A) ? PORT_A_MASK : 8'd0);
            bist_select_b <= (issue_segment == SEGMENT_PORT_B) ? 2'b11 : 2'b00;
            bist_write <= ~operation_read;
            bist_read <= operation_read;
            bist_address <= operation_address;
            bist_data <= operation_value;
            bist_compare <= operation_read;
            bist_expected <= operation_value;
        end else begin
            bist_select <= 8'd0;
            bist_select_b <= 2'd0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_compare <= 1'b0;
        end
    end

    // Fail flags of the collars, one register stage back. On the ungated clock, so that a compare that
    // ends after the run still reaches the flags.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_fail <= 8'd0;
        end else begin
            bist_fail <= collar_fail;
        end
    end

endmodule
