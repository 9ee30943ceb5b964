// ----------------------------------------------------------------------------
// mee_test_ctrl.v   Test-mode clear and scan enable interlock
// ----------------------------------------------------------------------------

module mee_test_ctrl #(
    parameter COPIES = 1
) (
    input               clk,
    input               rst_n,
    input               test_mode,
    input               scan_en,
    input               fabric_clear,     // register block's acknowledge, on clk
    output [COPIES-1:0] test_clear,
    output              scan_enable_int
);

    reg  clear_seen;
    reg  fabric_clear_low;
    reg  scan_unlock;

    // one output flop per unit
    wire [COPIES-1:0] mode_copies;

    mee_sync #(
        .COPIES (COPIES)
    ) u_test_mode_sync (
        .clk    (clk),
        .rst_n  (rst_n),
        .d      (test_mode),
        .q      (mode_copies)
    );

    assign test_clear = mode_copies;

    wire clear_everywhere = &mode_copies;

    // Scan flops take the synchronous clear only through D, so shifting stays
    // blocked until every copy of the clear, the clk copies and the fabric
    // side's hclk copy, has been applied for two cycles. The acknowledge
    // counts only once it has been seen low with the clk copies applied, so
    // that one left from an earlier clear is not taken. These flops must stay
    // out of the scan chains, and only the core reset clears the interlock.
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_seen       <= 1'b0;
            fabric_clear_low <= 1'b0;
            scan_unlock      <= 1'b0;
        end else begin
            clear_seen       <= clear_everywhere;
            fabric_clear_low <= clear_everywhere & (fabric_clear_low | ~fabric_clear);
            scan_unlock      <= scan_unlock
                              | (clear_everywhere & clear_seen & fabric_clear_low & fabric_clear);
        end
    end

    assign scan_enable_int = scan_en & scan_unlock;

endmodule
