module cbc_mbist_collar #(
    parameter int WIDTH = 64,
    parameter bit TWO_PORT = 1'b0
) (
    input  logic             clock,
    input  logic             reset_n,

    input  logic             command_clear,
    input  logic             command_enable,
    input  logic             command_select,
    input  logic             command_enable_b,
    input  logic             command_select_b,
    input  logic             command_clock_select,
    input  logic             command_write,
    input  logic             command_read,
    input  logic [7:0]       command_address,
    input  logic             command_data,
    input  logic             command_compare,
    input  logic             command_expected,

    output logic             bist_enable,
    output logic             bist_select,
    output logic             bist_write,
    output logic             bist_read,
    output logic [7:0]       bist_address,
    output logic [WIDTH-1:0] bist_write_data,
    output logic             bist_enable_b,
    output logic             bist_select_b,
    output logic             port_b_select,

    input  logic [WIDTH-1:0] read_data,
    input  logic [WIDTH-1:0] read_data_b,
    output logic             fail
);

    logic       clear;
    logic       write;
    logic       read;
    logic [7:0] address;
    logic       data;
    logic       compare;
    logic       expected_bit;
    logic [2:0] check;
    logic [2:0] expected;
    logic       mismatch;
    logic       mismatch_b;

    // commands, one register stage from the controller
    // keep: every collar sees the same commands, and synthesis would otherwise share these registers
    // between the macros.
    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear <= 1'b0;
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            write <= 1'b0;
            read <= 1'b0;
            compare <= 1'b0;
        end else begin
            clear <= command_clear;
            bist_enable <= command_enable;
            bist_select <= command_select;
            write <= command_write;
            read <= command_read;
            compare <= command_select & command_compare;
        end
    end

    (* keep *)
    always_ff @(posedge clock) begin
        address <= command_address;
        data <= command_data;
        expected_bit <= command_expected;
    end

    assign bist_write = write;
    assign bist_read = read;
    assign bist_address = address;
    assign bist_write_data = {WIDTH{data}};

    // A read leaves these registers for the wrapper's pin registers, reaches the macro a cycle later
    // and its data are in the wrapper's read register two cycles after that. The compare enable and the
    // expected bit have registers of their own, so that a stuck select, strobe or pattern register
    // shows as a mismatch instead of hiding its own compare.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            check <= 3'd0;
            expected <= 3'd0;
        end else begin
            check <= {check[1:0], compare};
            expected <= {expected[1:0], expected_bit};
        end
    end

    assign mismatch = check[2] & (read_data != {WIDTH{expected[2]}});

    // port B of a two-port macro
    if (TWO_PORT) begin : g_port_b
        logic       clock_select;
        logic       compare_b;
        logic [2:0] check_b;

        (* keep *)
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                bist_enable_b <= 1'b0;
                bist_select_b <= 1'b0;
                compare_b <= 1'b0;
                clock_select <= 1'b0;
                port_b_select <= 1'b0;
            end else begin
                bist_enable_b <= command_enable_b;
                bist_select_b <= command_select_b;
                compare_b <= command_select_b & command_compare;
                clock_select <= command_clock_select;
                port_b_select <= clock_select;
            end
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                check_b <= 3'd0;
            end else begin
                check_b <= {check_b[1:0], compare_b};
            end
        end

        assign mismatch_b = check_b[2] & (read_data_b != {WIDTH{expected[2]}});
    end else begin : g_single_port
        assign bist_enable_b = 1'b0;
        assign bist_select_b = 1'b0;
        assign port_b_select = 1'b0;
        assign mismatch_b = 1'b0;
    end

    // sticky fail, cleared by a start
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (mismatch || mismatch_b) begin
            fail <= 1'b1;
        end
    end

endmodule
