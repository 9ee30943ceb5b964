// ----------------------------------------------------------------------------
// mee_reset_sync.v   Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module mee_reset_sync (
    input      clk,
    input      rst_n_in,
    output reg rst_n_out
);

    reg release_stage;

    // The only asynchronous reset in the design. It lets every port ready and
    // valid drop in the cycle the reset arrives, while release stays synchronous.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            release_stage <= 1'b0;
            rst_n_out     <= 1'b0;
        end else begin
            release_stage <= 1'b1;
            rst_n_out     <= release_stage;
        end
    end

endmodule
