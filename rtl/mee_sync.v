// ----------------------------------------------------------------------------
// mee_sync.v   Two-flop level synchronizer
// ----------------------------------------------------------------------------

module mee_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
    parameter             COPIES      = 1
) (
    input                         clk,
    input                         rst_n,
    input      [WIDTH-1:0]        d,
    output reg [WIDTH*COPIES-1:0] q
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_stage <= RESET_VALUE;
        end else begin
            first_stage <= d;
        end
    end

    // Output stage copies
    // Every copy loads the first stage on the same edge. keep stops synthesis
    // from merging them back into one.
    genvar copy;

    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : output_stage
            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    q[WIDTH*copy +: WIDTH] <= RESET_VALUE;
                end else begin
                    q[WIDTH*copy +: WIDTH] <= first_stage;
                end
            end
        end
    endgenerate

endmodule
