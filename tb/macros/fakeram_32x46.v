// ----------------------------------------------------------------------------
// fakeram_32x46.v   Behavioural model of the 32x46 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_32x46 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [45:0] rd_out;
    input      [4:0]  addr_in;
    input             we_in;
    input      [45:0] wd_in;
    input             clk;
    input             ce_in;

    reg [45:0] memory [0:31];

    integer row;

    // An unknown control on an enabled cycle corrupts the whole array, as the kit model does.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (row = 0; row < 32; row = row + 1)
                    memory[row] <= {46{1'bx}};
                $display("%m: unknown control at %0t (we_in %b, addr_in %h)", $time, we_in, addr_in);
            end
            else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= {46{1'bx}};
        end
    end

endmodule
