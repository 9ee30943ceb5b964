// ----------------------------------------------------------------------------
// mee_sync.v   Two-flop level synchronizer
// ----------------------------------------------------------------------------

module mee_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input                  clk,
    input                  rst_n,
    input      [WIDTH-1:0] d,
    output reg [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_stage <= RESET_VALUE;
            q           <= RESET_VALUE;
        end else begin
            first_stage <= d;
            q           <= first_stage;
        end
    end

endmodule
