// ----------------------------------------------------------------------------
// mee_reset_sync.v   Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module mee_reset_sync #(
    parameter COPIES = 1
) (
    input                   clk,
    input                   rst_n_in,
    output reg [COPIES-1:0] rst_n_out
);

    reg  release_stage;
    wire copy_source;

    // The only asynchronous reset in the design. It lets every port ready and
    // valid drop in the cycle the reset arrives, while release stays synchronous.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            release_stage <= 1'b0;
        else
            release_stage <= 1'b1;
    end

    // Second stage ahead of the copies
    // A metastable release must settle in one flop before it fans out, or the
    // units could leave reset in different cycles. Several copies therefore
    // cost one more cycle of release.
    generate
        if (COPIES > 1) begin : fanout
            reg second_stage;

            always @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in)
                    second_stage <= 1'b0;
                else
                    second_stage <= release_stage;
            end

            assign copy_source = second_stage;
        end else begin : direct
            assign copy_source = release_stage;
        end
    endgenerate

    // Each unit takes its own output flop, placed beside it, so that no single flop
    // drives the synchronous reset of the whole die. keep stops synthesis from
    // merging the copies back into one.
    genvar copy;

    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : output_stage
            (* keep *)
            always @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in)
                    rst_n_out[copy] <= 1'b0;
                else
                    rst_n_out[copy] <= copy_source;
            end
        end
    endgenerate

endmodule
