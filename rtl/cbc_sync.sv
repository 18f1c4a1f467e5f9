module cbc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_0;
    logic [WIDTH-1:0] stage_1;

    // two flop stages, found by name in the constraints
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_0 <= '0;
            stage_1 <= '0;
        end else begin
            stage_0 <= data_in;
            stage_1 <= stage_0;
        end
    end

    assign data_out = stage_1;

endmodule
