// ----------------------------------------------------------------------------
// mee_clock_gate.v   Behavioural clock gate for unit benches
// ----------------------------------------------------------------------------

module mee_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    reg enable_latch;

    // transparent while the clock is low
    always @(*) begin
        if (!clk)
            enable_latch = enable | test_enable;
    end

    assign gated_clk = clk & enable_latch;

endmodule
