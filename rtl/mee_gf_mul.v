// ----------------------------------------------------------------------------
// mee_gf_mul.v   Flat GF(2^64) multiplier, x^64+x^4+x^3+x+1
// ----------------------------------------------------------------------------

module mee_gf_mul (
    input  [63:0] multiplicand,
    input  [63:0] multiplier,
    output [63:0] product
);

    wire [126:0] wide;
    wire [62:0]  high;
    wire [66:0]  fold;
    wire [2:0]   overflow;
    wire [6:0]   refold;

    // Carry-less product, one balanced XOR tree per column
    genvar column;
    genvar row;
    generate
        for (column = 0; column < 127; column = column + 1) begin : g_column
            wire [63:0] terms;

            for (row = 0; row < 64; row = row + 1) begin : g_row
                if (column - row >= 0 && column - row < 64) begin : g_term
                    assign terms[row] = multiplicand[row] & multiplier[column - row];
                end else begin : g_zero
                    assign terms[row] = 1'b0;
                end
            end

            assign wide[column] = ^terms;
        end
    endgenerate

    // Reduction, x^64 = x^4 + x^3 + x + 1
    assign high     = wide[126:64];
    assign fold     = {4'b0, high} ^ {3'b0, high, 1'b0} ^ {1'b0, high, 3'b0} ^ {high, 4'b0};
    assign overflow = fold[66:64];
    assign refold   = {4'b0, overflow} ^ {3'b0, overflow, 1'b0} ^ {1'b0, overflow, 3'b0} ^ {overflow, 4'b0};
    assign product  = wide[63:0] ^ fold[63:0] ^ {57'b0, refold};

endmodule
