// ----------------------------------------------------------------------------
// mee_test_ctrl.v   Test-mode clear and scan enable interlock
// ----------------------------------------------------------------------------

module mee_test_ctrl (
    input      clk,
    input      rst_n,
    input      test_mode,
    input      scan_en,
    output     test_clear,
    output     scan_enable_int
);

    reg clear_seen;
    reg scan_unlock;

    mee_sync u_test_mode_sync (
        .clk    (clk),
        .rst_n  (rst_n),
        .d      (test_mode),
        .q      (test_clear)
    );

    // Scan flops take the synchronous clear only through D, so shifting stays
    // blocked until the clear has been applied for two cycles. scan_unlock
    // must stay out of the scan chains, and only the core reset clears it.
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_seen  <= 1'b0;
            scan_unlock <= 1'b0;
        end else begin
            clear_seen  <= test_clear;
            scan_unlock <= scan_unlock | (test_clear & clear_seen);
        end
    end

    assign scan_enable_int = scan_en & scan_unlock;

endmodule
