module cbc_reset_stage (
    input  logic clock,
    input  logic domain_reset_n,
    input  logic test_mode,
    output logic reset_n
);

    logic released;

    // release on the unit's own clock
    // Yosys merges flops with equal clock, clear and data, which would leave one flop in front of
    // several units again. keep on the process holds this flop apart. Its data is the domain reset
    // rather than a constant, so that the scan stitch does not take it for a synchronizer's first stage.
    (* keep *)
    always_ff @(posedge clock or negedge domain_reset_n) begin
        if (!domain_reset_n) begin
            released <= 1'b0;
        end else begin
            released <= domain_reset_n;
        end
    end

    // test mode: the domain reset already follows rst_n, and no scan flop resets another
    assign reset_n = test_mode ? domain_reset_n : released;

endmodule
