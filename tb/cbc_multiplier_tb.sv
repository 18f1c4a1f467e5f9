module cbc_multiplier_tb;

    localparam int VECTORS = 20000;
    localparam int LATENCY = 2;

    logic        clock = 1'b0;
    logic        reset_n = 1'b1;
    logic [17:0] operand_a = '0;
    logic [17:0] operand_b = '0;
    logic [35:0] product;
    logic [35:0] expected [LATENCY + 1];
    int          errors = 0;

    cbc_multiplier u_multiplier (
        .clock     (clock),
        .reset_n   (reset_n),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .product   (product)
    );

    // operands with the extremes and every booth digit pattern among them
    function automatic logic [17:0] pick(input int index, input int salt);
        case ((index + salt) % 16)
            0: return 18'h20000;
            1: return 18'h1ffff;
            2: return 18'h3ffff;
            3: return 18'h00000;
            4: return 18'h15555;
            5: return 18'h2aaaa;
            6: return 18'h00001;
            default: return 18'($urandom);
        endcase
    endfunction

    initial begin
        #1 reset_n = 1'b0;
        #4 reset_n = 1'b1;
        for (int index = 0; index < VECTORS + LATENCY; index++) begin
            operand_a = pick(index, 0);
            operand_b = pick(index / 16, 5);
            expected[index % (LATENCY + 1)] = 36'($signed(operand_a) * $signed(operand_b));
            #1 clock = 1'b1;
            #1 clock = 1'b0;
            // the first edge after reset passes on the reset state, which is a zero product
            if (index == 0 && product !== '0) begin
                errors++;
                $display("multiplier: first product after reset %h, expected zero", product);
            end
            if (index >= LATENCY && product !== expected[(index - LATENCY) % (LATENCY + 1)]) begin
                errors++;
                if (errors <= 5) begin
                    $display("multiplier: vector %0d gave %h, expected %h", index - LATENCY, product,
                             expected[(index - LATENCY) % (LATENCY + 1)]);
                end
            end
        end
        if (errors == 0) begin
            $display("multiplier: PASS, %0d products", VECTORS);
        end else begin
            $display("multiplier: FAIL, %0d of %0d products wrong", errors, VECTORS);
        end
        $finish;
    end

endmodule
