module cbc_test_access (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        access_write,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    input  logic        run,
    output logic        bist_start,
    output logic        bist_abort,
    input  logic        bist_active,
    input  logic [7:0]  bist_done,
    input  logic [7:0]  bist_fail,
    output logic        bist_busy,
    output logic        bist_refused,
    output logic        bist_finished,
    output logic        bist_failed
);

    logic       start_pending;
    logic [1:0] pending_count;
    logic       busy_previous;
    logic       start_request;

    assign start_request = access_write && write_data[0];

    // instruction decode, start only from idle with run clear
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_start <= 1'b0;
            bist_abort <= 1'b0;
            bist_refused <= 1'b0;
        end else begin
            bist_start <= start_request && !run && !bist_busy;
            bist_abort <= access_write && write_data[1] && bist_busy;
            bist_refused <= start_request && (run || bist_busy);
        end
    end

    // busy from the start command until BIST reports its last deselect cycle
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            start_pending <= 1'b0;
            pending_count <= 2'd0;
        end else if (bist_start) begin
            start_pending <= 1'b1;
            pending_count <= 2'd0;
        end else if (start_pending) begin
            pending_count <= pending_count + 2'd1;
            if (bist_active || pending_count == 2'd3) begin
                start_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_busy <= 1'b0;
            busy_previous <= 1'b0;
            bist_finished <= 1'b0;
            bist_failed <= 1'b0;
        end else begin
            bist_busy <= (start_request && !run && !bist_busy) || bist_start || start_pending || bist_active;
            busy_previous <= bist_busy;
            bist_finished <= busy_previous && !bist_busy;
            bist_failed <= busy_previous && !bist_busy && (bist_fail != 8'd0);
        end
    end

    assign read_data = {32'd0, bist_fail, bist_done, 7'd0, bist_busy, 8'd0};

endmodule
